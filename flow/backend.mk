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

include tools/backend_tools.mk

.PHONY: cts route finish gds views backend check-backend

cts: $(BUILD)/9_cts.odb
route: $(BUILD)/10_route.odb
finish: $(BUILD)/11_finish.odb
gds: $(FINAL)/$(DESIGN).gds
views: $(FINAL)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib)
backend: gds views $(REPORTS)/11_finish.png check-backend

BACKEND_INPUTS := flow/backend_load.tcl $(LAYOUT_INPUTS) $(FAST_LIBS) tools/backend_tools.mk flow/backend.mk
INPUTS_cts := flow/cts.tcl $(BACKEND_INPUTS) $(BUILD)/8_detail_place.odb
INPUTS_route := flow/route.tcl $(BACKEND_INPUTS) $(BUILD)/9_cts.odb
INPUTS_finish := flow/finish.tcl $(BACKEND_INPUTS) $(BUILD)/10_route.odb

$(BUILD)/hash/cts: $(BUILD)/8_detail_place.odb $(BUILD)/hash/versions
$(BUILD)/hash/route: $(BUILD)/9_cts.odb $(BUILD)/hash/versions
$(BUILD)/hash/finish: $(BUILD)/10_route.odb $(BUILD)/hash/versions

# STAGES
$(BUILD)/9_cts.odb: $(BUILD)/hash/cts
	@$(call run,9_cts,$(layout) flow/cts.tcl)

$(BUILD)/10_route.odb: $(BUILD)/hash/route
	@$(call run,10_route,$(layout) flow/route.tcl)

$(BUILD)/11_finish.odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(BUILD)/hash/finish
	@$(call run,11_finish,$(layout) flow/finish.tcl)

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

$(FINAL)/$(DESIGN)_%.lib: $(BUILD)/11_finish.odb $(FINAL)/$(DESIGN).spef $(BUILD)/views/func_undriven.sdc \
                          flow/views.tcl
	@$(call run,11_views_$*,VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(BUILD)/views/func_undriven.sdc \
	  $(views_layout) flow/views.tcl)

$(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).spef $(FINAL)/$(DESIGN).pins \
$(foreach mode,$(MODES),$(FINAL)/$(DESIGN)_$(mode).sdc) &: $(BUILD)/11_finish.odb flow/views.tcl
	@$(call run,11_views,VIEW=abstract $(views_layout) flow/views.tcl)

# TARGET CHECKS
# Targets that sign-off does not measure, on the final layout.
check_env = CHECK_DEF=$(FINAL)/$(DESIGN).def

check-backend: $(FINAL)/$(DESIGN).def checks/clock_tree.tcl checks/decap.tcl checks/spares.tcl
	@status=0; \
	$(foreach corner,$(CORNERS),($(call run,11_check_clock_$(corner),$(check_env) CHECK_CORNER=$(corner) \
	  openroad -no_init -no_splash -exit checks/clock_tree.tcl)) || status=1;) \
	($(call run,11_check_decap,$(check_env) openroad -no_init -no_splash -exit checks/decap.tcl)) || status=1; \
	($(call run,11_check_spares,$(check_env) CHECK_CORNER=slow openroad -no_init -no_splash -exit checks/spares.tcl)) \
	  || status=1; \
	exit $$status
