SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# DESIGNS
# Every design builds into build/DESIGN from the inputs of its own designs/DESIGN.mk. A target that covers every
# design, such as ci or signoff, takes only the one that DESIGN names on the command line.
DESIGNS := density_engine density_engine_1k
BASE_DESIGN := density_engine
DESIGN := $(BASE_DESIGN)
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN=$(DESIGN) is none of $(DESIGNS))
endif
ifeq ($(origin DESIGN),command line)
SELECTED_DESIGNS := $(DESIGN)
else
SELECTED_DESIGNS := $(DESIGNS)
endif
include designs/$(DESIGN).mk

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS ?= 8

# DESIGN DESCRIPTION
# The top, RTL, macros, clocks and bench come from the design description, which the sign-off reads too. The
# constraints read the core period there as well.
design_field = $(or $(shell python3 scripts/design_field.py $(DESIGN_DESCRIPTION) $(1)),\
  $(error $(DESIGN_DESCRIPTION) gives no $(1)))
DESIGN_TOP := $(call design_field,top)
ifneq ($(DESIGN_TOP),$(DESIGN))
$(error $(DESIGN_DESCRIPTION) builds $(DESIGN_TOP), not $(DESIGN))
endif
RTL_FILES := $(sort $(call design_field,files))
MACRO_CELLS := $(call design_field,macros)
CLK_PERIOD_NS := $(call design_field,clocks.0.period_ns)
REG_CLK_PERIOD_NS := $(call design_field,clocks.1.period_ns)
BENCH_TOP := $(call design_field,bench.top)
BENCH_FILES := $(call design_field,bench.files)
BENCH_DEFINES := $(shell python3 scripts/design_field.py --optional $(DESIGN_DESCRIPTION) bench.defines)
SDC_HELPER_DIR := /opt/signoff
CHECK_STAGE ?= 6_scan_chains
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)

# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

export DESIGN THREADS RTL_FILES SDC_FUNC SDC_SHIFT SDC_HELPER_DIR SETTINGS OUTLINE_FILE FROZEN_ABSTRACT
export DESIGN_DESCRIPTION CLK_PERIOD_NS
export MACRO_CELLS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS RC_FILE
export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)
export SYNTH_NETLIST := $(BUILD)/1_synth.v

include tools/tools.mk

.PHONY: all synth floorplan scan_swap power_grid global_place scan_chains repair detail_place place \
        ci ci-place flow-checks check-floorplan clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
power_grid: $(BUILD)/4_power_grid.odb
global_place: $(BUILD)/5_global_place.odb
scan_chains: $(BUILD)/6_scan_chains.odb
repair: $(BUILD)/7_repair.odb
detail_place: $(BUILD)/8_detail_place.odb
place: detail_place $(REPORTS)/8_detail_place_timing_func.rpt $(REPORTS)/8_detail_place_timing_shift.rpt \
       $(REPORTS)/8_detail_place_utilization.rpt $(REPORTS)/8_detail_place.png

# INPUT HASHES
# A stage runs again when the content of its inputs changes, not their dates: each
# hash file is rewritten only when the sums in it differ. A settings file given in
# place of the flow's own sources it first, so both count.
SETTINGS_FILES := $(sort flow/settings.tcl $(SETTINGS))
VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS)
# The constraints read the clocks of the design description, whose other fields leave the layout alone.
CONSTRAINTS := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.sdc)) $(BUILD)/hash/clocks
LAYOUT_INPUTS := flow/common.tcl $(SETTINGS_FILES) tools/tools.mk $(VIEWS) $(RC_FILE) $(CONSTRAINTS) \
                 $(BUILD)/hash/versions

INPUTS_synth := tools/synth.tcl $(SETTINGS_FILES) tools/tools.mk $(VIEWS) $(RTL_FILES) $(CONSTRAINTS) \
                $(BUILD)/hash/versions
