# BACK END
# Clock tree, routing, finishing, GDS and hand-off views, after the placed design of 8_detail_place.
FINAL := $(BUILD)/final
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/gds/$(macro).gds)
# The SRAMs' GDS hold empty bit-cell placeholders.
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
CORNERS := slow typ fast
MODES := func shift

export FAST_LIBS TYP_LIBS RCX_RULES
export FINAL_DIR := $(FINAL)
# The SRAM clock lead trim is judged by the clock check, run on a DEF of the database by the check's own timer.
export SRAM_LEAD_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit checks/clock_tree.tcl

include tools/backend_tools.mk

.PHONY: cts route finish gds views backend handoff-layout handoff-proof check-views-layout check-views-cases \
        compare-builds handoff-cases

cts: $(BUILD)/9_cts.odb
route: $(BUILD)/10_route.odb
finish: $(BUILD)/11_finish.odb
gds: $(FINAL)/$(DESIGN).gds
views: $(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).pins $(foreach mode,$(MODES),$(FINAL)/$(DESIGN)_$(mode).sdc) \
       $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib $(FINAL)/$(DESIGN)_$(corner).spef)
backend: gds views $(REPORTS)/11_finish.png

BACKEND_INPUTS := flow/backend_load.tcl $(LAYOUT_INPUTS) $(FAST_LIBS) tools/backend_tools.mk flow/backend.mk
INPUTS_cts := flow/cts.tcl $(BACKEND_INPUTS) $(BUILD)/8_detail_place.odb
INPUTS_route := flow/route.tcl $(BACKEND_INPUTS) $(BUILD)/9_cts.odb
INPUTS_finish := flow/finish.tcl checks/clock_tree.tcl $(BACKEND_INPUTS) $(BUILD)/10_route.odb

$(BUILD)/hash/cts: $(BUILD)/8_detail_place.odb $(BUILD)/hash/versions $(BUILD)/hash/clocks
$(BUILD)/hash/route: $(BUILD)/9_cts.odb $(BUILD)/hash/versions $(BUILD)/hash/clocks
$(BUILD)/hash/finish: $(BUILD)/10_route.odb $(BUILD)/hash/versions $(BUILD)/hash/clocks

# STAGES
$(BUILD)/9_cts.odb: $(BUILD)/hash/cts
	@$(call run,9_cts,$(layout) flow/cts.tcl)

$(BUILD)/10_route.odb: $(BUILD)/hash/route
	@$(call run,10_route,$(layout) flow/route.tcl)

ifneq ($(ECO_BUILD),1)
$(BUILD)/11_finish.odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(BUILD)/hash/finish
	@$(call run,11_finish,$(layout) flow/finish.tcl)
endif

# PATH CLASSES
# The worst path of each class at a placed or routed stage, for the run records.
.PHONY: classes
classes: $(REPORTS)/8_detail_place_classes.rpt $(REPORTS)/11_finish_classes.rpt

$(REPORTS)/%_classes.rpt: $(BUILD)/%.odb flow/report_classes.tcl flow/backend_load.tcl $(CONSTRAINTS)
	@$(call run,$*_classes,STAGE=$* $(layout) flow/report_classes.tcl)

# GDS
# The kit's cells and SRAMs go in by name, then fill goes into the design's top cell. Metal1 fill between the
# rails follows the rows of the DEF.
$(BUILD)/11_merged.gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	@$(call run,11_merge_gds,klayout -zz -r scripts/merge_gds.py -rd layout_def=$< -rd tech=$(KIT_LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty='$(EMPTY_CELLS)' -rd out=$@)

$(FINAL)/$(DESIGN).gds: $(BUILD)/11_merged.gds $(FINAL)/$(DESIGN).def scripts/fill.py
	@$(call run,11_fill,klayout -zz -r scripts/fill.py -rd input=$< -rd layout_def=$(FINAL)/$(DESIGN).def \
	  -rd output=$@)

$(REPORTS)/11_finish.png: $(BUILD)/11_finish.odb flow/picture.tcl
	@$(call run,11_picture,STAGE=11_finish QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl)
	@test -s $@ || (echo "no picture written: $@"; exit 1)

# VIEWS
# Each Liberty view is written in a session of its own corner, from the functional constraints without their
# driving cell: the parent's own drivers are timed there.
$(BUILD)/views/func_undriven.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(FINAL)/$(DESIGN)_%.lib: $(BUILD)/11_finish.odb $(FINAL)/$(DESIGN)_%.spef $(BUILD)/views/func_undriven.sdc \
                          flow/views.tcl
	@$(call run,11_views_$*,VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(BUILD)/views/func_undriven.sdc \
	  $(views_layout) flow/views.tcl)

$(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).spef $(FINAL)/$(DESIGN).pins \
$(foreach mode,$(MODES),$(FINAL)/$(DESIGN)_$(mode).sdc) &: $(BUILD)/11_finish.odb flow/views.tcl
	@$(call run,11_views,VIEW=abstract $(views_layout) flow/views.tcl)

# PARASITICS OF EACH CORNER
# The kit's extraction rules hold one nominal model, so every corner's SPEF is the same extraction. The typical
# file keeps it as it is. The slow file scales every capacitance by 1.12 and the fast file by 0.88 through its
# C_UNIT, the max and min RC that sign-off times these corners with. Resistance stays nominal in all three.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88
export SPEF_SCALE_slow

$(FINAL)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN).spef flow/backend.mk
	@test -n "$(SPEF_SCALE_$*)" || (echo "no capacitance scale for the corner $*"; exit 1)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@.new || (echo "$@: no C_UNIT of 1 PF to scale in $<"; exit 1)
	@mv $@.new $@

