source $::env(FLOW_DIR)/common.tcl

load_design 6_scan_chains
set block [ord::get_db_block]

# TIE CELLS
# Synthesis hangs every tied pin on one tie cell through a tree of buffers, and repair buffers that net again,
# which left the reset pins of the flops without a reset behind chains of buffers and inverters. Those buffers
# and inverters are taken out here. The tied pins of cells are gathered into groups of at most eight neighbours,
# and each group gets a tie cell of its own at its centre, on a net that no later repair may buffer. The tied pins
# of an SRAM are grouped along its pin edge, and their tie cell stands just outside the halo under the middle of
# its group, so that each pin gets a short Metal2 drop from a Metal3 run along the edge.
proc repeater_kind {master} {
  if {![dict exists $::repeater_kinds $master]} {
    set cell [get_lib_cells */$master]
    set kind ""
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::repeater_kinds $master $kind
  }
  dict get $::repeater_kinds $master
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Input pins behind a tie net, through buffers and inverters, each with the value that it takes. The buffers and
# inverters go, with their nets.
proc strip_tie_net {net value} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [[$inst getMaster] getName]]
    if {$kind eq ""} {
      lappend pins [list $iterm $value]
      continue
    }
    set inner [[output_pin $inst] getNet]
    if {$inner ne "NULL"} {
      if {[llength [$inner getBTerms]]} {
        error "[$inst getName] behind a tie cell drives a port"
      }
      lappend pins {*}[strip_tie_net $inner [expr {$kind eq "inverter" ? !$value : $value}]]
    }
    odb::dbInst_destroy $inst
    if {$inner ne "NULL"} {
      odb::dbNet_destroy $inner
    }
    incr ::tie_repeaters
  }
  return $pins
}

# Pins as {iterm x y}, in groups of at most limit pins, each within reach of its group's first pin. The most
# isolated pins start their groups first, so that the last pins are not left to groups far away. Pins are found
# in a grid of squares as wide as the reach. Two pins on either side of an SRAM never share a tie net: its wire
# would cross the macro on the top layers, where the supply straps leave a track or two to a gcell.
proc across_macro {x0 y0 x1 y1 macros} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $macros {
    lassign $box macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right && $right > $macro_left && $bottom < $macro_top && $top > $macro_bottom} {
      return 1
    }
  }
  return 0
}

proc tie_groups {pins limit reach} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set squares {}
  foreach pin $pins {
    lassign $pin iterm x y
    dict lappend squares [list [expr {$x / $reach}] [expr {$y / $reach}]] $pin
  }
  set near {}
  foreach pin $pins {
    lassign $pin iterm x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set found {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set square [list [expr {$column + $i}] [expr {$row + $j}]]
        if {![dict exists $squares $square]} {
          continue
        }
        foreach other [dict get $squares $square] {
          lassign $other other_iterm other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$other_iterm ne $iterm && $distance <= $reach && ![across_macro $x $y $other_x $other_y $macros]} {
            lappend found [list $distance $other]
          }
        }
      }
    }
    set found [lsort -integer -index 0 $found]
    set isolation [expr {[llength $found] >= $limit - 1 ? [lindex $found $limit-2 0] : $reach + 1}]
    lappend near [list $isolation $pin $found]
  }
  set groups {}
  set taken {}
  foreach entry [lsort -integer -decreasing -index 0 $near] {
    lassign $entry isolation pin found
    if {[dict exists $taken [lindex $pin 0]]} {
      continue
    }
    set group [list $pin]
    dict set taken [lindex $pin 0] 1
    foreach candidate $found {
      set other [lindex $candidate 1]
      if {[llength $group] < $limit && ![dict exists $taken [lindex $other 0]]} {
        lappend group $other
        dict set taken [lindex $other 0] 1
      }
    }
    lappend groups $group
  }
  return $groups
}

