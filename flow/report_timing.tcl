source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
load_design $stage $::env(MODE_SDC)

# SETUP AT THE SLOW CORNER
# Derates and uncertainty are those of the mode's constraints; clocks are ideal
# until the tree is built.
estimate_parasitics -placement
report_to ${stage}_timing_$mode.rpt {
  puts "mode $mode, [file tail $::env(MODE_SDC)], slow corner, wires estimated from placement"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_clock_min_period
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
}
