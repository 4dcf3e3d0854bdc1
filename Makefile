SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := density_engine
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS ?= 8

# DESIGN INPUTS
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SDC_HELPER_DIR ?= /opt/signoff
SETTINGS ?= flow/settings.tcl
OUTLINE_FILE ?= flow/outline.tcl
# Pins, outline and obstructions of release 1.1, which the floorplan and the views keep
FROZEN_ABSTRACT ?= flow/abstract_1_1.txt
CHECK_STAGE ?= 6_scan_chains
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)

# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

export DESIGN THREADS RTL_FILES SDC_FUNC SDC_SHIFT SDC_HELPER_DIR SETTINGS OUTLINE_FILE FROZEN_ABSTRACT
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
CONSTRAINTS := $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.sdc))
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
$(BUILD)/hash/detail_place: $(BUILD)/hash/versions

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
# check lines are read as well.
CI_THREADS ?= 4
CI_STAGE := 6_scan_chains
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff
CI_TIMES := $(LOGS)/ci_times.txt
CI_MAKE := $(MAKE) --no-print-directory THREADS=$(CI_THREADS)

ci_step = printf '\n==== %s ====\n' "$(1)" && start=$$(date +%s) && $(2) && \
          echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES)

signoff_partial = mkdir -p $(SIGNOFF_OUT) && \
  signoff run $(or $(3),$(SIGNOFF_CONFIG)) -j $(CI_THREADS) $(2) --out $(SIGNOFF_OUT)/$(1) 2>&1 | \
    tee $(SIGNOFF_OUT)/$(1).log && \
  if grep -Eq '^(FAIL|ERROR) ' $(SIGNOFF_OUT)/$(1).log || \
     ! grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PARTIAL '; then \
    echo "sign-off run $(1) did not end on SIGNOFF PARTIAL without a failed check"; exit 1; fi

ci:
	@mkdir -p $(LOGS) && rm -f $(CI_TIMES) && begin=$$(date +%s) && \
	$(call ci_step,FUNCTION,$(call signoff_partial,ci-function,--only $(CI_FUNCTION_CHECKS))) && \
	$(call ci_step,FLOW THROUGH SCAN STITCHING,$(CI_MAKE) flow-checks) && \
	$(call ci_step,EQUIVALENCE WITH THE RTL,$(CI_MAKE) EQUIVALENCE_STAGE=$(CI_STAGE) equivalence) && \
	$(call ci_step,EARLY SIGN-OFF,$(call signoff_partial,ci-early,--early $(BUILD)/$(CI_STAGE).def)) && \
	$(call ci_step,FLOORPLAN AND SCAN TARGETS,$(CI_MAKE) CHECK_STAGE=$(CI_STAGE) check-floorplan) && \
	$(call ci_step,OWN CHECKS ON BAD INPUTS,$(CI_MAKE) test-cases check-views-cases test-measure-cases) && \
	printf '\n==== TIMES ====\n' && cat $(CI_TIMES) && echo "total: $$(( $$(date +%s) - begin )) s" && \
	echo "ci: 6 passed, 0 failed"

# BACK END, OWN CHECKS AND PROTOCOL MODELS
include flow/backend.mk
include checks/checks.mk
include checks/measure.mk
include model/model.mk
include flow/eco.mk

# SIGN-OFF
# The flow to the GDS with fill, the hand-off folder, then the whole sign-off run and every project check.
.PHONY: signoff handoff check-views

handoff: handoff-layout

check-views: check-views-layout

signoff: backend handoff-layout
	@$(MAKE) --no-print-directory signoff-run

clean:
	rm -rf $(BUILD)

FORCE:
