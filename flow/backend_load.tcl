source $::env(FLOW_DIR)/common.tcl

# TIMING VIEWS
# The back end repairs at the slow and the fast corner together, each with the SRAMs' views of that corner.
proc load_corners {stage} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::build/$stage.odb
  set_dont_use $::layout_dont_use
}

# Both modes are timed once the tree stands, so that hold along the scan chains is repaired with the rest. The
# functional mode keeps the scenes slow and fast; scan shift gets shift_slow and shift_fast. Port budgets follow
# the tree through ::clock_tree_built.
proc load_modes {tree_built} {
  set ::clock_tree_built $tree_built
  set ::timing_modes func
  set_mode func
  read_constraints $::env(SDC_FUNC)
  if {!$tree_built} {
    return
  }
  lappend ::timing_modes shift
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIBS)
  }
  read_constraints $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set_mode func
}

# The timer sees routed wires only through the SPEF file of the extraction. A session that reads a routed
# database and skips this times every net without its wire, which makes hold look worse than it is.
proc extract_for_timing {stage} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/$stage.spef
  read_spef $::build/$stage.spef
}

# Clock pins of the SRAMs, found by their place in the network rather than by name.
proc sram_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hold into the SRAMs is repaired with more margin than into flops: the clocks' hold uncertainty of 0.05 ns is
# raised on the SRAMs' clock pins by the extra margin, in every mode, and unset again after the repair.
proc sram_hold_margin {extra} {
  foreach mode $::timing_modes {
    set_mode $mode
    if {$extra > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $extra}] [sram_clock_pins]
    } else {
      unset_clock_uncertainty -hold [sram_clock_pins]
    }
  }
  set_mode func
}

proc repair_hold {} {
  sram_hold_margin $::sram_hold_extra
  repair_timing -hold -hold_margin $::hold_margin -repair_tns 100
  sram_hold_margin 0
}

# Hold cells in front of SRAM inputs: each input is followed back through the single-input cells that the hold
# repairs named hold*.
proc sram_hold_cells {} {
  set cells {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      while {[set driver [$net getFirstOutput]] ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        set cell [$driver getInst]
        dict set cells [$cell getName] 1
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal]} {
            set net [$pin getNet]
            break
          }
        }
      }
    }
  }
  list [dict size $cells] $total
}

proc report_stage {stage} {
  report_to ${stage}_timing.rpt {
    foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
      puts "SCENE $scene"
      report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
      report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
    }
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    lassign [sram_hold_cells] on_srams total
    puts "Hold cells on SRAM inputs: $on_srams of $total"
  }
}

# GLOBAL ROUTING
proc global_route_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The SRAMs' pins are Metal2 shapes on one long edge, and each wire drops into its pin on a vertical Metal2
  # track. Under the supply straps' via stacks the flat Metal2 reserve left three vertical tracks to a gcell
  # along that edge, and one gcell edge there overflowed by one track, so the strip along each pin edge keeps
  # a smaller reserve.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend ys [$box yMin] [$box yMax]
      lappend xs [$box xMin] [$box xMax]
    }
    set strip [expr {round($::sram_pin_strip * $dbu)}]
    set area [list [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] \
                   [expr {double([tcl::mathfunc::min {*}$ys] - $strip) / $dbu}] \
                   [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] \
                   [expr {double([tcl::mathfunc::max {*}$ys] + $strip) / $dbu}]]
    foreach {layer adjustment} $::sram_pin_adjustment {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
    }
  }
}

# DETAILED ROUTING
# Long nets rerouted by the detailed router can break the antenna ratio again; each round costs a router pass.
proc route_details {} {
  set top_layer [lindex [split $::signal_layers -] 1]
  set options [list -output_drc $::reports/detailed_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer -droute_end_iter $::detail_route_iterations -verbose 1]
  detailed_route {*}$options
  for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route {*}$options
  }
}

