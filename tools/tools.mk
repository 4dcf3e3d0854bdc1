# SYNTHESIS
# The inner stages guide the equivalence proof and leave the netlist as it is. The
# constraints read the core period in the design description, and synthesis lets a
# constraint file read only below its own folder and DESIGN_HOME.
export SYNTH_STAGES := $(BUILD)/1_synth_stages
synthesize = DESIGN_HOME=$(CURDIR) gatesyn tools/synth.tcl

# LAYOUT
# The scripts under flow/ keep to OpenROAD's commands and variables.
layout = laypnr -no_init -no_splash -threads $(THREADS) -exit

# VERSIONS
tool_versions = gatesyn --version; laypnr --version
