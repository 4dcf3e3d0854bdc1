# SETTINGS
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_SEED ?= 1
CHECK_TIMEOUT_S ?= 1800
CHECK_CORNERS ?= slow typ fast
CHECK_FINAL := $(BUILD)/final
CHECK_STAGE_FINAL ?= 11_finish

include tools/checks_tools.mk
check_openroad = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# KIT MODELS
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/verilog/$(macro).v)
KIT_MODELS := $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)

# INPUTS
SCAN_ORDER ?= $(BUILD)/6_scan_chains.txt
CHECK_NETLIST ?= $(CHECK_FINAL)/$(DESIGN).v
CHECK_RTL ?= $(RTL_FILES)
CHECK_LAYOUT_DEF ?= $(CHECK_FINAL)/$(DESIGN).def
CHECK_GDS ?= $(CHECK_FINAL)/$(DESIGN).gds
SIGNOFF_RUN_OUT ?= $(CHECKS_DIR)/signoff
SIGNOFF_RUN_ARGS ?=

.PHONY: check-scan check-x check-targets check-clocks check-ties check-em test-cases signoff-run

# STEPS
# $(call check_step,NAME,VERDICT,COMMAND[,TIMEOUT_S]) keeps the log under CHECKS_DIR,
# appends a result line to the target's summary and counts a failure in the shell
# variable failed. A step passes only with exit 0, its verdict line and no FAIL line,
# so a check that cannot run fails.
check_step = start=$$(date +%s); status=0; log=$(CHECKS_DIR)/$(1).log; \
  { timeout $(or $(4),$(CHECK_TIMEOUT_S)) env $(3); } > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep -Eq '$(2)' $$log && ! grep -q '^FAIL' $$log; then result=PASS; \
  else result=FAIL; failed=$$((failed + 1)); fi; \
  verdict="$$({ grep -E '$(2)|^FAIL|ERROR|^SIGNOFF |^[a-z-]+: [0-9]+ failed$$' $$log || true; } | tail -n 1)"; \
  if [ $$status -ne 0 ]; then verdict="exit $$status $$verdict"; fi; \
  printf '%-4s  %-24s %5d s  %s\n' $$result $(1) $$(( $$(date +%s) - start )) "$$verdict" | tee -a $$summary; \
  if [ $$result = FAIL ]; then tail -n 15 $$log | sed 's/^/      /'; fi

check_begin = mkdir -p $(CHECKS_DIR) && summary=$(CHECKS_DIR)/$(1).summary && rm -f $$summary && failed=0
check_end = echo "$(1): $$failed failed" | tee -a $$summary; [ $$failed -eq 0 ]

# SCAN SHIFT
# The bench is written from the stitching stage's chain order, checked against the
# final netlist, and shifts every chain at once in shift mode.
SCAN_BENCH := $(CHECKS_DIR)/scan/scan_shift_tb.sv

check-scan: $(SCAN_ORDER) $(CHECK_NETLIST) checks/scan_shift.tcl checks/scan_shift_tb.sv.in
	@$(call check_begin,check-scan); mkdir -p $(dir $(SCAN_BENCH)); rm -f $(SCAN_BENCH); \
	$(call check_step,scan_bench,^scan_shift: ,tclsh checks/scan_shift.tcl $(SCAN_ORDER) $(CHECK_NETLIST) \
	  checks/scan_shift_tb.sv.in $(SCAN_BENCH)); \
	$(call check_step,scan_shift,^SCAN SHIFT PASS,$(call four_state,scan_shift_tb,$(KIT_MODELS) $(CHECK_NETLIST) \
	  $(SCAN_BENCH))); \
	$(call check_end,check-scan)

# UNKNOWN OUTPUTS AFTER RESET
# The bench reads ID, whose revision byte follows the specification that the RTL builds, and runs the design's
# own top at its core period.
SPEC_REVISION ?= 2
check-x: FOUR_STATE_DEFINES = SPEC_REVISION=$(SPEC_REVISION) DENSITY_TOP=$(DESIGN) CLK_PERIOD_NS=$(CLK_PERIOD_NS)

check-x: $(CHECK_RTL) $(CHECK_NETLIST) checks/x_after_reset.sv
	@$(call check_begin,check-x); \
	$(call check_step,x_rtl,^X AFTER RESET PASS,$(call four_state,x_after_reset_tb,$(KIT_MODELS) $(CHECK_RTL) \
	  checks/x_after_reset.sv)); \
	$(call check_step,x_netlist,^X AFTER RESET PASS,$(call four_state,x_after_reset_tb,$(KIT_MODELS) \
	  $(CHECK_NETLIST) checks/x_after_reset.sv)); \
	$(call check_end,check-x)