# SRAM CLOCK LEAVES
# Each SRAM clock pin hangs on a leaf of its own, fed from a net of its own clock's tree: one buffer, two buffers or
# two inverters. A cell stands beside the feed, so that the feed only gets a stub, or at the pin outside the
# macro's halo, so that the pin gets a sharp edge. The shapes and sizes give leads a few picoseconds apart, where
# the stages of the tree are a hundred apart. Leaf cells are named after their SRAM, with _clock_ and their place
# in the leaf.

# Arrival at the slow corner, midway between early and late so that the derates cancel. The timer gives the
# arrival of one scene only in print.
proc slow_arrival {pin} {
  utl::redirectStringBegin
  report_arrival -scene slow -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text found early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  return $pins
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Clock pins of the registers that an SRAM's outputs drive, directly or through buffers.
proc read_data_clocks {macro registers} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[dict exists $registers $inst]} {
        dict set found $inst [dict get $registers $inst]
        continue
      }
      set inputs [llength [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]]
      set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue; $pin getNet }]
      if {![[$inst getMaster] isBlock] && $inputs == 1 && [llength $outputs] == 1} {
        lappend nets {*}$outputs
      }
    }
  }
  if {![dict size $found]} {
    error "[$macro getName] drives no register"
  }
  dict values $found
}

# Lead of an SRAM clock pin over the earliest of its read-data registers, and that register's clock pin.
proc sram_lead {iterm registers} {
  set first ""
  foreach pin $registers {
    set arrival [slow_arrival $pin]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
      set first_pin $pin
    }
  }
  list [expr {$first - [slow_arrival [sta::db_to_sta_pin $iterm]]}] $first_pin
}

proc is_leaf_cell {inst} {
  regexp {_clock_\d+$} [$inst getName]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of the tree below a net, through the tree's buffers only, so that no SRAM changes its logical clock.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match sg13g2_buf_* [$master getName]] && ![is_leaf_cell $inst]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# The cells of an SRAM clock pin's leaf, from the feed to the pin.
proc leaf_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [is_leaf_cell [$driver getInst]]} {
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

proc tree_feed {iterm} {
  set cells [leaf_cells $iterm]
  if {![llength $cells]} {
    return [$iterm getNet]
  }
  [[lindex $cells 0] findITerm A] getNet
}

# The top of a tree, up through buffers.
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" &&
         [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc remove_leaf {iterm} {
  set cells [leaf_cells $iterm]
  set feed [tree_feed $iterm]
  if {$feed ne "NULL"} {
    $iterm disconnect
  }
  foreach inst $cells {
    set output [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $feed
}

# The point of a net nearest to a place, among its driver and its loads other than macros.
proc nearest_point {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# The place outside the macro's halo straight out from its clock pin.
proc pin_site {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set halo [expr {round(($::macro_halo + 1.0) * 1000)}]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]]]
  set best ""
  foreach {distance site} $sides {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site]
    }
  }
  lindex $best 1
}

# A leaf's cells stand beside the feed or at the pin, as its shape says.
proc build_leaf {iterm feed shape masters} {
  set block [ord::get_db_block]
  set stem [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
  lassign [pin_site $iterm] pin_x pin_y
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_point $feed $x $y] distance feed_x feed_y
  set net $feed
  set index 0
  foreach place $shape master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stem}_clock_$index]
    set leaf_net [odb::dbNet_create $block ${stem}_clock_net_$index]
    $leaf_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [output_of $inst] connect $leaf_net
    if {$place eq "pin"} {
      $inst setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    } else {
      $inst setLocation [expr {round($feed_x)}] [expr {round($feed_y)}]
    }
    $inst setPlacementStatus PLACED
    set net $leaf_net
    incr index
  }
  $iterm connect $net
}

proc leaf_text {shape masters} {
  join [lmap place $shape master $masters { string cat $master [expr {$place eq "pin" ? " at the pin" : " beside the feed"}] }] ", "
}