# HAND-OFF
# One folder with every deliverable of the finished database, copied from the final views.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pins \
                 $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)

handoff-layout: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF)/MANIFEST

$(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Written on every call, since the commit can change where no view does.
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py $(SIGNOFF_CONFIG) FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --design $(DESIGN) --config $(SIGNOFF_CONFIG) \
	  --files '$(HANDOFF_FILES)'

# TWO BUILDS FILE BY FILE
# Netlists, final DEF, GDS, SPEF of every corner, the hand-off views and manifest, and the sign-off's figures of
# each configuration, between this build folder and another one (OTHER_BUILD).
COMPARE_DESIGNS = $(foreach design,$(SELECTED_DESIGNS),$(design) \
  $(if $(shell grep -l '^ECO_CONFIG *:=' designs/$(design).mk),$(design)/$(ECO_NAME):$(design)))

compare-builds:
	@test -d "$(OTHER_BUILD)" || (echo "compare-builds: no build folder OTHER_BUILD given"; exit 1)
	python3 scripts/compare_builds.py --first $(OTHER_BUILD) --second build $(addprefix --design ,$(COMPARE_DESIGNS))

# The manifest refuses a folder that holds a file out of its list, and the comparison fails on one changed file.
handoff-cases: scripts/handoff_manifest.py scripts/compare_builds.py
	@rm -rf $(CASES_DIR)/handoff && mkdir -p $(CASES_DIR)/handoff/folder $(CASES_DIR)/handoff/first/case/final \
	  $(CASES_DIR)/handoff/second/case/final; failed=0; \
	echo view > $(CASES_DIR)/handoff/folder/case.lef; echo stale > $(CASES_DIR)/handoff/folder/case_old.lef; \
	log=$(CASES_DIR)/handoff/manifest.log; status=0; \
	python3 scripts/handoff_manifest.py --folder $(CASES_DIR)/handoff/folder --design case --config $(SIGNOFF_CONFIG) \
	  --files case.lef > $$log 2>&1 || status=$$?; sed "s/^/      /" $$log; \
	if [ $$status -eq 1 ] && grep -q "missing none, not in the list \['case_old.lef'\]" $$log; then \
	  echo "PASS  handoff_manifest fails"; \
	else echo "FAIL  handoff_manifest did not fail on a folder with a file out of its list"; failed=$$((failed + 1)); fi; \
	echo netlist > $(CASES_DIR)/handoff/first/case/final/case.v; echo changed > $(CASES_DIR)/handoff/second/case/final/case.v; \
	log=$(CASES_DIR)/handoff/compare.log; status=0; \
	python3 scripts/compare_builds.py --first $(CASES_DIR)/handoff/first --second $(CASES_DIR)/handoff/second \
	  --design case > $$log 2>&1 || status=$$?; grep -v '^missing' $$log | sed "s/^/      /"; \
	if [ $$status -eq 1 ] && grep -q '^differs  case/final/case.v ' $$log && grep -q ', 1 differ, ' $$log; then \
	  echo "PASS  compare_builds fails"; \
	else echo "FAIL  compare_builds did not fail on a changed netlist"; failed=$$((failed + 1)); fi; \
	echo "handoff-cases: $$failed failed"; [ $$failed -eq 0 ]

# VIEWS AGAINST THE LAYOUT
# The abstract is held to the final DEF, each Liberty view to flat timing of the final netlist with that corner's
# SPEF and the view's own constraints, and the hand-off netlist to the one proved equal to the RTL. The bad inputs
# under tests/cases run first, and each must fail.
VIEWS_CHECK := $(BUILD)/views
VIEW_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEW_CUTS := Via1 Via2 Via3 Via4 TopVia1
VIEW_TAPS := 6
# A view may be optimistic for the parent by 10 ps at most, a fifth of the hold uncertainty, and pessimistic by
# 50 ps, which is the router's allowance for inputs that switch together on min delays (see runs/views.rst).
VIEW_OPTIMISTIC_NS := 0.010
VIEW_PESSIMISTIC_NS := 0.050

check_abstract = python3 checks/views_abstract.py --layers '$(VIEW_LAYERS)' --cuts '$(VIEW_CUTS)' \
  --supply-layer TopMetal1 --taps $(VIEW_TAPS)
check_timing = python3 checks/views_timing.py --optimistic $(VIEW_OPTIMISTIC_NS) --pessimistic $(VIEW_PESSIMISTIC_NS)
# Where the design has a frozen abstract, the outline, pins and obstructions are that release's, so that the block
# drops into the same chip floorplan.
check_frozen = python3 checks/lef_frozen.py --reference $(FROZEN_ABSTRACT)
check_netlist = python3 checks/views_netlist.py --removed-ports '$(EQUIVALENCE_SCAN_OUTPUTS)' \
  --free-cells 'sg13g2_fill_* sg13g2_decap_*'

# The proof runs in a make of its own, which finds it up to date or runs it again.
handoff-proof: $(BUILD)/11_finish.odb
	@$(prove_handoff)

check-views-layout: handoff-layout handoff-proof $(BUILD)/views/func_undriven.sdc checks/views_abstract.py checks/views_flat.tcl \
             checks/views_timing.py checks/views_netlist.py checks/lef_frozen.py $(FROZEN_ABSTRACT) check-views-cases
	@$(call check_begin,check-views-layout); \
	$(call check_step,views_abstract,^PASS views_abstract,$(check_abstract) --lef $(HANDOFF)/$(DESIGN).lef \
	  --def $(FINAL)/$(DESIGN).def); \
	$(if $(FROZEN_ABSTRACT),$(call check_step,lef_frozen,^PASS lef_frozen,$(check_frozen) --lef $(HANDOFF)/$(DESIGN).lef);) \
	$(foreach corner,$(CORNERS),\
	  $(call check_step,views_flat_$(corner),^views_flat: ,VIEW_CORNER=$(corner) VIEW_NETLIST=$(HANDOFF)/$(DESIGN).v \
	    VIEW_SPEF=$(HANDOFF)/$(DESIGN)_$(corner).spef VIEW_SDC=$(BUILD)/views/func_undriven.sdc \
	    VIEW_FLAT=$(VIEWS_CHECK)/flat_$(corner).tsv sta -no_init -exit checks/views_flat.tcl); \
	  $(call check_step,views_timing_$(corner),^PASS views_timing,$(check_timing) \
	    --lib $(HANDOFF)/$(DESIGN)_$(corner).lib --flat $(VIEWS_CHECK)/flat_$(corner).tsv \
	    --sdc $(BUILD)/views/func_undriven.sdc --report $(REPORTS)/views_timing_$(corner).rpt);) \
	$(call check_step,views_netlist,^PASS views_netlist,$(check_netlist) --handoff $(HANDOFF)/$(DESIGN).v \
	  --proved $(HANDOFF_PROOF_DIR)/inputs/netlist.v --proof $(HANDOFF_PROOF)); \
	$(call check_end,check-views-layout)

# Each bad case must fail its check, with exit 1 and the line named here.
expect_failure = log=$(CHECKS_DIR)/$(1).log; status=0; $(3) > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 1 ] && grep -Eq '$(2)' $$log; then echo "PASS  $(1) fails: $$(grep -Em1 '$(2)' $$log)"; \
  else echo "FAIL  $(1): exit $$status, no line '$(2)'"; tail -n 5 $$log | sed 's/^/      /'; \
  failed=$$((failed + 1)); fi