INPUTS_floorplan := flow/floorplan.tcl $(LAYOUT_INPUTS) $(BUILD)/1_synth.v $(OUTLINE_FILE) $(FROZEN_ABSTRACT)
INPUTS_scan_swap := flow/scan_swap.tcl $(LAYOUT_INPUTS) $(BUILD)/2_floorplan.odb
INPUTS_power_grid := flow/power_grid.tcl $(LAYOUT_INPUTS) $(BUILD)/3_scan_swap.odb
INPUTS_global_place := flow/global_place.tcl $(LAYOUT_INPUTS) $(BUILD)/4_power_grid.odb
INPUTS_scan_chains := flow/scan_chains.tcl $(LAYOUT_INPUTS) $(BUILD)/5_global_place.odb
INPUTS_repair := flow/repair.tcl $(LAYOUT_INPUTS) $(BUILD)/6_scan_chains.odb
INPUTS_detail_place := flow/detail_place.tcl $(LAYOUT_INPUTS) $(BUILD)/7_repair.odb

$(BUILD)/hash/versions: FORCE
	@mkdir -p $(@D)
	@($(tool_versions)) > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/hash/clocks: FORCE
	@mkdir -p $(@D)
	@echo "$(DESIGN_DESCRIPTION) clk $(CLK_PERIOD_NS) ns, reg_clk $(REG_CLK_PERIOD_NS) ns" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/hash/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/hash/floorplan: $(BUILD)/1_synth.v
$(BUILD)/hash/scan_swap: $(BUILD)/2_floorplan.odb
$(BUILD)/hash/power_grid: $(BUILD)/3_scan_swap.odb
$(BUILD)/hash/global_place: $(BUILD)/4_power_grid.odb
$(BUILD)/hash/scan_chains: $(BUILD)/5_global_place.odb
$(BUILD)/hash/repair: $(BUILD)/6_scan_chains.odb
$(BUILD)/hash/detail_place: $(BUILD)/7_repair.odb
$(BUILD)/hash/synth $(BUILD)/hash/floorplan $(BUILD)/hash/scan_swap $(BUILD)/hash/power_grid \
$(BUILD)/hash/global_place $(BUILD)/hash/scan_chains $(BUILD)/hash/repair \
$(BUILD)/hash/detail_place: $(BUILD)/hash/versions $(BUILD)/hash/clocks

# STAGES
# Each stage writes its log and its run time, and its database last.
run = mkdir -p $(LOGS) $(REPORTS) && start=$$(date +%s) && \
      $(2) 2>&1 | tee $(LOGS)/$(1).log && \
      echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

# In the make of an ECO's layout the netlists and databases are the ECO's own, and none is built again here.
ifneq ($(ECO_BUILD),1)
$(BUILD)/1_synth.v: $(BUILD)/hash/synth
	@test -n "$(RTL_FILES)" || (echo "no RTL files"; exit 1)
	@$(call run,1_synth,$(synthesize))
endif

$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan
	@$(call run,2_floorplan,$(layout) flow/floorplan.tcl)

$(BUILD)/3_scan_swap.odb: $(BUILD)/hash/scan_swap
	@$(call run,3_scan_swap,$(layout) flow/scan_swap.tcl)

$(BUILD)/4_power_grid.odb: $(BUILD)/hash/power_grid
	@$(call run,4_power_grid,$(layout) flow/power_grid.tcl)

$(BUILD)/5_global_place.odb: $(BUILD)/hash/global_place
	@$(call run,5_global_place,$(layout) flow/global_place.tcl)

$(BUILD)/6_scan_chains.odb: $(BUILD)/hash/scan_chains
	@$(call run,6_scan_chains,$(layout) flow/scan_chains.tcl)

$(BUILD)/7_repair.odb: $(BUILD)/hash/repair
	@$(call run,7_repair,$(layout) flow/repair.tcl)

$(BUILD)/8_detail_place.odb: $(BUILD)/hash/detail_place
	@$(call run,8_detail_place,$(layout) flow/detail_place.tcl)

# REPORTS
$(REPORTS)/8_detail_place_timing_%.rpt: $(BUILD)/8_detail_place.odb flow/report_timing.tcl $(CONSTRAINTS)
	@$(call run,8_timing_$*,STAGE=8_detail_place MODE=$* MODE_SDC=$(SDC_$*) $(layout) flow/report_timing.tcl)

