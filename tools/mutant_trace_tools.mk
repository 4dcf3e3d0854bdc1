# MUTANT TRACES
# $(call trace_two_state,TOP,FILES,PLUSARGS): two_state, with its compile held to one thread as well, so that
# runs side by side keep to MUTANT_TRACE_JOBS threads in all.
trace_two_state = $(call two_state,$(1),--build-threads 1 $(2),$(3))

# $(call elaborate,TOP,OUTPUT,FILES): the RTL elaborated with its hierarchy and names kept. A module that a
# parameter makes different gets a name of its own, so a change shows in the module of its own instance.
elaborate = gatesyn elab --top $(1) --keep-hier --names $(addprefix --lib ,$(SLOW_LIBS)) -o $(2) $(3)
