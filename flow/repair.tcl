source $::env(FLOW_DIR)/common.tcl

load_design 6_scan_chains

# Buffers the scan enable tree and every net over the slew, capacitance or
# fanout limits.
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_to 7_repair.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

save_design 7_repair
