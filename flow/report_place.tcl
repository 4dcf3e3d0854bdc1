source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
load_design $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# CONGESTION
# A trial global route on this placement only measures the demand; nothing of it
# is kept.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_to ${stage}_congestion.rpt {
  global_route -verbose -allow_congestion -congestion_report_file $reports/${stage}_congestion_markers.rpt
}

report_to ${stage}_utilization.rpt {
  puts [format "standard cells   %8d  %12.1f um2" $cells $cell_area]
  puts [format "macros           %8s  %12.1f um2" "" $macro_area]
  puts [format "core             %8s  %12.1f um2" "" $core_area]
  puts [format "utilization      %8s  %11.2f%%" "" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  report_design_area
}
