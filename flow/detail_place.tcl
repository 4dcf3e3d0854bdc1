source $::env(FLOW_DIR)/common.tcl

load_design 7_repair

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_to 8_detail_place.rpt {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

save_design 8_detail_place