# SRAM pins as {iterm x}, all of one value on one edge of one macro, in runs of at most limit pins that span at
# most span along the edge. Cutting runs in order from one end gives the fewest of them.
proc sram_tie_groups {pins limit span} {
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin iterm x
    if {[llength $group] == $limit || ([llength $group] && $x - $first > $span)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set first $x
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# A tie cell stands at the centre of its pins, or at the place given.
proc add_tie {master name pins {place {}}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [output_pin $inst] connect $net
  set x 0
  set y 0
  foreach iterm $pins {
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins] - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y / [llength $pins]}]
  if {[llength $place]} {
    lassign $place x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Straight out from the middle of an SRAM group's pins, beyond the halo of their macro's edge.
proc sram_tie_place {master pins edge} {
  set box [[[lindex $pins 0] getInst] getBBox]
  set cell [[ord::get_db] findMaster $master]
  set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set xs [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$cell getWidth] / 2}]
  if {$edge eq "bottom"} {
    return [list $x [expr {[$box yMin] - $halo - [$cell getHeight]}]]
  }
  list $x [expr {[$box yMax] + $halo}]
}

set ::repeater_kinds {}
set ::tie_repeaters 0
set tie_masters [dict create 1 $tie_high 0 $tie_low]
set cell_pins {1 {} 0 {}}
set sram_pins {}
array set sram_count {1 0 0 0}
set old_ties 0
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tie_high || $master eq $tie_low} {
    lappend ties $inst
  }
}
foreach inst $ties {
  set master [[$inst getMaster] getName]
  set net [[output_pin $inst] getNet]
  if {$net ne "NULL"} {
    foreach pin [strip_tie_net $net [expr {$master eq $tie_high}]] {
      lassign $pin iterm value
      $iterm disconnect
      lassign [$iterm getAvgXY] found x y
      set macro [$iterm getInst]
      if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        set edge [expr {$y - [$box yMin] < [$box yMax] - $y ? "bottom" : "top"}]
        dict lappend sram_pins [list $value [$macro getName] $edge] [list $iterm $x]
        incr sram_count($value)
      } else {
        dict lappend cell_pins $value [list $iterm $x $y]
      }
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr old_ties
}

set tie_nets {}
foreach value {1 0} {
  set name [expr {$value ? "tie_high" : "tie_low"}]
  set index 0
  set reach [expr {round($tie_reach * [$block getDbUnitsPerMicron])}]
  foreach group [tie_groups [dict get $cell_pins $value] $tie_fanout $reach] {
    lappend tie_nets [add_tie [dict get $tie_masters $value] ${name}_$index [lmap pin $group { lindex $pin 0 }]]
    incr index
  }
}
set cell_ties [llength $tie_nets]

set sram_span [expr {round($sram_tie_span * [$block getDbUnitsPerMicron])}]
set index 0
dict for {key pins} $sram_pins {
  lassign $key value macro edge
  set master [dict get $tie_masters $value]
  set name [expr {$value ? "tie_high_sram" : "tie_low_sram"}]
  foreach group [sram_tie_groups $pins $tie_fanout $sram_span] {
    lappend tie_nets [add_tie $master ${name}_$index $group [sram_tie_place $master $group $edge]]
    incr index
  }
}

foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect
set tie_report [format "Tie cells: %d taken out with %d buffers and inverters; %d high and %d low pins of cells under %d\
  tie cells; %d high and %d low SRAM pins under %d tie cells" $old_ties $::tie_repeaters \
  [llength [dict get $cell_pins 1]] [llength [dict get $cell_pins 0]] $cell_ties $sram_count(1) $sram_count(0) \
  [expr {[llength $tie_nets] - $cell_ties}]]
puts $tie_report

# NETS OVER THEIR LIMITS
estimate_parasitics -placement
repair_design

# SRAM INPUTS
# Repair takes the SRAM inputs only to their own slew limit. A write-data bit
# driven straight from an and-or-invert gate in the channel then has nothing left
# for the routed wire, and that gate has no larger size. Note that the SRAM
# library measures slew between other thresholds, so a 0.45 ns edge of a cell
# reads 0.60 ns at the SRAM pin. Every SRAM signal input above the aim gets a
# buffer of its own in front of the pin.
estimate_parasitics -placement
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {![get_property $pin is_clock] && $slew ne "" && $slew > $sram_input_slew} {
      lappend sram_inputs $pin
    }
  }
}
foreach pin $sram_inputs {
  insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name sram_input -net_name sram_input
}
puts "[llength $sram_inputs] SRAM inputs over $sram_input_slew ns buffered"

estimate_parasitics -placement
report_to 7_repair.rpt {
  puts $tie_report
  puts "[llength $sram_inputs] SRAM inputs over $sram_input_slew ns buffered"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

save_design 7_repair
