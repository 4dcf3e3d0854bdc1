# SYNTHESIS
synthesize = gatesyn tools/synth.tcl

# LAYOUT
# The scripts under flow/ keep to OpenROAD's commands and variables.
layout = laypnr -no_init -no_splash -threads $(THREADS) -exit

# VERSIONS
tool_versions = gatesyn --version; laypnr --version