check-views-cases: checks/views_abstract.py checks/views_timing.py checks/views_netlist.py checks/lef_frozen.py \
                   tests/cases/lef_pin_moved.py $(FROZEN_ABSTRACT)
	@mkdir -p $(CHECKS_DIR); failed=0; \
	$(if $(FROZEN_ABSTRACT),python3 tests/cases/lef_pin_moved.py $(FROZEN_ABSTRACT) $(CHECKS_DIR)/lef_pin_moved.lef; \
	$(call expect_failure,case_frozen,^FAIL lef_frozen: 1 lines of the reference abstract differ ,$(check_frozen) \
	  --lef $(CHECKS_DIR)/lef_pin_moved.lef);) \
	$(call expect_failure,case_abstract,^FAIL views_abstract: pin fft_valid: ,$(check_abstract) \
	  --lef tests/cases/views_bad.lef --def tests/cases/views_bad.def); \
	$(call expect_failure,case_timing,^FAIL views_timing: hold fft_valid rise ,$(check_timing) \
	  --lib tests/cases/views_bad.lib --flat tests/cases/views_bad_flat.tsv --sdc tests/cases/views_bad.sdc \
	  --report $(CHECKS_DIR)/case_timing.rpt); \
	$(call expect_failure,case_netlist,^FAIL views_netlist: instance u_capture pin D: ,$(check_netlist) \
	  --handoff tests/cases/views_bad_handoff.v --proved tests/cases/views_bad_proved.v \
	  --proof tests/cases/views_bad_proved.v); \
	echo "check-views-cases: $$failed failed"; [ $$failed -eq 0 ]