# SUPPLY ELECTROMIGRATION
# The currents of both supply nets from a sign-off run's static IR analysis, at 1.25 times its power, against
# the kit's average DC limits derated to 125 C, on the widths and cuts of the final DEF.
em_check = python3 checks/em.py --tech-lef $(TECH_LEF) --macro-lef $(MACRO_LEFS) --cell-lef $(CELL_LEF)
em_step = $(call check_step,em,^PASS em:,$(em_check) --def $(CHECK_LAYOUT_DEF) --config $(SIGNOFF_CONFIG) \
  --signoff $(SIGNOFF_RUN_OUT))

check-em: $(CHECK_LAYOUT_DEF) checks/em.py
	@$(call check_begin,check-em); \
	$(em_step); \
	$(call check_end,check-em)

# TARGETS
# The clock tree at every corner, decap, spares and the floorplan and scan targets,
# all on the final layout, and an empty TopMetal2 in the final GDS. Every check runs,
# whatever the one before gave. TopMetal2 belongs to the chip grid, and sign-off's
# density deck fails it on the block (TM2.c), so the GDS check stands in there. The supply electromigration
# reads the sign-off run's currents, so it follows that run.
KIT_LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
topmetal2_check = klayout -zz -r checks/topmetal2.py -rd layers=$(KIT_LAYER_TABLE)

check-targets: $(CHECK_LAYOUT_DEF) $(BUILD)/$(CHECK_STAGE_FINAL).odb $(CHECK_GDS) checks/clock_tree.tcl \
               checks/decap.tcl checks/spares.tcl checks/floorplan.tcl checks/topmetal2.py checks/em.py
	@$(call check_begin,check-targets); \
	$(foreach corner,$(CHECK_CORNERS),$(call check_step,clock_tree_$(corner),^PASS clk [a-z]+:,\
	  CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=$(corner) $(check_openroad) checks/clock_tree.tcl);) \
	$(call check_step,decap,^PASS decap,CHECK_DEF=$(CHECK_LAYOUT_DEF) \
	  $(check_openroad) checks/decap.tcl); \
	$(call check_step,spares,^PASS spares,CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=slow \
	  $(check_openroad) checks/spares.tcl); \
	$(call check_step,floorplan,^0 misses$$,STAGE=$(CHECK_STAGE_FINAL) REPORTS_DIR=$(CHECKS_DIR) \
	  $(check_layout) checks/floorplan.tcl); \
	$(call check_step,topmetal2,^PASS topmetal2:,$(topmetal2_check) -rd gds=$(CHECK_GDS)); \
	$(em_step); \
	$(call check_end,check-targets)

# PATH CLASSES ON THE SIGN-OFF'S EXTRACTION
# The classes of make classes on the finished database, timed on the slow corner's parasitics of a sign-off run.
SIGNOFF_SLOW_SPEF := $(SIGNOFF_RUN_OUT)/parasitics/slow_1p08V_125C.spef
.PHONY: classes-signoff

classes-signoff: $(REPORTS)/11_finish_signoff_classes.rpt

$(REPORTS)/11_finish_signoff_classes.rpt: $(BUILD)/11_finish.odb $(SIGNOFF_SLOW_SPEF) flow/report_classes.tcl \
    flow/backend_load.tcl $(CONSTRAINTS)
	@$(call run,11_finish_signoff_classes,STAGE=11_finish CLASSES_SPEF=$(SIGNOFF_SLOW_SPEF) $(layout) \
	  flow/report_classes.tcl)

# The core reset tree of the final layout: its own cells and the repair buffers along it.
.PHONY: reset-tree
reset-tree: $(CHECK_LAYOUT_DEF) scripts/fanout_tree_count.tcl
	@CHECK_DEF=$(CHECK_LAYOUT_DEF) $(check_openroad) scripts/fanout_tree_count.tcl 2>&1 | grep -A1 '^core reset tree'

# CLOCK TREE ALONE
# The clock check of check-targets, on the finished database's DEF without the GDS.
check-clocks: $(CHECK_LAYOUT_DEF) checks/clock_tree.tcl
	@$(call check_begin,check-clocks); \
	$(foreach corner,$(CHECK_CORNERS),$(call check_step,clock_tree_$(corner),^PASS clk [a-z]+:,\
	  CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=$(corner) $(check_openroad) checks/clock_tree.tcl);) \
	$(call check_end,check-clocks)

