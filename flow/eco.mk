# METAL-ONLY ECO
# A functional change is built as a metal-only change of the finished database, with the spare gates that the
# layout holds. Its patches to rtl/, model/, tb/ and the design description (ECO_PATCHES) are applied to copies in
# the build folder, the committed sources stay those of the release, and ECO_CONFIG names the change's sign-off
# configuration, whose frozen exceptions list the spare gates and registers that the plan connects.
ECO_NAME ?= eco1
ECO := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES ?=
ECO_CONFIG ?=
ECO_SOURCES := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) doc/interface.rst $(DESIGN_DESCRIPTION)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# INPUT HASHES
# As in the flow, each step runs again when the content of its inputs changes.
INPUTS_eco_src := $(ECO_PATCHES) $(ECO_SOURCES)
INPUTS_eco_synth := tools/synth.tcl $(SETTINGS_FILES) tools/tools.mk $(VIEWS) $(CONSTRAINTS) $(BUILD)/hash/versions \
                    $(INPUTS_eco_src)
INPUTS_eco_plan = scripts/eco_plan.py $(ECO_PLAN) $(FINAL)/$(DESIGN).def $(BUILD)/6_scan_chains.txt
INPUTS_eco_stage = flow/eco.tcl $(BACKEND_INPUTS) $(BUILD)/11_finish.odb $(ECO)/plan.tsv

$(BUILD)/hash/eco_synth: $(BUILD)/hash/versions $(BUILD)/hash/clocks
$(BUILD)/hash/eco_plan: $(FINAL)/$(DESIGN).def $(BUILD)/6_scan_chains.odb
$(BUILD)/hash/eco_stage: $(BUILD)/11_finish.odb $(ECO)/plan.tsv

# A patch that no longer applies exactly, without fuzz, stops the build.
$(ECO_SRC)/design.json: $(BUILD)/hash/eco_src
	@test -n "$(ECO_PATCHES)" || (echo "eco: no patches given in ECO_PATCHES"; exit 1)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb doc $(ECO_SRC)/ && cp $(DESIGN_DESCRIPTION) $(ECO_SRC)/design.base.json
	@for patch in $(ECO_PATCHES); do \
	  sed 's#^\(---\|+++\) x/$(DESIGN_DESCRIPTION)#\1 x/design.base.json#' $$patch | \
	    patch -d $(ECO_SRC) -p1 -F0 -s --no-backup-if-mismatch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; done
	@sed -E 's#"(rtl|model|tb|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.base.json > $@.new
	@grep -q '"$(ECO_SRC)/rtl/' $@.new || (echo "eco: no RTL path rewritten in $@"; exit 1)
	@mv $@.new $@

# One step of the ECO with its log and run time. Settings that the flow exports are given on the command line,
# so that no step writes into the release database's folder.
eco_run = mkdir -p $(ECO_LOGS) && start=$$(date +%s) && $(2) 2>&1 | tee $(ECO_LOGS)/$(1).log && \
          echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt

# RESYNTHESIS
# The patched RTL is synthesized with the flow's own script and settings, only to learn the new logic of the
# changed registers. Its netlist is the reference of the sign-off's equivalence check, not a layout input.
# The patched copy is made by a recipe, so its file list is read from its description when a recipe runs.
ECO_RTL_FILES = $$(python3 scripts/design_field.py $(ECO_SRC)/design.json files | tr ' ' '\n' | sort | tr '\n' ' ')
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs

$(ECO)/1_synth.v: $(BUILD)/hash/eco_synth | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@$(call eco_run,1_synth,RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO)/1_synth_stages \
	  REPORTS_DIR=$(ECO_REPORTS) $(synthesize))

# SPARE PLAN
# The plan is a committed table of connections (ECO_PLAN) in terms of the finished layout: nets created, spare and
# rewired pins with their new nets, and the registers that join a scan chain. It is held to the layout before the
# stage runs, and gives the stage's edits, the ECO's own scan order and the marks of its picture.
ECO_PLAN ?=

$(ECO)/plan.tsv $(ECO)/scan_order.txt $(ECO)/marks.tsv &: $(BUILD)/hash/eco_plan
	@test -n "$(ECO_PLAN)" || (echo "eco: no plan given in ECO_PLAN"; exit 1)
	@mkdir -p $(ECO_REPORTS)
	@$(call eco_run,eco_plan,python3 scripts/eco_plan.py --plan $(ECO_PLAN) --def $(FINAL)/$(DESIGN).def \
	  --scan-order $(BUILD)/6_scan_chains.txt --out-plan $(ECO)/plan.tsv.new --out-scan-order $(ECO)/scan_order.txt \
	  --marks $(ECO)/marks.tsv --report $(ECO_REPORTS)/eco_plan.rpt)
	@mv $(ECO)/plan.tsv.new $(ECO)/plan.tsv

# ECO STAGE
# The release database takes the plan, and the changed nets are routed again. The stage writes the ECO's
# database, DEF and netlist beside the release's, which stay as they are.
ECO_FINAL := $(ECO)/final
ECO_ENV = BUILD_DIR=$(ECO) REPORTS_DIR=$(ECO_REPORTS) FINAL_DIR=$(ECO_FINAL) ECO_START=$(BUILD)/11_finish.odb \
          ECO_PLAN=$(ECO)/plan.tsv

$(ECO)/11_finish.odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v &: $(BUILD)/hash/eco_stage
	@mkdir -p $(ECO_REPORTS) $(ECO_FINAL)
	@$(call eco_run,11_eco,$(ECO_ENV) $(layout) flow/eco.tcl)

