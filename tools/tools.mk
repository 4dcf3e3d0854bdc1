# SYNTHESIS
# The inner stages guide the equivalence proof and leave the netlist as it is.
export SYNTH_STAGES := $(BUILD)/1_synth_stages
synthesize = gatesyn tools/synth.tcl

# LAYOUT
# The scripts under flow/ keep to OpenROAD's commands and variables.
layout = laypnr -no_init -no_splash -threads $(THREADS) -exit

# VERSIONS
tool_versions = gatesyn --version; laypnr --version
