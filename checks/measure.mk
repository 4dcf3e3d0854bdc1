# SETTINGS
MEASURE_DIR := $(POWER_DIR)
measure_macro_power = python3 scripts/macro_power.py --liberty $(MACRO_TYP_LIBS) --period-ns $(CLK_PERIOD_NS)

.PHONY: load-ratios

# REGISTER LOAD RATIOS
# The register groups are the synthesized netlist's flops by name. The monitor samples every group at the falling
# edge of its clock, in the same workload run as the macro access counter, so the whole window and the busiest span
# come from the counter as make macro-power finds them. LOAD_PEAK_NS="FROM TO" takes another span, such as the
# sign-off's.
LOAD_NETLIST ?= $(BUILD)/1_synth.v
LOAD_PEAK_NS ?=
LOAD_MONITOR := $(MEASURE_DIR)/load_monitor.sv
LOAD_GROUPS := $(MEASURE_DIR)/load_groups.tsv
LOAD_LOG := $(MEASURE_DIR)/workload_loads.log
LOAD_SPAN := $(MEASURE_DIR)/load_span.log
WHOLE_WINDOW_CONFIG := $(MEASURE_DIR)/whole_window.toml

$(LOAD_MONITOR) $(LOAD_GROUPS) &: $(LOAD_NETLIST) scripts/load_ratios.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/load_ratios.py monitor --netlist $(LOAD_NETLIST) --liberty $(TYP_LIBS) --top $(DESIGN) \
	  --scope $(BENCH_TOP).dut --monitor $(LOAD_MONITOR) --groups $(LOAD_GROUPS)

$(LOAD_LOG): $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS) $(LOAD_MONITOR)
	@mkdir -p $(@D)
	$(call two_state,$(BENCH_TOP),$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS) \
	  $(LOAD_MONITOR),$(call plusargs,$(WORKLOAD_RUN)) +period_ns=$(CLK_PERIOD_NS)) > $@.new 2>&1 || (tail -n 5 $@.new; exit 1)
	@mv $@.new $@

$(WHOLE_WINDOW_CONFIG): $(SIGNOFF_CONFIG) scripts/power_config.py
	@mkdir -p $(@D)
	python3 scripts/power_config.py --config $(SIGNOFF_CONFIG) --out $@ --workload $(WORKLOAD_RUN) \
	  --from-ns workload_start_ns --to-ns workload_end_ns

$(LOAD_SPAN): $(LOAD_LOG) $(WHOLE_WINDOW_CONFIG) scripts/macro_power.py
	$(measure_macro_power) --config $(WHOLE_WINDOW_CONFIG) --log $(LOAD_LOG) > $@.new || (cat $@.new; exit 1)
	@mv $@.new $@

load-ratios: $(LOAD_GROUPS) $(LOAD_LOG) $(LOAD_SPAN)
	python3 scripts/load_ratios.py table --groups $(LOAD_GROUPS) --log $(LOAD_LOG) \
	  --span-log $(LOAD_SPAN) $(if $(strip $(LOAD_PEAK_NS)),--peak-ns $(LOAD_PEAK_NS)) \
	  --period-ns $(CLK_PERIOD_NS) --reg-period-ns $(REG_CLK_PERIOD_NS) \
	  --table $(MEASURE_DIR)/load_ratios.tsv --summed $(MEASURE_DIR)/load_ratios_banks.tsv

# POWER ON EACH WINDOW
# Each window gets a configuration of its own under MEASURE_DIR, with the files of POWER_BUILD, its own run and its
# own macro access count. A first run without macro_mw gives the analysis's own macro power, from which the macro
# access counter derives the macro_mw that evens the mean instance, and the second run, with it, is the one broken
# down. The probe's own macro power falls short of the count, so its check fails and only the derived values are
# taken.
#   whole   the workload run's whole window, for the targets against release 2.0
#   span21  the workload run's busiest span, release 2.1's power window, for its peak against release 2.0's
#   peak    the sign-off's window; PEAK_NS="FROM TO" replaces its span, as new RTL needs
#   other   the peak run's other span (OTHER_NS="FROM TO"), recorded beside the sign-off's
POWER_BUILD ?= $(BUILD)
POWER_RUNS ?= $(BUILD)/signoff
POWER_THREADS ?= 2
POWER_CHECKS ?= power
PEAK_NS ?=
OTHER_NS ?=
SPAN21_NS := 173240 180825
WORKLOAD_RUN := test=workload,seed=3
WORKLOAD_ACCESS_LOG := $(MEASURE_DIR)/workload_accesses.log
window_whole := --workload $(WORKLOAD_RUN) --from-ns workload_start_ns --to-ns workload_end_ns
window_span21 := --workload $(WORKLOAD_RUN) --from-ns $(word 1,$(SPAN21_NS)) --to-ns $(word 2,$(SPAN21_NS))
window_peak := $(if $(strip $(PEAK_NS)),--from-ns $(word 1,$(PEAK_NS)) --to-ns $(word 2,$(PEAK_NS)))
window_other = $(if $(strip $(OTHER_NS)),--from-ns $(word 1,$(OTHER_NS)) --to-ns $(word 2,$(OTHER_NS)),\
  $(error OTHER_NS="FROM TO" is needed))
access_log_whole := $(WORKLOAD_ACCESS_LOG)
access_log_span21 := $(WORKLOAD_ACCESS_LOG)
access_log_peak := $(ACCESS_LOG)
access_log_other := $(ACCESS_LOG)
power_files := --file synth=$(POWER_BUILD)/1_synth.v def=$(POWER_BUILD)/final/$(DESIGN).def \
  gds=$(POWER_BUILD)/final/$(DESIGN).gds

$(WORKLOAD_ACCESS_LOG): $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS)
	@mkdir -p $(@D)
	$(call two_state,$(BENCH_TOP),$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/macro_accesses.sv $(MACRO_BINDS),\
	  $(call plusargs,$(WORKLOAD_RUN)) +period_ns=$(CLK_PERIOD_NS)) > $@.new 2>&1 || (tail -n 5 $@.new; exit 1)
	@mv $@.new $@

# $(call power_run,CONFIG,OUT): a sign-off run of power alone (POWER_CHECKS=power,ir adds the static drop),
# which must end partial with every check passed.
power_run = rm -rf $(2) && mkdir -p $(dir $(2)) && \
  signoff run $(1) --only $(POWER_CHECKS) -j $(POWER_THREADS) --out $(2) > $(2).log 2>&1; \
  grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(2).log; \
  grep -q '^PASS  power' $(2).log && ! grep -Eq '^(FAIL|ERROR) ' $(2).log && \
  grep '^SIGNOFF ' $(2).log | tail -n 1 | grep -q '^SIGNOFF PARTIAL'

.PHONY: power-windows power-window-whole power-window-span21 power-window-peak power-window-other

power-windows: power-window-whole power-window-span21 power-window-peak
	@cat $(foreach window,whole span21 peak,$(MEASURE_DIR)/power_$(window).txt) | grep '^power_breakdown: '

