source $::env(FLOW_DIR)/backend_load.tcl
load_corners 10_route
load_modes 1
set block [ord::get_db_block]

# SRAM CLOCK LEADS
# Estimates place the SRAM clocks up to a few tens of picoseconds off their extracted arrival. Every lead is
# measured on extracted wires, and a leaf further off its aim than the band is sized again on them. A leaf that no
# size brings within twice the band is built again, once: that search runs on estimates, with the aim moved by the
# difference between extraction and estimate on the present leaf, and it is less sure. The nets that changed are
# routed again.
global_route_settings
set registers [register_clock_pins]
set srams {}
foreach pin [sram_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend srams $iterm [read_data_clocks [$iterm getInst] $registers]
}
set rebuilt {}
for {set round 0} {1} {incr round} {
  extract_for_timing 11_leads
  set misses {}
  set worst 0.0
  foreach {iterm read_clocks} $srams {
    set lead [lindex [sram_lead $iterm $read_clocks] 0]
    set worst [expr {max($worst, abs($lead - $sram_clock_lead))}]
    if {abs($lead - $sram_clock_lead) > $sram_clock_band} {
      lappend misses $iterm $read_clocks
    }
  }
  puts [format "SRAM clock leads, round %d: %d of %d outside %.3f +/- %.3f ns, worst %.3f ns off" $round \
    [expr {[llength $misses] / 2}] [expr {[llength $srams] / 2}] $sram_clock_lead $sram_clock_band $worst]
  if {![llength $misses] || $round == $sram_clock_rounds} {
    break
  }

  global_route -start_incremental
  set touched {}
  set rebuild {}
  foreach {iterm read_clocks} $misses {
    set name [[$iterm getInst] getName]
    lassign [sram_lead $iterm $read_clocks] extracted first_pin
    set before [lmap cell [leaf_cells $iterm] { [$cell getMaster] getName }]
    lassign [size_leaf $iterm $first_pin $sram_clock_lead] lead masters
    if {$masters ne "" && abs($lead - $sram_clock_lead) <= 2 * $sram_clock_band || [dict exists $rebuilt $name]} {
      puts [format "SRAM clock %s: lead %.3f ns, sized %s to %s for %.3f ns" $name $extracted $before $masters $lead]
      if {$masters ne $before} {
        dict set touched [tree_feed $iterm] 1
        foreach cell [leaf_cells $iterm] {
          dict set touched [[output_of $cell] getNet] 1
        }
      }
    } else {
      lappend rebuild $iterm $read_clocks $extracted
    }
  }
  if {[llength $rebuild]} {
    estimate_parasitics -placement
  }
  set aims {}
  foreach {iterm read_clocks extracted} $rebuild {
    set old_feed [tree_feed $iterm]
    set aim [expr {$sram_clock_lead - ($extracted - [lindex [sram_lead $iterm $read_clocks] 0])}]
    lassign [place_sram_leaf $iterm [tree_root $old_feed] $aim $read_clocks] feed shape masters lead
    puts [format "SRAM clock %s: lead %.3f ns, rebuilt as %s from %s" [[$iterm getInst] getName] $extracted \
      [leaf_text $shape $masters] [$feed getName]]
    dict set rebuilt [[$iterm getInst] getName] 1
    dict set touched $old_feed 1
    dict set touched $feed 1
    lappend aims $iterm $read_clocks $aim
  }
  if {![dict size $touched]} {
    global_route -end_incremental
    break
  }
  detailed_placement
  if {[llength $aims]} {
    estimate_parasitics -placement
    foreach {iterm read_clocks aim} $aims {
      size_leaf $iterm [lindex [sram_lead $iterm $read_clocks] 1] $aim
    }
    detailed_placement
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_details
}
if {$worst > $sram_clock_window} {
  error [format "an SRAM clock lead is %.3f ns off its aim after routing" $worst]
}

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
set repairs $round

# SIZING DOWN
# Cells with more setup slack than the routed margin are sized down to recover area and power. Smaller cells
# change the early paths too, so hold is repaired after them, at both corners, and setup again only where the
# sizing left it under the margin. The sizing is judged on the slow corner's wires scaled as sign-off times
# them: a weak driver on a long wire loses several tenths of a nanosecond more there than on nominal wires,
# far beyond the routed margin.
lassign [routed_slack] setup_repaired hold_repaired
set spef [open $::build/11_routed.spef]
set text [read $spef]
close $spef
set unit [string first "*C_UNIT 1 PF\n" $text]
if {$unit < 0} {
  error "11_routed.spef has no C_UNIT of 1 PF to scale"
}
set text [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $::env(SPEF_SCALE_slow) PF"]
set spef [open $::build/11_routed_slow.spef w]
puts -nonewline $spef $text
close $spef
unset text
read_spef -corner slow $::build/11_routed_slow.spef
puts [format "Routed setup on scaled slow wires: %.3f ns" [worst_slack -max]]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental
route_details
extract_for_timing 11_routed
lassign [routed_slack] setup_sized hold_sized
puts [format "Routed timing after sizing down: setup %.3f ns, hold %.3f ns" $setup_sized $hold_sized]

# HOLD LAST
if {$setup_sized < $routed_setup_margin || $hold_sized < $routed_hold_margin} {
  global_route -start_incremental
  if {$setup_sized < $routed_setup_margin} {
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
  puts [format "Routed timing after %d repairs: setup %.3f ns, hold %.3f ns" $repairs $setup_repaired $hold_repaired]
  puts [format "After sizing down: setup %.3f ns, hold %.3f ns" $setup_sized $hold_sized]
  puts [format "After the last hold repair: setup %.3f ns, hold %.3f ns" $setup $hold]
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
  foreach {iterm read_clocks} $srams {
    lassign [sram_lead $iterm $read_clocks] lead first_pin
    puts [format "SRAM clock %s: %s from %s, lead %.3f ns over %s" [[$iterm getInst] getName] \
      [join [lmap cell [leaf_cells $iterm] { [$cell getMaster] getName }] " and "] [[tree_feed $iterm] getName] \
      $lead [get_full_name $first_pin]]
  }
}
