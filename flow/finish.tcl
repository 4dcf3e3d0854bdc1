source $::env(FLOW_DIR)/backend_load.tcl
load_corners 10_route
load_modes 1
set block [ord::get_db_block]

# SRAM CLOCK LEADS
# Every lead is judged by the clock check itself, run on a DEF of the present database, so that the trim and the
# check read one figure. The router's own extraction gives the wires much less resistance than the check's, and
# its leads have been up to 9 ps off the check's. A lead further off its aim than the band gets the untried leaf
# state whose foretold lead comes nearest: other sizes, timed on the check's own extraction, other places of the
# leaf cells along the feed, timed on estimates, or a new leaf from another net of the tree when none of these
# comes within the band. Only the nets whose pins moved are routed again, and the leads are measured anew. At the
# end every leaf goes back to the best state that was measured for it.
proc sram_name {iterm} {
  string map {\\ ""} [[$iterm getInst] getName]
}

proc check_leads {label {layout ""}} {
  if {$layout eq ""} {
    set layout $::build/11_leads.def
    write_def $layout
  }
  set log $::reports/11_leads_$label.log
  set ::env(CHECK_DEF) $layout
  set ::env(CHECK_CORNER) slow
  set ::env(CHECK_SPEF) $::build/11_leads_check.spef
  # The check exits 1 on a lead outside its bar, which is what the trim mends.
  catch {exec {*}$::env(SRAM_LEAD_CHECK) >& $log}
  set file [open $log]
  set text [read $file]
  close $file
  set leads {}
  foreach {found name first lead} [regexp -all -inline -line \
      {^(?:PASS|FAIL) lead \S+ slow: (\S+) clock .* at (\S+), lead (-?[0-9.]+) ns} $text] {
    dict set leads $name [list $lead $first]
  }
  foreach {iterm read_clocks} $::srams {
    if {![dict exists $leads [sram_name $iterm]]} {
      error "the clock check gave no lead for [sram_name $iterm], see $log"
    }
  }
  return $leads
}

proc route_leaves {net_names} {
  detailed_placement
  foreach name [lsort -unique $net_names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_details
}

proc leaf_description {state} {
  lassign $state feed cells
  format "%s from %s" [join [lmap cell $cells {
    lassign $cell master x y
    format "%s at (%.1f, %.1f)" $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]
  }] " and "] $feed
}

# Arrivals at a register and at the driver of each net of a leaf's tree. A new leaf from another feed is foretold
# from the check's arrivals at that feed and at the earliest read-data register, and the estimate of the leaf
# alone: estimates miss the check by a different amount at each net of a tree (32 and 41 ps at two nets of one).
proc tree_arrivals {iterm register} {
  set arrivals {}
  foreach net [tree_nets [tree_root [tree_feed $iterm]]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set arrivals [$net getName] [slow_arrival [sta::db_to_sta_pin $driver]]
    }
  }
  list [slow_arrival $register] $arrivals
}

