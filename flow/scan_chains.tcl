source $::env(FLOW_DIR)/common.tcl

load_design 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Position of a point along a Hilbert curve over a square of 2^order cells, so that
# flops close on the curve are close on the die.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc flop_center {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set chained {}
foreach {clock count} $scan_chains {
  foreach cell [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {[[$flop getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $chained [$flop getName]]} {
      error "[$flop getName] is clocked by more than one scan clock"
    }
    dict set chained [$flop getName] $clock
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops have no scan clock, such as [lindex $unclocked 0]"
}

# ORDER
# A synchronizer's two stages stay together, first stage first, so that no chain
# ends on a first stage and a first stage feeds only its own second stage.
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set order 10
set grid_step [expr {double($side) / (1 << $order)}]
set units {}
foreach {name clock} $chained {
  if {[string match *second_stage* $name]} {
    continue
  }
  set flops [list [$block findInst $name]]
  if {[string match *first_stage* $name]} {
    set partner [string map {first_stage second_stage} $name]
    if {![dict exists $chained $partner] || [dict get $chained $partner] ne $clock} {
      error "$name has no second stage on $clock"
    }
    lappend flops [$block findInst $partner]
  }
  lassign [flop_center [lindex $flops 0]] x y
  set index [hilbert_index $order [expr {int(($x - [$die xMin]) / $grid_step)}] [expr {int(($y - [$die yMin]) / $grid_step)}]]
  dict lappend units $clock [list $index $flops]
}
foreach {name clock} $chained {
  if {[string match *second_stage* $name] && ![dict exists $chained [string map {second_stage first_stage} $name]]} {
    error "$name has no first stage"
  }
}

# CHAINS
# Each clock's flops are cut into chains of equal length along the curve.
set chains {}
foreach {clock count} $scan_chains {
  set sorted [lsort -integer -index 0 [dict get $units $clock]]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 1]]
  }
  set filled 0
  set part 1
  set chain {}
  foreach unit $sorted {
    set flops [lindex $unit 1]
    if {$part < $count && $filled + [llength $flops] / 2.0 > $part * double($total) / $count} {
      lappend chains $clock $chain
      set chain {}
      incr part
    }
    lappend chain {*}$flops
    incr filled [llength $flops]
  }
  lappend chains $clock $chain
}

# STITCHING
proc output_net {flop name} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

set index 0
set report {}
foreach {clock chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set previous [port_net $scan_in]
  set length 0
  set last_point {}
  set step 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop "scan_chain_${index}_$step"]
    set point [flop_center $flop]
    if {$last_point ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    incr step
  }

  # The scan output leaves the tie cell that held it low and takes the last flop.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $previous

  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain $index ends on a synchronizer's first stage"
  }
  lappend report [list $index $clock [llength $chain] [expr {$length / $dbu}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# SCAN PINS
# The scan ports stay where the floorplan put them, at release 1.1's places on the north edge, so that the
# abstract does not change; a chain may therefore start or end some way from its port.

# CHECKS
foreach {clock count} $scan_chains {
  set lengths {}
  foreach line $report {
    if {[lindex $line 1] eq $clock} {
      lappend lengths [lindex $line 2]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    error "chains on $clock differ by $spread flops"
  }
}

report_to 6_scan_chains.rpt {
  puts [format "%-5s %-8s %7s %10s  %s" chain clock flops wire_um "first flop / last flop"]
  foreach line $report {
    lassign $line chain clock flops wire first last
    puts [format "%-5d %-8s %7d %10.0f  %s" $chain $clock $flops $wire $first]
    puts [format "%33s  %s" "" $last]
  }
}

set order_file [open $build/6_scan_chains.txt w]
set chain 0
foreach {clock flops} $chains {
  puts $order_file "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $order_file "  [$flop getName]"
  }
  incr chain
}
close $order_file

save_design 6_scan_chains
