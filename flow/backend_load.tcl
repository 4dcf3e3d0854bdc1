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

# The point of a net nearest to a place, among its driver and its loads other than macros and the cells skipped.
proc nearest_point {net x y {skipped {}}} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] || [lsearch -exact $skipped [$iterm getInst]] >= 0} {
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
# They are left in place, and returned after that lead. Each size is judged against the earliest read-data register
# again: a feed that also clocks some of those registers slows them with the leaf cell's input, which can change the
# earliest one.
proc size_leaf {iterm registers aim} {
  set cells [leaf_cells $iterm]
  set best ""
  foreach masters [leaf_sizes [lmap cell $cells { [$cell getMaster] getName }]] {
    foreach cell $cells master $masters {
      replace_cell [sta::db_to_sta_inst $cell] $master
    }
    if {[leaf_slew $iterm] > $::sram_clock_slew} {
      continue
    }
    set lead [lindex [sram_lead $iterm $registers] 0]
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
# Shifts, by feed name, move the aim for leaves from that feed.
proc place_sram_leaf {iterm root aim registers {shifts {}}} {
  remove_leaf $iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  set first [tcl::mathfunc::min {*}[lmap pin $registers { slow_arrival $pin }]]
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
    set feed_aim [expr {$aim + ([dict exists $shifts [$feed getName]] ? [dict get $shifts [$feed getName]] : 0.0)}]
    # No leaf is faster than 0.05 ns or slower than 0.5 ns at the slow corner, which bounds the feeds worth a try.
    set arrival [slow_arrival [sta::db_to_sta_pin $driver]]
    if {$arrival < $first - $feed_aim - 0.50 || $arrival > $first - $feed_aim - 0.05} {
      continue
    }
    foreach {shape masters} $forms {
      build_leaf $iterm $feed $shape $masters
      estimate_parasitics -placement
      set sized [size_leaf $iterm $registers $feed_aim]
      if {$sized ne ""} {
        lassign $sized lead sizes
        set score [expr {abs($lead - $feed_aim) + ([llength $sizes] - 1) * $::sram_clock_band}]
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

# LEAF STATES
# A leaf as it stands: its feed, and each cell's master and place.
proc leaf_state {iterm} {
  set cells {}
  foreach cell [leaf_cells $iterm] {
    lassign [$cell getLocation] x y
    lappend cells [list [[$cell getMaster] getName] $x $y]
  }
  list [[tree_feed $iterm] getName] $cells
}

# States that differ by less than a micrometre in place count as one.
proc leaf_key {state} {
  lassign $state feed cells
  join [concat $feed [lmap cell $cells {
    lassign $cell master x y
    format "%s@%d,%d" $master [expr {round($x / 1000.0)}] [expr {round($y / 1000.0)}]
  }]]
}

# The leaf is built again where its feed or its number of cells differs from the state. Returned are the names of
# the nets whose pins moved, which alone need routing again: a feed routed anew can move the arrivals below it.
proc set_leaf_state {iterm state} {
  lassign $state feed_name cells
  set nets {}
  if {[[tree_feed $iterm] getName] ne $feed_name || [llength [leaf_cells $iterm]] != [llength $cells]} {
    set nets [leaf_net_names $iterm]
    remove_leaf $iterm
    build_leaf $iterm [[ord::get_db_block] findNet $feed_name] [lrepeat [llength $cells] feed] \
      [lmap cell $cells { lindex $cell 0 }]
    lappend nets {*}[leaf_net_names $iterm]
  }
  foreach inst [leaf_cells $iterm] cell $cells {
    lassign $cell master x y
    set moved 0
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [sta::db_to_sta_inst $inst] $master
      set moved 1
    }
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set moved 1
    }
    if {$moved} {
      lappend nets [[[$inst findITerm A] getNet] getName] [[[output_of $inst] getNet] getName]
    }
  }
  lsort -unique $nets
}

# The leaf's feed and its own nets.
proc leaf_nets {iterm} {
  set nets [list [tree_feed $iterm]]
  foreach cell [leaf_cells $iterm] {
    lappend nets [[output_of $cell] getNet]
  }
  return $nets
}

proc leaf_net_names {iterm} {
  lmap net [leaf_nets $iterm] { $net getName }
}

# Worst hold slack over every scene at an SRAM's inputs other than its clock.
proc sram_input_hold {iterm} {
  set worst ""
  set clock_name [[$iterm getMTerm] getName]
  foreach pin [[$iterm getInst] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq $clock_name} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $pin] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# FREE SITES
# Rows end at the macros' halos, and the strip along an SRAM's pin edge is crowded with hold cells, so legalization
# moves a leaf cell put at a point by several micrometres, which is several picoseconds of lead. A candidate is
# therefore timed at the free site nearest to its point, where legalization leaves it. The occupancy leaves out
# the leaf cells, which are read where they stand.
proc row_occupancy {} {
  set rows {}
  set ::all_leaf_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[is_leaf_cell $inst]} {
      lappend ::all_leaf_cells $inst
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::row_occupancy $rows
}

proc free_site {cell master x y} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set reach [expr {round($::sram_clock_site_reach * 1000)}]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $::row_occupancy $row_y] ? [dict get $::row_occupancy $row_y] : {}}]
    foreach other $::all_leaf_cells {
      set other_box [$other getBBox]
      if {$other ne $cell && [$other_box yMin] == $row_y} {
        lappend spans [list [$other_box xMin] [$other_box xMax]]
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set low [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      set start [expr {min($start, [$box xMax])}]
      # whole sites inside the gap from low to start
      set first [expr {$row_x + (($low - $row_x + $site - 1) / $site) * $site}]
      set last [expr {$row_x + (($start - $width - $row_x) / $site) * $site}]
      if {$last >= $first} {
        set place [expr {min(max($row_x + round(double($x - $row_x) / $site) * $site, $first), $last)}]
        set distance [expr {abs($place - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $place $row_y]
        }
      }
      set low [expr {max($low, $end)}]
      if {$low >= [$box xMax]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site within $::sram_clock_site_reach um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lrange $best 1 2
}

# TRIM STEPS
# Sizes step the lead by a few to a few tens of picoseconds. Finer steps come from a cell's place: moved along the
# line from its feed to the pin site, a cell shifts wire between the net that drives it and its own output, about
# 1 to 2 ps for each 10 um. A candidate is given the measured lead moved by the change that the timer sees, since
# the timer's own lead can be tens of picoseconds off the measured one. The procs return {state lead} pairs and
# leave the leaf as it was.

# Sizes that fit where their cells stand are timed on the present parasitics, which keep every wire as it is. The
# others are returned apart, each cell at the free site nearest to where it stands, for timing on estimates.
proc leaf_size_candidates {iterm registers measured} {
  set present [leaf_state $iterm]
  set cells [leaf_cells $iterm]
  set offset [expr {$measured - [lindex [sram_lead $iterm $registers] 0]}]
  set in_place {}
  set moved {}
  foreach masters [leaf_sizes [lmap cell $cells { [$cell getMaster] getName }]] {
    set places [lmap cell $cells master $masters {
      lassign [$cell getLocation] x y
      free_site $cell $master $x $y
    }]
    set state [list [lindex $present 0] [lmap cell $cells master $masters place $places {
      concat $master $place
    }]]
    if {$places ne [lmap cell $cells { $cell getLocation }]} {
      lappend moved $state
      continue
    }
    foreach cell $cells master $masters {
      replace_cell [sta::db_to_sta_inst $cell] $master
    }
    if {[leaf_slew $iterm] <= $::sram_clock_slew} {
      lappend in_place [list $state [expr {$offset + [lindex [sram_lead $iterm $registers] 0]}]]
    }
  }
  set_leaf_state $iterm $present
  list $in_place $moved
}

# On estimates: the sizes that had to move, then the places of each cell along the feed at the nearest size.
proc leaf_place_candidates {iterm registers measured in_place moved aim} {
  set present [leaf_state $iterm]
  estimate_parasitics -placement
  set base [expr {$measured - [lindex [sram_lead $iterm $registers] 0]}]
  set candidates $in_place
  foreach state $moved {
    set_leaf_state $iterm $state
    estimate_parasitics -placement
    if {[leaf_slew $iterm] <= $::sram_clock_slew} {
      lappend candidates [list $state [expr {$base + [lindex [sram_lead $iterm $registers] 0]}]]
    }
  }
  set sized [nearest_untried $candidates $aim {}]
  if {$sized eq ""} {
    set_leaf_state $iterm $present
    return $candidates
  }

  lassign $sized state lead
  set_leaf_state $iterm $state
  estimate_parasitics -placement
  set base [expr {$lead - [lindex [sram_lead $iterm $registers] 0]}]
  set cells [leaf_cells $iterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_point [tree_feed $iterm] $pin_x $pin_y $cells] distance feed_x feed_y
  lassign [pin_site $iterm] site_x site_y
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set master [[$cell getMaster] getName]
    for {set step 0} {$step <= $::sram_clock_place_steps} {incr step} {
      set share [expr {double($step) / $::sram_clock_place_steps}]
      set x [expr {round($feed_x + $share * ($site_x - $feed_x))}]
      set y [expr {round($feed_y + $share * ($site_y - $feed_y))}]
      $cell setLocation {*}[free_site $cell $master $x $y]
      estimate_parasitics -placement
      if {[leaf_slew $iterm] <= $::sram_clock_slew} {
        lappend candidates [list [leaf_state $iterm] [expr {$base + [lindex [sram_lead $iterm $registers] 0]}]]
      }
    }
    $cell setLocation $cell_x $cell_y
  }
  set_leaf_state $iterm $present
  return $candidates
}

proc nearest_untried {candidates aim tried} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate state lead
    if {[dict exists $tried [leaf_key $state]]} {
      continue
    }
    if {$best eq "" || abs($lead - $aim) < abs([lindex $best 1] - $aim)} {
      set best $candidate
    }
  }
  return $best
}