# ECO LAYOUT, VIEWS AND SIGN-OFF
# The ECO's layout is built, viewed and checked by the flow's own rules in a make of its own, whose build folder
# is the ECO's. There the patched copy's description, RTL and bench stand in for the committed ones, the scan order
# is the ECO's own, and the sign-off configuration is the ECO's.
ECO_MAKE = $(MAKE) --no-print-directory ECO_BUILD=1 BUILD=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" \
           DESIGN_DESCRIPTION=$(ECO_SRC)/design.json \
           SCAN_ORDER=$(ECO)/scan_order.txt SIGNOFF_CONFIG=$(ECO_CONFIG) ECO_BASE_GDS=$(FINAL)/$(DESIGN).gds \
           SPEC_REVISION=$(ECO_SPEC_REVISION)
ECO_SPEC_REVISION ?= $(SPEC_REVISION)

.PHONY: eco eco-layout eco-target eco-handoff eco-check-views signoff-eco

# The sign-off configuration names the cells that the plan connects, spare gates and the registers that they
# feed, as exceptions of its frozen netlist. The two lists must agree, so that a new plan is not signed off
# against an old list.
$(ECO)/spares_used.txt: $(ECO)/plan.tsv $(ECO_CONFIG)
	@test -n "$(ECO_CONFIG)" || (echo "eco: no sign-off configuration given in ECO_CONFIG"; exit 1)
	@awk -F'\t' '$$1 == "connect" {print $$2}' $< | sort -u > $@.plan
	@sed -n 's/^except = \[\(.*\)\]/\1/p' $(ECO_CONFIG) | tr -d '" ' | tr , '\n' | sort -u > $@.config
	@if ! test -s $@.plan || ! diff $@.plan $@.config > $@.diff; then \
	  echo "eco: the spare gates of the plan and the frozen exceptions of $(ECO_CONFIG) differ:"; cat $@.diff; exit 1; fi
	@grep '^spare_' $@.plan > $@ && rm -f $@.plan $@.config $@.diff
	@echo "eco: $$(wc -l < $@) spare gates used and the registers they feed, as the frozen exceptions name them"

eco-layout: $(ECO)/11_finish.odb $(ECO)/spares_used.txt

# The picture of the ECO marks the spare gates used and the registers that they feed.
$(ECO_REPORTS)/eco_spares.png: $(ECO_FINAL)/$(DESIGN).gds $(ECO)/plan.tsv scripts/eco_picture.py
	@$(call eco_run,eco_picture,klayout -zz -r scripts/eco_picture.py -rd gds=$< -rd marks=$(ECO)/marks.tsv \
	  -rd output=$@ -rd detail=$(ECO_REPORTS)/eco_spares_detail.png)

eco: eco-layout $(ECO_REPORTS)/eco_paths.rpt $(ECO)/1_synth.v
	@$(ECO_MAKE) backend
	@$(MAKE) --no-print-directory $(ECO_REPORTS)/eco_spares.png

ifneq ($(ECO_BUILD),1)
# Any other target of the flow on the ECO's layout, such as classes-signoff or reset-tree: ECO_TARGET=NAME.
eco-target: eco
	@test -n "$(ECO_TARGET)" || (echo "eco-target: no target given in ECO_TARGET"; exit 1)
	@$(ECO_MAKE) $(ECO_TARGET)

eco-handoff: eco
	@$(ECO_MAKE) handoff-layout

eco-check-views: eco
	@$(ECO_MAKE) check-views-layout

# The faulty variants of the patched RTL follow the ECO's sign-off, whatever its verdict, since they need only the
# patched copy and its bench.
signoff-eco: eco
	@$(ECO_MAKE) handoff-layout
	@status=0; $(ECO_MAKE) signoff-run || status=$$?; \
	$(MAKE) --no-print-directory eco-faults || status=$$?; exit $$status
endif

# BASE LAYERS OF THE GDS
# In the make of the ECO's layout, its GDS is held to the release's: the same cell placements and every shape
# below the first metal as it was, fill included. Metal fill changes only where the new wires pass.
ECO_BASE_GDS ?=
ECO_METALS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
eco_fill_check = klayout -zz -r checks/eco_fill.py -rd layers=$(KIT_LAYER_TABLE) -rd metals='$(ECO_METALS)'

.PHONY: check-eco

check-eco: $(CHECK_GDS) checks/eco_fill.py
	@test -n "$(ECO_BASE_GDS)" || (echo "check-eco runs in the make of an ECO's layout"; exit 1)
	@$(call check_begin,check-eco); \
	$(call check_step,eco_fill,^PASS eco_fill:,$(eco_fill_check) -rd before=$(ECO_BASE_GDS) -rd after=$(CHECK_GDS) \
	  -rd report=$(REPORTS)/eco_fill.rpt); \
	$(call check_end,check-eco)

ifeq ($(ECO_BUILD),1)
SIGNOFF_OWN_CHECKS += check-eco
endif

# TIMING THROUGH THE SPARE GATES
$(ECO_REPORTS)/eco_paths.rpt: $(ECO)/11_finish.odb $(ECO)/spares_used.txt flow/eco_paths.tcl
	@$(call eco_run,eco_paths,BUILD_DIR=$(ECO) REPORTS_DIR=$(ECO_REPORTS) ECO_SPARES=$(ECO)/spares_used.txt \
	  $(layout) flow/eco_paths.tcl)