power-window-whole power-window-span21 power-window-peak power-window-other: power-window-%: \
    $(ACCESS_LOG) $(WORKLOAD_ACCESS_LOG) scripts/power_config.py scripts/macro_power.py scripts/power_breakdown.py
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/power_config.py --config $(SIGNOFF_CONFIG) --out $(MEASURE_DIR)/probe_$*.toml \
	  $(window_$*) --macro-mw $(power_files)
	$(call power_run,$(MEASURE_DIR)/probe_$*.toml,$(POWER_RUNS)/power_probe_$*)
	$(measure_macro_power) --config $(MEASURE_DIR)/probe_$*.toml --log $(access_log_$*) \
	  --signoff $(POWER_RUNS)/power_probe_$* > $(MEASURE_DIR)/macro_power_probe_$*.log || true
	sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) = \([0-9.]*\) evens.*/\1=\2/p' $(MEASURE_DIR)/macro_power_probe_$*.log \
	  > $(MEASURE_DIR)/macro_mw_$*.txt
	@test -s $(MEASURE_DIR)/macro_mw_$*.txt || (tail -n 5 $(MEASURE_DIR)/macro_power_probe_$*.log; exit 1)
	python3 scripts/power_config.py --config $(SIGNOFF_CONFIG) --out $(MEASURE_DIR)/power_$*.toml \
	  $(window_$*) --macro-mw $$(awk -F= '$$2 > 0.0005' $(MEASURE_DIR)/macro_mw_$*.txt) $(power_files)
	$(call power_run,$(MEASURE_DIR)/power_$*.toml,$(POWER_RUNS)/power_$*)
	$(measure_macro_power) --config $(MEASURE_DIR)/power_$*.toml --log $(access_log_$*) \
	  --signoff $(POWER_RUNS)/power_$* > $(MEASURE_DIR)/macro_power_$*.log \
	  || (tail -n 5 $(MEASURE_DIR)/macro_power_$*.log; exit 1)
	python3 scripts/power_breakdown.py --signoff $(POWER_RUNS)/power_$* --config $(MEASURE_DIR)/power_$*.toml \
	  --liberty $(TYP_LIBS) --tsv $(MEASURE_DIR)/power_$*_instances.tsv > $(MEASURE_DIR)/power_$*.txt \
	  || (cat $(MEASURE_DIR)/power_$*.txt; exit 1)
	@cat $(MEASURE_DIR)/power_$*.txt

# CELL COUNT
# Standard cells of the final layout by type, with decap, spares, tap, antenna and fill apart, and the buffers
# and inverters that a tie cell drives outside the spare groups, which must be none (MAX_TIE_BUFFERS).
CELL_COUNT_DEF ?= $(CHECK_LAYOUT_DEF)
MAX_TIE_BUFFERS ?=

.PHONY: cell-count test-measure-cases

cell-count: $(CELL_COUNT_DEF) scripts/cell_count.py scripts/netlist.py
	@mkdir -p $(MEASURE_DIR)
	@status=0; python3 scripts/cell_count.py --def $(CELL_COUNT_DEF) --lef $(CELL_LEF) $(MACRO_LEFS) \
	  $(if $(MAX_TIE_BUFFERS),--max-tie-buffers $(MAX_TIE_BUFFERS)) > $(MEASURE_DIR)/cell_count.txt || status=$$?; \
	  cat $(MEASURE_DIR)/cell_count.txt; exit $$status

# RELEASE TARGETS
# Against release 2.0's figures on its own layout (runs/, the release 2.0 baseline record): power outside the
# SRAMs on the whole workload window at least 15% lower, SRAM power there not higher, at least 500 fewer standard
# cells without fill, decap and spares and 3% less of their area, and no buffer or inverter on a tie net. Power
# on the peak span is a goal of the sign-off run.
TARGET_BOUNDS := --max-outside-mw 21.066 --max-sram-mw 70.914 --max-span21-mw 159.062 --max-cells 39186 --max-area-um2 598280.0 \
                 --max-tie-buffers 0

.PHONY: release-targets

release-targets: base-design power-window-whole power-window-span21 cell-count scripts/release_targets.py
	@$(call check_begin,release-targets); \
	$(call check_step,release_targets,^release_targets: 0 failed$$,python3 scripts/release_targets.py \
	  --power $(MEASURE_DIR)/power_whole.txt --span21 $(MEASURE_DIR)/power_span21.txt \
	  --cells $(MEASURE_DIR)/cell_count.txt $(TARGET_BOUNDS)); \
	cat $(CHECKS_DIR)/release_targets.log; \
	$(call check_end,release-targets)

