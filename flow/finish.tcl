source $::env(FLOW_DIR)/backend_load.tcl
load_corners 10_route
load_modes 1
set block [ord::get_db_block]

# ROUTED TIMING
# Setup and hold are judged again in a session of their own, on extracted wires, at both corners and in both
# modes. Ends short of the routed margins are repaired on the routed database: the changed nets are routed again
# by incremental global routing and the detailed router, and the wires are extracted anew. The margins cover the
# difference between this timer and sign-off's, so that sign-off keeps what the flow sees.
global_route_settings
extract_for_timing 11_routed
proc routed_slack {} {
  list [worst_slack -max] [worst_slack -min]
}
for {set round 0} {$round < 3} {incr round} {
  lassign [routed_slack] setup hold
  puts [format "Routed timing, round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= $routed_setup_margin && $hold >= $routed_hold_margin} {
    break
  }
  global_route -start_incremental
  if {$setup < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100
  }
  sram_hold_margin $routed_sram_hold_extra
  repair_timing -hold -hold_margin $routed_hold_margin -repair_tns 100
  sram_hold_margin 0
  detailed_placement
  global_route -end_incremental
  route_details
  extract_for_timing 11_routed
}
lassign [routed_slack] setup hold
report_to 11_routed_timing.rpt {
  puts [format "Routed timing after %d repairs: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  report_worst_slack -max
  report_worst_slack -min
  lassign [sram_hold_cells] on_srams total
  puts "Hold cells on SRAM inputs: $on_srams of $total"
}

# FILLER
# Plain fill cells only: decap cells put in after routing break Metal1 spacing (M1.b) beside routed wires.
filler_placement $filler_cells
global_connect
check_placement

# FINAL DATABASE
save_design 11_finish
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(FINAL_DIR)/$::env(DESIGN).v

# FINAL TIMING
extract_for_timing 11_finish
report_stage 11_finish
report_to 11_clock_tree.rpt {
  report_clock_skew
  report_clock_latency
}
