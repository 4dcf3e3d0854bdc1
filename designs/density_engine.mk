# BASE
# Release 2.2's engine at 135 MHz with 512-word banks, built from the shared RTL as a check that it is still that
# design. Its outline, pins and obstructions are those of release 1.1.
DESIGN_DESCRIPTION := design.json
SETTINGS := flow/settings.tcl
OUTLINE_FILE := flow/outline.tcl
FROZEN_ABSTRACT := flow/abstract_1_1.txt
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/density_engine.toml
