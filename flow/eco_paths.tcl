source $::env(FLOW_DIR)/backend_load.tcl

# PATHS THROUGH THE SPARE GATES
# The worst setup and hold path through the output of each spare gate that the ECO used, at both corners and in
# both modes, on the ECO's extracted wires.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::build/11_finish.odb
load_modes 1
read_spef $::build/11_finish.spef

set file [open $::env(ECO_SPARES)]
set spares [split [string trim [read $file]] \n]
close $file
if {![llength $spares]} {
  error "no spare gate listed in $::env(ECO_SPARES)"
}

report_to eco_paths.rpt {
  foreach mode $::timing_modes {
    set_mode $mode
    foreach spare $spares {
      set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
      if {![llength $pins]} {
        error "spare gate $spare has no output pin"
      }
      puts "MODE $mode SPARE $spare"
      report_checks -through $pins -path_delay max -fields {slew cap} -digits 3
      report_checks -through $pins -path_delay min -fields {slew cap} -digits 3
    }
  }
  set_mode func
  report_worst_slack -max
  report_worst_slack -min
}