# With a hold floor, a changed leaf whose SRAM then has less hold slack at its inputs than the floor, and less than
# before, is taken back, and that SRAM is left as it is for the rest of the trim. A later SRAM clock eats into that
# slack, and the mask SRAM's data inputs hold the release's least of it.
proc trim_sram_leads {label {hold_floor ""}} {
  set aim $::sram_clock_lead
  set band $::sram_clock_band
  set best {}
  set tried {}
  set rebuilt {}
  set held {}
  for {set round 0} {1} {incr round} {
    set leads [check_leads ${label}_$round]
    set misses {}
    set outside 0
    set worst 0.0
    foreach {iterm read_clocks} $::srams {
      set name [sram_name $iterm]
      set lead [lindex [dict get $leads $name] 0]
      set state [leaf_state $iterm]
      dict set tried $name [leaf_key $state] 1
      if {![dict exists $best $name] || abs($lead - $aim) <= abs([lindex [dict get $best $name] 0] - $aim)} {
        dict set best $name [list $lead $state]
      }
      set worst [expr {max($worst, abs($lead - $aim))}]
      if {round(abs($lead - $aim) * 1000) > round($band * 1000)} {
        incr outside
        if {![dict exists $held $name]} {
          lappend misses $iterm $read_clocks $lead
        }
      }
    }
    puts [format "SRAM clock leads by the clock check, %s round %d: %d of %d outside %.3f +/- %.3f ns, worst %.3f ns off" \
      $label $round $outside [expr {[llength $::srams] / 2}] $aim $band $worst]
    if {![llength $misses] || $round == $::sram_clock_rounds} {
      break
    }

    # hold before the changes
    set holds {}
    if {$hold_floor ne ""} {
      foreach {iterm read_clocks lead} $misses {
        dict set holds [sram_name $iterm] [sram_input_hold $iterm]
      }
    }
    # candidates
    read_spef $::build/11_leads_check.spef
    row_occupancy
    set sizes {}
    set tree_arrivals {}
    foreach {iterm read_clocks lead} $misses {
      set name [sram_name $iterm]
      dict set sizes $name [leaf_size_candidates $iterm $read_clocks $lead]
      set register [lindex [sram_lead $iterm $read_clocks] 1]
      dict set tree_arrivals $name [list $register {*}[tree_arrivals $iterm $register]]
    }
    # A candidate that is not foretold nearer to the aim than the present lead is left out.
    set proposals {}
    foreach {iterm read_clocks lead} $misses {
      set name [sram_name $iterm]
      set candidates [leaf_place_candidates $iterm $read_clocks $lead {*}[dict get $sizes $name] $aim]
      set proposal [nearest_untried $candidates $aim [dict get $tried $name]]
      if {$proposal ne "" && abs([lindex $proposal 1] - $aim) >= abs($lead - $aim)} {
        set proposal ""
      }
      dict set proposals $name $proposal
    }

    # changes
    global_route -start_incremental
    set changed {}
    set nets {}
    foreach {iterm read_clocks lead} $misses {
      set name [sram_name $iterm]
      set before [leaf_state $iterm]
      set proposal [dict get $proposals $name]
      if {($proposal eq "" || abs([lindex $proposal 1] - $aim) > $band) && ![dict exists $rebuilt $name]} {
        dict set rebuilt $name 1
        lappend nets {*}[leaf_net_names $iterm]
        estimate_parasitics -placement
        lassign [dict get $tree_arrivals $name] register checked_register checked
        lassign [tree_arrivals $iterm $register] estimated_register estimated
        set offset [expr {$checked_register - $estimated_register}]
        set shifts [dict map {net arrival} $checked { expr {$arrival - [dict get $estimated $net]} }]
        set root [tree_root [tree_feed $iterm]]
        if {[catch {place_sram_leaf $iterm $root [expr {$aim - $offset}] $read_clocks $shifts} rebuild]} {
          puts "SRAM clock $name: no new leaf, $rebuild"
        } else {
          lassign $rebuild feed shape masters rebuilt_lead
          set rebuilt_lead [expr {$rebuilt_lead + $offset - [dict get $shifts [$feed getName]]}]
          set nearest [expr {$proposal eq "" ? $lead : [lindex $proposal 1]}]
          if {![dict exists $tried $name [leaf_key [leaf_state $iterm]]] &&
              abs($rebuilt_lead - $aim) < abs($nearest - $aim)} {
            set proposal [list [leaf_state $iterm] $rebuilt_lead]
          }
        }
        lappend nets {*}[leaf_net_names $iterm]
      }
      if {$proposal eq ""} {
        lappend nets {*}[set_leaf_state $iterm $before]
        puts [format "SRAM clock %s: lead %.3f ns, no untried leaf comes nearer" $name $lead]
        continue
      }
      lappend nets {*}[set_leaf_state $iterm [lindex $proposal 0]]
      dict set tried $name [leaf_key [lindex $proposal 0]] 1
      dict set changed $name [list $iterm $before]
      puts [format "SRAM clock %s: lead %.3f ns, now %s for %.3f ns" $name $lead \
        [leaf_description [lindex $proposal 0]] [lindex $proposal 1]]
    }
    if {![llength $nets]} {
      global_route -end_incremental
      break
    }
    route_leaves $nets

    # hold after the changes
    if {$hold_floor ne ""} {
      extract_for_timing 11_leads
      set refused {}
      dict for {name entry} $changed {
        lassign $entry iterm before
        set hold [sram_input_hold $iterm]
        if {$hold eq ""} {
          error "no hold slack at the inputs of $name"
        }
        set verdict kept
        if {$hold < $hold_floor && $hold < [dict get $holds $name]} {
          set verdict "taken back"
          lappend refused $iterm $before
          dict set held $name 1
        }
        puts [format "SRAM clock %s: hold at its inputs %.3f ns, %.3f ns before the change, floor %.3f ns, change %s" \
          $name $hold [dict get $holds $name] $hold_floor $verdict]
      }
      if {[llength $refused]} {
        global_route -start_incremental
        set nets {}
        foreach {iterm before} $refused {
          lappend nets {*}[set_leaf_state $iterm $before]
        }
        route_leaves $nets
        extract_for_timing 11_leads
      }
    }
  }

  # BEST STATES
  set restore {}
  foreach {iterm read_clocks} $::srams {
    lassign [dict get $best [sram_name $iterm]] lead state
    if {[leaf_key [leaf_state $iterm]] ne [leaf_key $state]} {
      lappend restore $iterm $state
    }
  }
  if {[llength $restore]} {
    global_route -start_incremental
    set nets {}
    foreach {iterm state} $restore {
      lappend nets {*}[set_leaf_state $iterm $state]
      puts [format "SRAM clock %s: back to %s, measured at %.3f ns" [sram_name $iterm] [leaf_description $state] \
        [lindex [dict get $best [sram_name $iterm]] 0]]
    }
    route_leaves $nets
    set leads [check_leads ${label}_best]
  }
  return $leads
}