# TIE NETS
# The final netlist's tie nets within the fanout limit, and no buffer or inverter on a constant outside the
# spare groups. The slow views give each cell's pin directions and functions.
tie_check = python3 checks/tie_nets.py --liberty $(SLOW_LIBS)

check-ties: $(CHECK_NETLIST) checks/tie_nets.py checks/views_netlist.py checks/views_timing.py
	@$(call check_begin,check-ties); \
	$(call check_step,tie_nets,^PASS tie_nets:,$(tie_check) --netlist $(CHECK_NETLIST)); \
	$(call check_end,check-ties)

# MACRO ACCESS POWER
# The sign-off's power run of the testbench with a counter bound to both SRAM wrappers, as sign-off runs it at
# the first clock's period. The typical views' access energy over the power window of the sign-off configuration is
# held against the power that a sign-off run reported for each macro.
POWER_DIR := $(BUILD)/power
POWER_SIGNOFF ?= $(SIGNOFF_RUN_OUT)
comma := ,
plusargs = $(addprefix +,$(subst $(comma), ,$(1)))
POWER_RUN := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["power"]["workload"])')
POWER_WORKLOAD ?= $(call plusargs,$(POWER_RUN))
MACRO_TYP_LIBS := $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
ACCESS_LOG := $(POWER_DIR)/power_run_accesses.log
macro_power = python3 scripts/macro_power.py --liberty $(MACRO_TYP_LIBS) --config $(SIGNOFF_CONFIG) \
  --period-ns $(CLK_PERIOD_NS)

# The testbench runs with the defines of the design description, as the sign-off runs it.
TWO_STATE_DEFINES := $(BENCH_DEFINES)

# The counter is bound to each wrapper that holds one of the design's macros, found by the macro's name in the RTL.
MACRO_BINDS := $(POWER_DIR)/macro_binds.sv

$(MACRO_BINDS): $(RTL_FILES) checks/checks.mk
	@mkdir -p $(@D)
	@for macro in $(MACRO_CELLS); do \
	  files=$$(grep -lE "^[[:space:]]*$$macro[[:space:]]" $(RTL_FILES) || true); \
	  if [ $$(echo $$files | wc -w) -ne 1 ]; then echo "$$macro stands in '$$files', not in one wrapper"; exit 1; fi; \
	  wrapper=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$files); \
	  printf 'bind %s macro_access_counter #(.MACRO("%s")) u_access_counter (\n' $$wrapper $$macro; \
	  printf '    .clk    (clk),\n    .enable (enable),\n    .write  (write)\n);\n\n'; \
	done > $@.new
	@mv $@.new $@

.PHONY: macro-power

$(ACCESS_LOG): $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS) $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	$(call two_state,$(BENCH_TOP),$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS),\
	  $(POWER_WORKLOAD) +period_ns=$(CLK_PERIOD_NS)) > $@.new 2>&1 || (tail -n 5 $@.new; exit 1)
	@mv $@.new $@

macro-power: $(ACCESS_LOG) scripts/macro_power.py
	@$(call check_begin,macro-power); \
	$(call check_step,macro_power,^macro_power: ,$(macro_power) --log $(ACCESS_LOG) --signoff $(POWER_SIGNOFF)); \
	sed -n '/^instance/,/^macro_power: /p' $(CHECKS_DIR)/macro_power.log; \
	$(call check_end,macro-power)

# The current of each supply tap in the static IR analysis of the same run.
.PHONY: tap-currents

tap-currents: scripts/tap_currents.py
	$(foreach net,VDD VSS,python3 scripts/tap_currents.py --config $(SIGNOFF_CONFIG) --net $(net) \
	  --currents $(POWER_SIGNOFF)/ir/$(net).current.csv --report $(POWER_SIGNOFF)/report.json &&) true

# BAD CASES
# A case passes only where the check fails on the fault that the case holds. A check
# that cannot read its input fails too, but with another verdict.
CASES_DIR := $(CHECKS_DIR)/cases
TOPMETAL2_CASE := $(CASES_DIR)/topmetal2_shape.gds

CLOCK_CASE := $(CASES_DIR)/sram_clock_early.def
SPARE_CASE := $(CASES_DIR)/spare_without_register.def
SPARE_CHAIN_CASE := spare_register_connected

