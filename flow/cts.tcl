source $::env(FLOW_DIR)/backend_load.tcl
load_corners 8_detail_place
load_modes 0
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches gets a buffer of its own between it and the logic. The clock ports get theirs from
# the tree, and scan_en, which the functional constraints hold constant, from the root of its own tree below.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach inst [lrange [$block getInsts] $cells_before end] {
  lappend port_buffers [$inst getName]
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers: [llength $port_buffers]"

# FANOUT TREES
# Placement repair left scan_en and the core reset as chains of up to 29 buffers and inverters. Each net is
# stripped of them and rebuilt as a tree: the loads are split by place into clusters of at most eight, each
# cluster gets a buffer at its centre, and so on up to a root buffer beside the driver. Loads that the chain
# inverted get a tree of their own behind an inverter.
proc strip_repeaters {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend loads {*}[strip_repeaters [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend loads {*}[strip_repeaters [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y $inverted]
      continue
    }
    set inner [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
    foreach pin [$inner getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
    incr ::stripped
  }
  return $loads
}

# Loads as {iterm x y}, split along the longer side into halves that each fill whole clusters.
proc clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set count [expr {([llength $loads] + $limit - 1) / $limit}]
  set first [expr {(($count + 1) / 2) * $limit}]
  concat [clusters [lrange $loads 0 $first-1] $limit] [clusters [lrange $loads $first end] $limit]
}

proc add_cell {master name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    } elseif {[$pin isInputSignal]} {
      set input $pin
    }
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  list $input $x $y
}

proc build_tree {net name x y loads} {
  set level $loads
  set depth 0
  while {[llength $level] > $::fanout_limit} {
    set master [expr {$depth == 0 ? $::fanout_leaf_buffer : $::fanout_trunk_buffer}]
    set index 0
    set next {}
    foreach cluster [clusters $level $::fanout_limit] {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]] / [llength $cluster]}]
      lappend next [add_cell $master ${name}_${depth}_$index $cx $cy $cluster]
      incr index
    }
    set level $next
    incr depth
  }
  [lindex [add_cell $::fanout_root_buffer ${name}_root $x $y $level] 0] connect $net
  return [expr {$depth + 1}]
}

proc fanout_tree {net name x y} {
  set ::stripped 0
  set loads [strip_repeaters $net 0]
  set plain {}
  set inverted {}
  foreach load $loads {
    if {[lindex $load 3]} {
      lappend inverted $load
    } else {
      lappend plain $load
    }
  }
  set levels [build_tree $net $name $x $y $plain]
  if {[llength $inverted]} {
    set inverter [add_cell $::fanout_inverter ${name}_inverter $x $y {}]
    [lindex $inverter 0] connect $net
    build_tree [[[[lindex $inverter 0] getInst] findITerm Y] getNet] ${name}_inverted $x $y $inverted
  }
  set cells [get_cells ${name}_*]
  set_dont_touch $cells
  puts [format "Fanout tree %s: %d repeaters stripped, %d loads (%d inverted) under %d cells in %d levels" \
    $name $::stripped [llength $loads] [llength $inverted] [llength $cells] $levels]
}

set scan_enable [$block findBTerm scan_en]
set box [[lindex [$scan_enable getBPins] 0] getBBox]
fanout_tree [$scan_enable getNet] scan_enable_tree [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]

# The core reset is the output of the test-mode mux behind the core's reset synchronizer.
set reset_net [[[$block findInst {u_reset_core.second_stage$_DFF_P_}] findITerm Q] getNet]
set reset_mux ""
foreach iterm [$reset_net getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set reset_mux [$iterm getInst]
  }
}
if {$reset_mux eq ""} {
  error "no test-mode mux behind the core reset synchronizer"
}
lassign [[$reset_mux findITerm X] getAvgXY] found x y
fanout_tree [[$reset_mux findITerm X] getNet] core_reset_tree $x $y
global_connect
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which reaches them well ahead of their banks' flops
# and costs hold cells on every address and data pin. Their clock pins leave the net here and join the register
# tree once it stands.
set detached_clock_pins {}
foreach pin [sram_clock_pins] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend detached_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $detached_clock_pins]"

# CLOCK TREE
# Leaf clusters hold at most 8 sinks. Clock nets keep to Metal4 and above, where the SRAMs leave only
# TopMetal1 to cross them upwards. Long stretches between stages keep the tree shallow: the farthest banks lie
# 2,800 um from the clock pin.
global_route_settings
set_wire_rc -clock -layer Metal5
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  {*}$::env(CTS_TOOL_ARGS)

# A clock of a handful of registers can be left without a buffer, which sign-off takes for no tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [sta::sta_to_db_net [get_nets -of_objects $source]]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set name [get_name $clock]
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
        -buffer_name ${name}_root_buffer -net_name ${name}_root
      puts "Root buffer added on $name"
    }
  }
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own, fed from a net of its own clock's tree near the pin, so that
# it stays on the register tree. The feed is the one whose arrival comes nearest to the mean arrival of the flops
# around the SRAM, less the lead that the SRAM may take (its read path is the tighter one). Where even the latest
# feed comes too early, as on a clock that is not gated while its bank's flops are, buffers are added in series.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of the tree below a net, through buffers only, so that no SRAM changes its logical clock.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend flop_clocks $iterm
  }
}

foreach entry $detached_clock_pins {
  lassign $entry iterm net_name
  set sram [[$iterm getInst] getName]
  set stem [string map {\\ "" [ _ ] _ . _} $sram]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set arrivals {}
  foreach flop $flop_clocks {
    lassign [$flop getAvgXY] found x y
    if {hypot($x - $pin_x, $y - $pin_y) <= $sram_clock_radius * 1000} {
      lappend arrivals [arrival $flop]
    }
  }
  if {![llength $arrivals]} {
    error "no flop within $sram_clock_radius um of $sram's clock pin"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]

  # A feed's arrival at the SRAM is foretold as its own, one buffer (0.12 ns) and 0.05 ns per 100 um of wire.
  set best ""
  set best_score inf
  foreach net [tree_nets [$block findNet $net_name]] {
    set loads [loads_of $net]
    if {[llength $loads] >= $clock_cluster_size || ![llength $loads]} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set score [expr {abs([arrival [lindex $loads 0]] + 0.12 + $distance * 0.0005 - $target)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no net of $net_name's tree can take $sram's clock"
  }

  set feed $best
  for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master ${stem}_clock_$stage]
    set leaf_net [odb::dbNet_create $block ${stem}_clock_net_$stage]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $leaf_net
    estimate_parasitics -placement
    set reached [arrival $iterm]
    if {$reached >= $target - 0.15} {
      break
    }
    set feed $leaf_net
  }
  puts [format "SRAM clock %s at %.2f ns after %d buffers, flops around it at %.2f ns" \
    $sram $reached [expr {$stage + 1}] [expr {$target + $sram_clock_lead}]]
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again with the tree in place.
# Slews are kept a fifth under their limits: a readout tap that drives 1.5 mm of spine from an and-or gate came
# within 4% of its limit once routed.
load_modes 1
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold

# PLACEMENT AND OUTPUTS
detailed_placement
check_placement
report_to 9_clock_tree.rpt {
  report_clock_skew
  report_clock_latency
}
report_stage 9_cts
save_design 9_cts