# Leads further off than the window stop the stage. They are compared in whole picoseconds, as the check prints them.
proc lead_misses {leads} {
  set misses {}
  dict for {name entry} $leads {
    set lead [lindex $entry 0]
    if {round(abs($lead - $::sram_clock_lead) * 1000) > round($::sram_clock_window * 1000)} {
      lappend misses [format "%s at %.3f ns" $name $lead]
    }
  }
  return $misses
}

global_route_settings
set registers [register_clock_pins]
set srams {}
foreach pin [sram_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend srams $iterm [read_data_clocks [$iterm getInst] $registers]
}
trim_sram_leads first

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
lassign [routed_slack] setup_held hold_held

# SRAM CLOCK LEADS AGAIN
# The repairs and the sizing move clock cells and wires as well, so the leads are measured again on the database
# as it will be filled, and trimmed there once more with each change held against hold at its SRAM's inputs.
set leads [trim_sram_leads last $routed_hold_margin]
set misses [lead_misses $leads]
if {[llength $misses]} {
  error "SRAM clock leads outside $sram_clock_lead +/- $sram_clock_window ns by the clock check: [join $misses {, }]"
}
extract_for_timing 11_routed
lassign [routed_slack] setup hold
report_to 11_routed_timing.rpt {
  puts [format "Routed timing after %d repairs: setup %.3f ns, hold %.3f ns" $repairs $setup_repaired $hold_repaired]
  puts [format "After sizing down: setup %.3f ns, hold %.3f ns" $setup_sized $hold_sized]
  puts [format "After the last hold repair: setup %.3f ns, hold %.3f ns" $setup_held $hold_held]
  puts [format "After the last lead trim: setup %.3f ns, hold %.3f ns" $setup $hold]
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
set leads [check_leads final $::env(FINAL_DIR)/$::env(DESIGN).def]
report_to 11_clock_tree.rpt {
  report_clock_skew
  report_clock_latency
  foreach {iterm read_clocks} $srams {
    lassign [dict get $leads [sram_name $iterm]] lead first_pin
    puts [format "SRAM clock %s: %s, lead %.3f ns by the clock check over %s, %.3f ns on the router's extraction" \
      [sram_name $iterm] [leaf_description [leaf_state $iterm]] $lead $first_pin \
      [lindex [sram_lead $iterm $read_clocks] 0]]
  }
}
set misses [lead_misses $leads]
if {[llength $misses]} {
  error "SRAM clock leads outside $sram_clock_lead +/- $sram_clock_window ns in the final DEF: [join $misses {, }]"
}