# BAD CASES
# A netlist with a buffer and an inverter between a tie cell and a reset pin, and a power run whose instances
# do not add up to its power figure. Each script must fail on its own fault.
test-measure-cases: base-design tests/cases/tie_buffer_chain.v tests/cases/power_breakdown_mismatch/report.json \
                    tests/cases/release_targets_over/power_whole.txt tests/cases/release_targets_over/power_span21.txt \
                    tests/cases/release_targets_over/cell_count.txt \
                    scripts/cell_count.py scripts/power_breakdown.py scripts/release_targets.py
	@mkdir -p $(CASES_DIR); failed=0; \
	log=$(CASES_DIR)/tie_chain.out; status=0; \
	python3 scripts/cell_count.py --netlist tests/cases/tie_buffer_chain.v --liberty $(TYP_LIBS) --max-tie-buffers 0 \
	  > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL cell_count: 2 buffers and inverters on tie nets' $$log; then \
	  echo "PASS  cell_count fails"; \
	else echo "FAIL  cell_count did not fail on tests/cases/tie_buffer_chain.v"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/power_breakdown_mismatch.out; status=0; \
	python3 scripts/power_breakdown.py --signoff tests/cases/power_breakdown_mismatch --config $(SIGNOFF_CONFIG) \
	  --liberty $(TYP_LIBS) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL power_breakdown: groups sum to' $$log; then \
	  echo "PASS  power_breakdown fails"; \
	else echo "FAIL  power_breakdown did not fail on tests/cases/power_breakdown_mismatch"; failed=$$((failed + 1)); fi; \
	log=$(CASES_DIR)/release_targets_over.out; status=0; \
	python3 scripts/release_targets.py --power tests/cases/release_targets_over/power_whole.txt \
	  --span21 tests/cases/release_targets_over/power_span21.txt \
	  --cells tests/cases/release_targets_over/cell_count.txt $(TARGET_BOUNDS) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL release_targets: 2 of 6 figures over their bounds' $$log; then \
	  echo "PASS  release_targets fails"; \
	else echo "FAIL  release_targets did not fail on tests/cases/release_targets_over"; failed=$$((failed + 1)); fi; \
	echo "test-measure-cases: $$failed failed"; [ $$failed -eq 0 ]

# EARLIER BENCH ON THIS RTL
# The testbench, model and design description of an earlier release, in a scratch copy with this tree's RTL,
# specification and sign-off configuration, through the sign-off's design and bench checks. The description keeps
# its bench and takes this tree's RTL files. Release 2.2's bench must pass unchanged on the base. BENCH_MODEL_SED,
# a sed expression on the copied model, changes only its ID expectation, as a revision 3 would need.
BENCH_COMMIT ?= f5de32d
BENCH_MODEL_SED ?=
BENCH_SCRATCH := $(BUILD)/bench_$(BENCH_COMMIT)

.PHONY: bench-regression

bench-regression: base-design
	@rm -rf $(BENCH_SCRATCH) && mkdir -p $(BENCH_SCRATCH)
	git archive $(BENCH_COMMIT) tb model design.json | tar -x -C $(BENCH_SCRATCH)
	cp -r rtl signoff constraints $(BENCH_SCRATCH)/
	mkdir -p $(BENCH_SCRATCH)/doc && cp doc/interface.rst $(BENCH_SCRATCH)/doc/
	python3 -c 'import json, sys; old, new = (json.load(open(path)) for path in sys.argv[1:]); old["files"] = new["files"]; \
	  json.dump(old, open(sys.argv[1], "w"), indent=2)' $(BENCH_SCRATCH)/design.json $(DESIGN_DESCRIPTION)
	$(if $(strip $(BENCH_MODEL_SED)),sed -i '$(BENCH_MODEL_SED)' $(BENCH_SCRATCH)/model/density_model.sv)
	@cd $(BENCH_SCRATCH) && status=0 && signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) \
	  --out $(abspath $(BENCH_SCRATCH))/run > signoff.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF ' signoff.log; \
	  failed=0; for check in design bench; do grep -q "^PASS  $$check " signoff.log || failed=$$((failed + 1)); done; \
	  echo "bench-regression: release $(BENCH_COMMIT)'s bench, exit $$status"; \
	  echo "bench-regression: $$failed failed"; [ $$failed -eq 0 ]
