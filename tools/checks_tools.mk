# FOUR-STATE SIMULATION
# $(call four_state,TOP,FILES): the project's own benches, from an unknown start.
# The kit's cell and SRAM models run as functional models without their timing.
# FOUR_STATE_DEFINES adds NAME=VALUE macros to the bench.
four_state = poppy sim --top $(1) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) -nospecify -D FUNCTIONAL \
  $(addprefix -D ,$(FOUR_STATE_DEFINES)) $(2)

# LAYOUT CHECKS
# The floorplan check reads the router's database of the final layout.
check_layout = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit

# TWO-STATE SIMULATION
# $(call two_state,TOP,FILES,PLUSARGS): a run of the testbench as sign-off runs it, two-state from zero.
# From an unknown start the bitmap's clear subtracts an unknown count from itself and stays unknown.
# TWO_STATE_DEFINES adds NAME=VALUE macros to the bench.
two_state = poppy sim --top $(1) --threads $(CHECK_THREADS) -nospecify -D FUNCTIONAL --x-initial 0 \
  $(addprefix -D ,$(TWO_STATE_DEFINES)) $(2) $(3)
