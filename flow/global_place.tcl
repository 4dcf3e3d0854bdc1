source $::env(FLOW_DIR)/common.tcl

load_design 4_power_grid

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_to 5_global_place.rpt {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

save_design 5_global_place
