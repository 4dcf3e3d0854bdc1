# DERIVATIVE
# 1024-word banks at 120 MHz, in an outline frozen from its own first synthesis. Its pins come from the pin plan of
# its settings, since no earlier abstract binds it.
DESIGN_DESCRIPTION := designs/density_engine_1k.json
SETTINGS := flow/settings_1k.tcl
OUTLINE_FILE := flow/outline_1k.tcl
FROZEN_ABSTRACT :=
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/density_engine_1k.toml

# REVISION 3
# The single-shot trigger is built as a metal-only ECO on the finished release 3.2 layout.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/density_engine_1k_eco1.toml
ECO_PLAN := eco/plan.tsv
ECO_SPEC_REVISION := 3