$(REPORTS)/8_detail_place_utilization.rpt: $(BUILD)/8_detail_place.odb flow/report_place.tcl
	@$(call run,8_report_place,STAGE=8_detail_place $(layout) flow/report_place.tcl)

$(REPORTS)/8_detail_place.png: $(BUILD)/8_detail_place.odb flow/picture.tcl
	@$(call run,8_picture,STAGE=8_detail_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl)

# BASE-ONLY TARGETS
# Targets that hold the base to its earlier releases, or hold the checks to bad inputs named after the base, take
# base-design as their first prerequisite, which stops on any other design.
.PHONY: base-design
base-design:
	@if [ "$(DESIGN)" != "$(BASE_DESIGN)" ]; then \
	  echo "$(MAKECMDGOALS): runs only with DESIGN=$(BASE_DESIGN), not $(DESIGN)"; exit 1; fi

# CONTINUOUS INTEGRATION
include tools/equivalence.mk

# The flow through global placement and scan stitching, held to the constraints in
# both modes and to the floorplan targets.
ci-place: flow-checks check-floorplan

flow-checks: flow-check-func flow-check-shift

flow-check-%: $(BUILD)/6_scan_chains.odb flow/flow_checks.tcl
	@$(call run,6_checks_$*,STAGE=6_scan_chains MODE=$* MODE_SDC=$(SDC_$*) $(layout) flow/flow_checks.tcl)

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb checks/floorplan.tcl
	@$(call run,$(CHECK_STAGE)_check_floorplan,STAGE=$(CHECK_STAGE) $(layout) checks/floorplan.tcl)

# The checks of every landing, in order, stopping at the first failure. A sign-off
# run with --only or --early exits 0 on SIGNOFF PARTIAL, so its verdict line and
# check lines are read as well. The designs run side by side, each with its own
# threads, and each log is printed once its design is done.
CI_THREADS ?= 4
CI_STAGE := 6_scan_chains
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_OUT ?= $(BUILD)/signoff
CI_TIMES := $(LOGS)/ci_times.txt
CI_MAKE := $(MAKE) --no-print-directory THREADS=$(CI_THREADS)

ci_step = printf '\n==== %s: %s ====\n' "$(DESIGN)" "$(1)" && start=$$(date +%s) && $(2) && \
          echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES) && steps=$$((steps + 1))

signoff_partial = mkdir -p $(SIGNOFF_OUT) && \
  signoff run $(or $(3),$(SIGNOFF_CONFIG)) -j $(CI_THREADS) $(2) --out $(SIGNOFF_OUT)/$(1) 2>&1 | \
    tee $(SIGNOFF_OUT)/$(1).log && \
  if grep -Eq '^(FAIL|ERROR) ' $(SIGNOFF_OUT)/$(1).log || \
     ! grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PARTIAL '; then \
    echo "sign-off run $(1) did not end on SIGNOFF PARTIAL without a failed check"; exit 1; fi

# A design with a metal-only ECO also runs the ECO's function checks on its patched copy of the sources, and sees
# the check of faulty variants fail on a variant that changes nothing.
ifneq ($(ECO_CONFIG),)
ci_eco_step = $(call ci_step,ECO FUNCTION ON THE PATCHED COPY,$(CI_MAKE) eco-src && \
  $(call signoff_partial,ci-eco-function,--only $(CI_FUNCTION_CHECKS),$(ECO_CONFIG)) && $(CI_MAKE) eco-faults-case) &&
endif

# The base is also proved equal to release 2.2's RTL, and the project's own checks
# are held to their bad inputs, whose names are the base's.
ifeq ($(DESIGN),$(BASE_DESIGN))
ci_release_step = $(call ci_step,EQUIVALENCE WITH RELEASE 2.2,$(CI_MAKE) equivalence-release) &&
ci_cases_step = $(call ci_step,OWN CHECKS ON BAD INPUTS,$(CI_MAKE) test-cases check-views-cases test-measure-cases mutant-trace-case handoff-cases \
  equivalence-release-case) &&