test-cases: base-design tests/cases/topmetal2_shape.py checks/topmetal2.py tests/cases/eco_fill_moved.py checks/eco_fill.py \
            tests/cases/sram_clock_early.tcl checks/clock_tree.tcl $(CHECK_LAYOUT_DEF) \
            tests/cases/macro_power_no_access.log scripts/macro_power.py tests/cases/tie_chain.v checks/tie_nets.py \
            tests/cases/description_without_clk.json tools/synth.tcl constraints/core_period.sdc \
            tests/cases/em_grid.def tests/cases/em_grid.toml checks/em.py tests/cases/spare_without_register.tcl \
            checks/spares.tcl tests/cases/spare_register_connected.tcl tests/cases/spare_register_connected.py \
            checks/floorplan.tcl checks/scan_shift.tcl $(BUILD)/$(CHECK_STAGE_FINAL).odb $(CHECK_NETLIST) $(SCAN_ORDER) \
            tests/cases/eco_plan_twice.tsv scripts/eco_plan.py
	@mkdir -p $(CASES_DIR); failed=0; \
	rm -f $(TOPMETAL2_CASE) $(CLOCK_CASE) $(SPARE_CASE) $(CASES_DIR)/$(SPARE_CHAIN_CASE).odb $(CASES_DIR)/$(SPARE_CHAIN_CASE).v; \
	klayout -zz -r tests/cases/topmetal2_shape.py -rd output=$(TOPMETAL2_CASE); \
	log=$(CASES_DIR)/topmetal2_shape.log; status=0; \
	$(topmetal2_check) -rd gds=$(TOPMETAL2_CASE) > $$log 2>&1 || status=$$?; \
	sed "s/^/      /" $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL topmetal2: 1 shape on layer' $$log; then echo "PASS  topmetal2 fails"; \
	else echo "FAIL  topmetal2 did not fail on tests/cases/topmetal2_shape.py"; failed=$$((failed + 1)); fi; \
	klayout -zz -r tests/cases/eco_fill_moved.py -rd before=$(CASES_DIR)/eco_fill_before.gds \
	  -rd after=$(CASES_DIR)/eco_fill_after.gds; \
	log=$(CASES_DIR)/eco_fill_moved.log; status=0; \
	$(eco_fill_check) -rd before=$(CASES_DIR)/eco_fill_before.gds -rd after=$(CASES_DIR)/eco_fill_after.gds \
	  > $$log 2>&1 || status=$$?; \
	sed "s/^/      /" $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL eco_fill: 1 layers below the first metal changed, such as Activ' $$log; then \
	  echo "PASS  eco_fill fails"; \
	else echo "FAIL  eco_fill did not fail on tests/cases/eco_fill_moved.py"; failed=$$((failed + 1)); fi; \
	CASE_DEF=$(CHECK_LAYOUT_DEF) CASE_OUT=$(CLOCK_CASE) $(check_openroad) tests/cases/sram_clock_early.tcl \
	  > $(CASES_DIR)/sram_clock_early_layout.log 2>&1 || { tail -n 5 $(CASES_DIR)/sram_clock_early_layout.log; }; \
	log=$(CASES_DIR)/sram_clock_early.log; status=0; \
	CHECK_DEF=$(CLOCK_CASE) CHECK_CORNER=slow $(check_openroad) checks/clock_tree.tcl > $$log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $$log | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && grep -Eq '^FAIL clock_tree: lead outside .* for 1 of [0-9]+ SRAMs: g_bank\[5\]\.' $$log; then \
	  echo "PASS  clock_tree fails"; \
	else echo "FAIL  clock_tree did not fail on tests/cases/sram_clock_early.tcl"; failed=$$((failed + 1)); fi; \
	CASE_DEF=$(CHECK_LAYOUT_DEF) CASE_OUT=$(SPARE_CASE) $(check_openroad) tests/cases/spare_without_register.tcl \
	  > $(CASES_DIR)/spare_without_register_layout.log 2>&1 || { tail -n 5 $(CASES_DIR)/spare_without_register_layout.log; }; \
	log=$(CASES_DIR)/spare_without_register.log; status=0; \
	CHECK_DEF=$(SPARE_CASE) CHECK_CORNER=slow $(check_openroad) checks/spares.tcl > $$log 2>&1 || status=$$?; \
	{ grep -E '^(PASS|FAIL)' $$log || true; } | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && \
	   grep -Eq '^FAIL spares: 1 of [0-9]+ groups without one tie-low, a NAND2, an inverter and a register, such as group 5: no register$$' $$log; then \
	  echo "PASS  spares fails"; \
	else echo "FAIL  spares did not fail on tests/cases/spare_without_register.tcl"; failed=$$((failed + 1)); fi; \
	CASE_DB=$(BUILD)/$(CHECK_STAGE_FINAL).odb CASE_OUT=$(CASES_DIR)/$(SPARE_CHAIN_CASE).odb \
	  $(check_layout) tests/cases/spare_register_connected.tcl > $(CASES_DIR)/$(SPARE_CHAIN_CASE)_layout.log 2>&1 || \
	  { tail -n 5 $(CASES_DIR)/$(SPARE_CHAIN_CASE)_layout.log; }; \
	log=$(CASES_DIR)/$(SPARE_CHAIN_CASE)_floorplan.log; status=0; \
	STAGE=$(SPARE_CHAIN_CASE) BUILD_DIR=$(CASES_DIR) REPORTS_DIR=$(CASES_DIR) $(check_layout) checks/floorplan.tcl \
	  > $$log 2>&1 || status=$$?; \
	{ grep -E '^FAIL|misses$$' $$log || true; } | sed "s/^/      /"; \
	if [ $$status -ne 0 ] && grep -q '^2 misses$$' $$log && \
	   grep -Eq '^FAIL  [0-9]+ of [0-9]+ scan flops in exactly one chain$$' $$log && \
	   grep -Eq '^FAIL  [0-9]+ of [0-9]+ scan enables on scan_en$$' $$log; then \
	  echo "PASS  floorplan fails on a connected spare register out of the chains"; \
	else echo "FAIL  floorplan did not fail on tests/cases/spare_register_connected.tcl"; failed=$$((failed + 1)); fi; \
	python3 tests/cases/spare_register_connected.py $(CHECK_NETLIST) $(CASES_DIR)/$(SPARE_CHAIN_CASE).v \
	  > $(CASES_DIR)/$(SPARE_CHAIN_CASE)_netlist.log 2>&1 || { tail -n 5 $(CASES_DIR)/$(SPARE_CHAIN_CASE)_netlist.log; }; \
	log=$(CASES_DIR)/$(SPARE_CHAIN_CASE)_scan.log; status=0; \
	tclsh checks/scan_shift.tcl $(SCAN_ORDER) $(CASES_DIR)/$(SPARE_CHAIN_CASE).v checks/scan_shift_tb.sv.in \
	  $(CASES_DIR)/$(SPARE_CHAIN_CASE)_tb.sv > $$log 2>&1 || status=$$?; \
	{ grep '^FAIL' $$log || true; } | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && \
	   grep -Eq '^FAIL scan_shift: 1 scan flops of .* stand in no chain, such as spare_5_[0-9]+$$' $$log; then \
	  echo "PASS  scan_shift fails on a connected spare register out of the chains"; \
	else echo "FAIL  scan_shift did not fail on tests/cases/spare_register_connected.py"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/macro_power_no_access.out; status=0; \
	$(macro_power) --log tests/cases/macro_power_no_access.log > $$log 2>&1 || status=$$?; \
	sed "s/^/      /" $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL macro_power: no access in' $$log; then echo "PASS  macro_power fails"; \
	else echo "FAIL  macro_power did not fail on tests/cases/macro_power_no_access.log"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/tie_chain.log; status=0; \
	$(tie_check) --netlist tests/cases/tie_chain.v > $$log 2>&1 || status=$$?; \
	sed "s/^/      /" $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tie_nets: 2 buffers and inverters driven by a constant outside the spare groups, 1 of them between a tie cell and its loads$$' $$log && \
	   grep -q '^FAIL tie_nets: 1 tie nets over 8 loads, the largest low_tie with 10$$' $$log; then echo "PASS  tie_nets fails"; \
	else echo "FAIL  tie_nets did not fail on tests/cases/tie_chain.v"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/tie_missing.log; status=0; \
	$(tie_check) --netlist $(CASES_DIR)/missing.v > $$log 2>&1 || status=$$?; \
	sed "s/^/      /" $$log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tie_nets: cannot run on ' $$log; then echo "PASS  tie_nets fails without a netlist"; \
	else echo "FAIL  tie_nets did not fail without a netlist"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/description_without_clk.log; status=0; mkdir -p $(CASES_DIR)/synth; \
	DESIGN_DESCRIPTION=tests/cases/description_without_clk.json SYNTH_NETLIST=$(CASES_DIR)/synth/1_synth.v \
	  SYNTH_STAGES=$(CASES_DIR)/synth/stages REPORTS_DIR=$(CASES_DIR)/synth $(synthesize) > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'the constraints create no clock clk' $$log; then \
	  echo "PASS  synthesis stops on a description without clk"; \
	else echo "FAIL  synthesis did not stop on tests/cases/description_without_clk.json"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/em_over_limit.log; status=0; \
	$(em_check) --def tests/cases/em_grid.def --config tests/cases/em_grid.toml --signoff tests/cases/em_over_limit \
	  > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && \
	   grep -q '^FAIL em: 1 of 12 supply elements over the derated limit, the worst Metal5 strap of VDD at 1.251 ' $$log; then \
	  echo "PASS  em fails over the limit"; \
	else echo "FAIL  em did not fail on tests/cases/em_over_limit"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/em_power_miss.log; status=0; \
	$(em_check) --def tests/cases/em_grid.def --config tests/cases/em_grid.toml --signoff tests/cases/em_power_miss \
	  > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && \
	   grep -q '^FAIL em: the current leaving the VDD taps, 2.00 mA, misses 2.20 mA (2.640 mW at 1.2 V) by -9.09%$$' $$log; then \
	  echo "PASS  em fails on a tap sum that misses the power"; \
	else echo "FAIL  em did not fail on tests/cases/em_power_miss"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/eco_plan_twice.log; status=0; \
	python3 scripts/eco_plan.py --plan tests/cases/eco_plan_twice.tsv --def $(CHECK_LAYOUT_DEF) --scan-order $(SCAN_ORDER) \
	  --out-plan $(CASES_DIR)/eco_plan.tsv --out-scan-order $(CASES_DIR)/eco_scan_order.txt \
	  --marks $(CASES_DIR)/eco_marks.tsv --report $(CASES_DIR)/eco_plan.rpt > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && grep -q '^FAIL eco_plan: line 3: spare_5_0/A is connected twice, first on line 2$$' $$log; then \
	  echo "PASS  eco_plan fails on a spare pin taken twice"; \
	else echo "FAIL  eco_plan did not fail on tests/cases/eco_plan_twice.tsv"; failed=$$((failed + 1)); fi; \
	echo "test-cases: $$failed failed"; [ $$failed -eq 0 ]