# Worst slew over the feed's loads, the leaf and the SRAM clock pin.
proc leaf_slew {iterm} {
  set pins [loads_of [tree_feed $iterm]]
  foreach inst [leaf_cells $iterm] {
    lappend pins {*}[loads_of [[output_of $inst] getNet]]
  }
  tcl::mathfunc::max {*}[lmap pin $pins { get_property [sta::db_to_sta_pin $pin] slew_max }]
}

# Every size of a leaf's cells, each from its own family.
proc leaf_sizes {masters} {
  set choices {{}}
  foreach master $masters {
    set family [expr {[lsearch $::sram_clock_buffers $master] >= 0 ? $::sram_clock_buffers : $::sram_clock_inverters}]
    set choices [concat {*}[lmap choice $choices { lmap size $family { concat $choice $size } }]]
  }
  return $choices
}

# The sizes of a built leaf whose lead, on the present parasitics, comes nearest to the aim within the slew limit.
# They are left in place, and returned after that lead.
proc size_leaf {iterm first_pin aim} {
  set sram_pin [sta::db_to_sta_pin $iterm]
  set cells [leaf_cells $iterm]
  set best ""
  foreach masters [leaf_sizes [lmap cell $cells { [$cell getMaster] getName }]] {
    foreach cell $cells master $masters {
      replace_cell [sta::db_to_sta_inst $cell] $master
    }
    if {[leaf_slew $iterm] > $::sram_clock_slew} {
      continue
    }
    set lead [expr {[slow_arrival $first_pin] - [slow_arrival $sram_pin]}]
    if {$best eq "" || abs($lead - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $lead $masters]
    }
  }
  if {$best eq ""} {
    return ""
  }
  foreach cell $cells master [lindex $best 1] {
    replace_cell [sta::db_to_sta_inst $cell] $master
  }
  return $best
}

# Every leaf from every feed of the tree within reach is timed on the present parasitics, and the one whose lead
# comes nearest to the aim is built. A leaf of two cells must gain more than the band over one of a single cell.
proc place_sram_leaf {iterm root aim registers} {
  remove_leaf $iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  # No leaf is faster than 0.05 ns or slower than 0.5 ns at the slow corner, which bounds the feeds worth a try.
  set first [tcl::mathfunc::min {*}[lmap pin $registers { slow_arrival $pin }]]
  set latest [expr {$first - $aim - 0.05}]
  set earliest [expr {$first - $aim - 0.50}]
  set forms [list \
    pin [lindex $::sram_clock_buffers 0] \
    feed [lindex $::sram_clock_buffers 0] \
    {feed pin} [lrepeat 2 [lindex $::sram_clock_buffers 0]] \
    {feed pin} [lrepeat 2 [lindex $::sram_clock_inverters 0]] \
    {feed feed} [lrepeat 2 [lindex $::sram_clock_inverters 0]]]

  set best ""
  foreach feed [tree_nets $root] {
    set loads [llength [loads_of $feed]]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || !$loads || $loads >= $::clock_cluster_size ||
        [lindex [nearest_point $feed $pin_x $pin_y] 0] > $::sram_clock_reach * 1000} {
      continue
    }
    set arrival [slow_arrival [sta::db_to_sta_pin $driver]]
    if {$arrival < $earliest || $arrival > $latest} {
      continue
    }
    foreach {shape masters} $forms {
      build_leaf $iterm $feed $shape $masters
      estimate_parasitics -placement
      set sized [size_leaf $iterm [lindex [sram_lead $iterm $registers] 1] $aim]
      if {$sized ne ""} {
        lassign $sized lead sizes
        set score [expr {abs($lead - $aim) + ([llength $sizes] - 1) * $::sram_clock_band}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $feed $shape $sizes]
        }
      }
      remove_leaf $iterm
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName]'s tree within $::sram_clock_reach um can feed [[$iterm getInst] getName]"
  }
  lassign $best score feed shape masters
  build_leaf $iterm $feed $shape $masters
  estimate_parasitics -placement
  list $feed $shape $masters [lindex [sram_lead $iterm $registers] 0]
}