endif

ci:
ifeq ($(words $(SELECTED_DESIGNS)),1)
	@mkdir -p $(LOGS) && rm -f $(CI_TIMES) && begin=$$(date +%s) && steps=0 && \
	$(call ci_step,FUNCTION,$(call signoff_partial,ci-function,--only $(CI_FUNCTION_CHECKS))) && \
	$(ci_eco_step) \
	$(call ci_step,FLOW THROUGH SCAN STITCHING,$(CI_MAKE) flow-checks) && \
	$(call ci_step,EQUIVALENCE WITH THE RTL,$(CI_MAKE) EQUIVALENCE_STAGE=$(CI_STAGE) equivalence) && \
	$(ci_release_step) \
	$(call ci_step,EARLY SIGN-OFF,$(call signoff_partial,ci-early,--early $(BUILD)/$(CI_STAGE).def)) && \
	$(call ci_step,FLOORPLAN AND SCAN TARGETS,$(CI_MAKE) CHECK_STAGE=$(CI_STAGE) check-floorplan) && \
	$(ci_cases_step) \
	printf '\n==== %s: TIMES ====\n' "$(DESIGN)" && cat $(CI_TIMES) && \
	echo "total: $$(( $$(date +%s) - begin )) s" && \
	echo "ci: $$steps passed, 0 failed"
else
	@begin=$$(date +%s); pids=(); \
	for design in $(SELECTED_DESIGNS); do \
	  mkdir -p build/$$design/logs; \
	  $(MAKE) --no-print-directory DESIGN=$$design ci > build/$$design/logs/ci.log 2>&1 & pids+=($$!); \
	done; \
	passed=0; failed=0; index=0; \
	for design in $(SELECTED_DESIGNS); do \
	  status=0; wait $${pids[$$index]} || status=$$?; index=$$((index + 1)); \
	  printf '\n######## %s ########\n' $$design; cat build/$$design/logs/ci.log; \
	  steps=$$(sed -n 's/^ci: \([0-9]*\) passed, 0 failed$$/\1/p' build/$$design/logs/ci.log); \
	  if [ $$status -eq 0 ] && [ -n "$$steps" ]; then passed=$$((passed + steps)); \
	  else echo "ci of $$design failed with exit $$status"; failed=$$((failed + 1)); fi; \
	done; \
	printf '\n==== DESIGNS ====\n'; \
	for design in $(SELECTED_DESIGNS); do echo "$$design: $$(grep '^total: ' build/$$design/logs/ci.log || echo stopped)"; done; \
	echo "total: $$(( $$(date +%s) - begin )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endif

# BACK END, OWN CHECKS AND PROTOCOL MODELS
include flow/backend.mk
include checks/checks.mk
include checks/measure.mk
include checks/mutant_trace.mk
include model/model.mk
include flow/eco.mk
include checks/eco_faults.mk
include flow/readme_picture.mk

# SIGN-OFF
# Each design is built to the GDS with fill and its hand-off folder, then signed off by the whole sign-off run and
# every project check, in its own build folder.
.PHONY: signoff signoff-design $(addprefix signoff-,$(DESIGNS)) handoff check-views

# The hand-off of a design with a metal-only ECO is the ECO's database, with its views held to it.
ifneq ($(if $(filter 1,$(ECO_BUILD)),,$(ECO_CONFIG)),)
handoff: eco-handoff

check-views: eco-check-views
else
handoff: handoff-layout

check-views: check-views-layout
endif

signoff: $(addprefix signoff-,$(SELECTED_DESIGNS))

$(addprefix signoff-,$(DESIGNS)): signoff-%:
	@$(MAKE) --no-print-directory DESIGN=$* signoff-design

# A design with a metal-only ECO builds and signs it off after its main line, from the main line's finished
# layout, whatever the main line's verdict. Either verdict short of a pass fails the target.
signoff-design: backend handoff-layout
	@status=0; $(MAKE) --no-print-directory signoff-run || status=$$?; \
	$(if $(ECO_CONFIG),$(MAKE) --no-print-directory signoff-eco || status=$$?;) exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