# SIGN-OFF
# The whole sign-off run, then every project check. Only SIGNOFF PASS counts as a
# pass here: OPEN means misses that are listed, not a signed-off design.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_TIMEOUT_S ?= 14400
# Every project check on the final layout and its views. The base is also held to its earlier releases (RTL,
# bench and release 2.1's targets), and the checks to the bad inputs that each must fail on.
SIGNOFF_OWN_CHECKS := check-scan check-x check-targets check-ties check-views-layout macro-power
ifeq ($(DESIGN),$(BASE_DESIGN))
SIGNOFF_OWN_CHECKS += equivalence-release bench-regression release-targets test-cases test-measure-cases \
                      equivalence-release-case
endif

signoff-run: $(BUILD)/1_synth.v $(CHECK_LAYOUT_DEF) $(CHECK_FINAL)/$(DESIGN).gds $(SCAN_ORDER) $(CHECK_NETLIST)
	@$(call check_begin,signoff-run); begin=$$(date +%s); \
	rm -f $(foreach target,$(SIGNOFF_OWN_CHECKS),$(CHECKS_DIR)/$(target).summary); \
	$(call check_step,signoff_run,^SIGNOFF PASS( |$$),signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) \
	  $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_RUN_OUT),$(SIGNOFF_TIMEOUT_S)); \
	$(foreach target,$(SIGNOFF_OWN_CHECKS),$(call check_step,$(target),^$(target): 0 failed$$,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(target),$(SIGNOFF_TIMEOUT_S));) \
	printf '\n==== SIGN-OFF SUMMARY ====\n'; \
	while IFS= read -r line; do \
	  echo "$$line"; step=$$(echo "$$line" | awk '{print $$2}'); \
	  if [ -f $(CHECKS_DIR)/$$step.summary ]; then \
	    grep -Ev '^[a-z-]+: [0-9]+ failed$$' $(CHECKS_DIR)/$$step.summary | sed 's/^/      /' || true; fi; \
	done < $$summary; \
	echo "$$(( $$(date +%s) - begin )) s in all"; \
	$(call check_end,signoff-run)
