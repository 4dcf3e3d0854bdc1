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

# Loads as {iterm x y}, split along the longer side into halves that each fill whole clusters. With a span in
# database units, a cluster that still reaches farther than that is halved as well.
proc clusters {loads limit {span 0}} {
  if {[llength $loads] <= $limit && ($span == 0 || [llength $loads] == 1)} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($width, $height) <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  if {[llength $loads] <= $limit} {
    set first [expr {([llength $loads] + 1) / 2}]
  } else {
    set count [expr {([llength $loads] + $limit - 1) / $limit}]
    set first [expr {(($count + 1) / 2) * $limit}]
  }
  concat [clusters [lrange $loads 0 $first-1] $limit $span] [clusters [lrange $loads $first end] $limit $span]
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
    set span 0
    if {[info exists ::fanout_cluster_span]} {
      set span [expr {round($::fanout_cluster_span * (2 ** $depth) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    foreach cluster [clusters $level $::fanout_limit $span] {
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

# The core reset is the output of the test-mode mux behind the core's reset synchronizer, whose second stage is
# found by its place in the hierarchy, under any prefix of a wrapping top.
set reset_stages {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_reset_core\.second_stage} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend reset_stages $inst
  }
}
if {[llength $reset_stages] != 1} {
  error "expected one second stage of the core reset synchronizer, found [llength $reset_stages]"
}
set reset_net [[[lindex $reset_stages 0] findITerm Q] getNet]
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
# Each SRAM clock pin gets a leaf of its own on its own clock's tree, aimed ahead of the earliest register that its
# read data enters: the read sets the period, and the lead is taken from that register's clock alone. The aim is
# met here on estimates and trimmed on extracted wires after routing. Legalization moves the leaf cells by up to a
# few tens of micrometres, so the leaves are sized again once they stand on their sites.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [register_clock_pins]
set srams {}
foreach entry $detached_clock_pins {
  lassign $entry iterm net_name
  set read_clocks [read_data_clocks [$iterm getInst] $registers]
  place_sram_leaf $iterm [$block findNet $net_name] $sram_clock_lead $read_clocks
  lappend srams $iterm $read_clocks
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach {iterm read_clocks} $srams {
  size_leaf $iterm $read_clocks $sram_clock_lead
}
detailed_placement
estimate_parasitics -placement
foreach {iterm read_clocks} $srams {
  set cells [leaf_cells $iterm]
  puts [format "SRAM clock %s: %s from %s, lead %.3f ns over %d read-data registers" [[$iterm getInst] getName] \
    [join [lmap cell $cells { [$cell getMaster] getName }] " and "] [[tree_feed $iterm] getName] \
    [lindex [sram_lead $iterm $read_clocks] 0] [llength $read_clocks]]
}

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
