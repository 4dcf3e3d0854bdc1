source $::env(FLOW_DIR)/common.tcl

# TARGETS
set required_utilization 0.53
set utilization_tolerance 0.01
set required_aspect 1.6
set aspect_tolerance 0.02
set least_halo 20.0
set required_channel 250.0           ;# between the facing SRAMs of a pair
set required_gap 30.0                ;# between pairs back to back
set least_lone_band 125.0            ;# rows above the lone bank for its logic
set plan_tolerance 0.1
set least_core_margin 20.0
set top_signal_layer TopMetal1
set chip_layer TopMetal2
set required_chains {clk 7 reg_clk 1}
set supply_taps 6

set stage $::env(STAGE)
load_design $stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}

set misses 0
set lines {}
proc judge {ok text} {
  if {$ok} {
    lappend ::lines "ok    $text"
  } else {
    lappend ::lines "FAIL  $text"
    incr ::misses
  }
}

# SETTINGS
judge [expr {$target_utilization == $required_utilization}] "starting utilization setting $target_utilization"
judge [expr {$aspect_ratio == $required_aspect}] "aspect ratio setting $aspect_ratio"
judge [expr {$macro_halo >= $least_halo}] "macro halo setting $macro_halo um"
judge [expr {abs($pair_channel - $required_channel) <= $plan_tolerance * $required_channel}] \
  "pair channel setting $pair_channel um"
judge [expr {abs($pair_gap - $required_gap) <= $plan_tolerance * $required_gap}] "pair gap setting $pair_gap um"
judge [expr {$lone_bank_band >= $least_lone_band}] "lone bank band setting $lone_bank_band um"
lassign [split $signal_layers -] lowest highest
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
judge [expr {[$tech findLayer $highest] ne "NULL" && [[$tech findLayer $highest] getRoutingLevel] <= $top_level}] \
  "signal layers $signal_layers end at $top_signal_layer or below"
judge [expr {$scan_chains eq $required_chains}] "scan chains setting {$scan_chains}"

# OUTLINE
# The starting utilization counts the cells of the synthesized netlist, before
# scan flops, ties and buffers were added.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized 0.0
while {[gets $netlist line] >= 0} {
  if {[regexp {^  (\w+) } $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set utilization [expr {$synthesized / ($core_width * $core_height)}]
judge [expr {abs($utilization - $required_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.2f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $required_aspect) <= $aspect_tolerance}] [format "core aspect %.3f" $aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set ring [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
judge [expr {[tcl::mathfunc::min {*}$margins] >= max($least_core_margin, $ring)}] "core margins {$margins} um hold the ring"

# MACROS
if {[catch {check_macros} message]} {
  judge 0 $message
} else {
  judge 1 "macros fixed, on the grid, inside the core, without overlap"
}

proc pins_face {inst} {
  set box [$inst getBBox]
  set iterm [$inst findITerm A_CLK]
  set pin [$iterm getBBox]
  expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin]) ? "up" : "down"}
}

set banks {}
set masks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_sram {lappend banks $inst} \
    $mask_sram {lappend masks $inst}
}
judge [expr {[llength $masks] == 1}] "[llength $masks] mask SRAM"

# Banks numbered beyond the pairs stand alone; a name without a number counts
# as a bank of the pairs.
set pairs [expr {[llength $banks] / (2 * $bank_columns)}]
set paired [expr {2 * $pairs * $bank_columns}]
set stacked {}
set lone {}
foreach bank $banks {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> number] && $number >= $paired} {
    lappend lone $bank
  } else {
    lappend stacked $bank
  }
}
judge [expr {$pairs > 0 && [llength $stacked] == $paired && [llength $lone] <= 1}] \
  "[llength $stacked] bank SRAMs in $bank_columns columns of facing pairs, [llength $lone] alone"

# Columns from west to east, each a stack from south to north of facing pairs.
set columns {}
foreach bank $stacked {
  dict lappend columns [[$bank getBBox] xMin] $bank
}
judge [expr {[dict size $columns] == $bank_columns}] "[dict size $columns] bank columns"
set lowest_bank [$core yMax]
foreach x [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  set lowest_bank [expr {min($lowest_bank, [[[lindex $stack 0] getBBox] yMin])}]
  for {set i 0} {$i < [llength $stack]} {incr i} {
    set bank [lindex $stack $i]
    set name [$bank getName]
    set wanted [expr {$i % 2 == 0 ? "up" : "down"}]
    set orient [expr {$i % 2 == 0 ? "MX" : "R0"}]
    judge [expr {[pins_face $bank] eq $wanted && [$bank getOrient] eq $orient}] \
      "$name [$bank getOrient], pins $wanted"
    if {$i > 0} {
      set below [lindex $stack [expr {$i - 1}]]
      set gap [um [expr {[[$bank getBBox] yMin] - [[$below getBBox] yMax]}]]
      set planned [expr {$i % 2 == 1 ? $pair_channel : $pair_gap}]
      judge [expr {abs($gap - $planned) < 1.0}] [format "%s: %.2f um below it, planned %.1f" $name $gap $planned]
    }
  }
}

# The lone bank stands flush with the south edge of the core under the east
# column, pins up, below a band of rows for its logic; or, on the north side, it
# heads a column of its own flush with the north and east edges, pins down, over
# the rows of its logic and the readout.
set east_column [expr {[dict size $columns] ? [tcl::mathfunc::max {*}[dict keys $columns]] : -1}]
set halo [expr {round($least_halo * $dbu)}]
set site_width [[core_site] getWidth]
foreach bank $lone {
  set box [$bank getBBox]
  set name [$bank getName]
  if {$lone_bank_side eq "north"} {
    set east_edge [tcl::mathfunc::max {*}[lmap stacked_bank $stacked { [$stacked_bank getBBox] xMax }]]
    judge [expr {[pins_face $bank] eq "down" && [$bank getOrient] eq "R0"}] "$name [$bank getOrient], pins down"
    judge [expr {[$core yMax] - [$box yMax] < [[ord::get_db_tech] getManufacturingGrid] + 1
                 && [$core xMax] - [$box xMax] < $site_width && [$box xMin] > $east_edge}] \
      [format "%s at (%.2f, %.2f), on the north edge at the head of an east column of its own" $name \
        [um [$box xMin]] [um [$box yMin]]]
    set band [um [expr {[$box yMin] - $halo - [$core yMin]}]]
    judge [expr {$band >= $least_lone_band}] [format "%s: %.2f um of rows below it" $name $band]
  } else {
    judge [expr {[pins_face $bank] eq "up" && [$bank getOrient] eq "MX"}] "$name [$bank getOrient], pins up"
    judge [expr {[$box yMin] == [$core yMin] && [$box xMin] == $east_column}] \
      [format "%s at (%.2f, %.2f), on the south edge under the east column" $name [um [$box xMin]] [um [$box yMin]]]
    set band [um [expr {$lowest_bank - [$box yMax] - 2 * $halo}]]
    judge [expr {$band >= $least_lone_band}] [format "%s: %.2f um of rows above it" $name $band]
  }
}
foreach mask $masks {
  set box [$mask getBBox]
  judge [expr {[pins_face $mask] eq "up" && [um [expr {$lowest_bank - [$box yMax]}]] >= 2 * $macro_halo}] \
    "[$mask getName] pins up, in the south band"
}

# HALOS AND KEEP-OUTS
set keep_outs {}
foreach inst [concat $banks $masks] {
  set box [$inst getBBox]
  set own [$inst getHalo]
  set sides {}
  if {$own ne "NULL"} {
    set sides [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]]
  }
  judge [expr {$own ne "NULL" && [tcl::mathfunc::min {*}$sides] >= $halo}] "[$inst getName] halo {$sides}"
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keep_out {x y} {
  foreach area $::keep_outs {
    lassign $area x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}
set rows_in_halos 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $keep_outs {
    lassign $area x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      incr rows_in_halos
    }
  }
}
judge [expr {$rows_in_halos == 0}] "$rows_in_halos rows inside macro halos"
# Cells are judged once they stand on rows; before that, rows and blockages keep
# the halos clear.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set cells 0
set on_rows 0
set cells_in_halos 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        incr on_rows
        break
      }
    }
  }
  if {[inside_keep_out [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr cells_in_halos
  }
}
set blocked 0
foreach area $keep_outs {
  lassign $area x_min y_min x_max y_max
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] && [$box xMin] <= $x_min && [$box yMin] <= $y_min
        && [$box xMax] >= $x_max && [$box yMax] >= $y_max} {
      incr blocked
      break
    }
  }
}
judge [expr {$blocked == [llength $keep_outs]}] "$blocked of [llength $keep_outs] halos under hard placement blockages"
if {$on_rows == $cells} {
  judge [expr {$cells_in_halos == 0}] "$cells_in_halos of $cells legalized cells inside macro halos"
} else {
  judge 1 "[expr {$cells - $on_rows}] of $cells cells not legalized yet; halos held by rows and blockages"
}

set spines 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $spine_max_density} {
    incr spines
  }
}
set columns_in_all [expr {$bank_columns + ([llength $lone] > 0 && $lone_bank_side eq "north")}]
judge [expr {$spines == $columns_in_all - 1}] "$spines partial blockages over the spines, at most $spine_max_density%"

# PINS
set south_band [list [$core yMin] [expr {$lowest_bank - round($macro_halo * $dbu)}]]
set readout_band $south_band
foreach bank $lone {
  if {$lone_bank_side eq "north"} {
    set readout_band [list [$core yMin] [expr {[[$bank getBBox] yMin] - $halo}]]
  } else {
    set readout_band [list [expr {[[$bank getBBox] yMax] + $halo}] [lindex $south_band 1]]
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc edge {box} {
  set die $::die
  set tolerance [expr {$::dbu}]
  if {[$box xMin] - [$die xMin] <= $tolerance} { return west }
  if {[$die xMax] - [$box xMax] <= $tolerance} { return east }
  if {[$box yMin] - [$die yMin] <= $tolerance} { return south }
  if {[$die yMax] - [$box yMax] <= $tolerance} { return north }
  return inside
}
set top_pin_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set pin_misses {}
set supply_pins {VDD {} VSS {}}
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend pin_misses "$name has no pin"
    continue
  }
  if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict lappend supply_pins $name [list [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [edge $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in_band [expr {$y >= [lindex $south_band 0] && $y <= [lindex $south_band 1]}]
      if {[string match fft_* $name]} {
        set ok [expr {$side eq "west" && $in_band}]
      } elseif {[string match bmp_* $name] || [string match trig_* $name]} {
        set ok [expr {$side eq "east" && $y >= [lindex $readout_band 0] && $y <= [lindex $readout_band 1]}]
      } elseif {$name eq "clk" || $name eq "rst_n"} {
        set ok [expr {$side eq "south" && abs($x - $middle) <= 2 * $clock_pin_spacing * $dbu}]
      } elseif {[string match reg_* $name]} {
        set ok [expr {$side eq "south" && $x < $middle}]
      } elseif {$name in {test_mode scan_en} || [string match scan_in* $name] || [string match scan_out* $name]} {
        set ok [expr {$side eq "north"}]
      } else {
        set ok 0
      }
      if {!$ok} {
        lappend pin_misses [format "%s on the %s edge at (%.2f, %.2f)" $name $side [um $x] [um $y]]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_pin_level} {
        lappend pin_misses "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
set pin_boxes {}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      foreach {other x_min y_min x_max y_max} $pin_boxes {
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
          lappend pin_misses "[$port getName] overlaps $other"
        }
      }
      lappend pin_boxes [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach miss $pin_misses {
  judge 0 $miss
}
judge [expr {[llength $pin_misses] == 0}] "[llength [$block getBTerms]] ports on their edges and layers"

# Six supply pins a net on TopMetal1 at mid-height, one in each sixth of the die.
set tap_line [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {($strap_spacing + $strap_width) * $dbu}]
foreach net {VDD VSS} {
  set taps [lsort -integer -index 1 [dict get $supply_pins $net]]
  set ok [expr {[llength $taps] == $supply_taps}]
  for {set i 0} {$ok && $i < $supply_taps} {incr i} {
    lassign [lindex $taps $i] layer x y
    set target [expr {[$die xMin] + ($i + 0.5) * [$die dx] / $supply_taps}]
    set ok [expr {$layer eq $top_signal_layer && abs($y - $tap_line) <= $dbu && abs($x - $target) <= $reach}]
  }
  judge $ok "$net has $supply_taps $top_signal_layer pins at the taps"
}

# ROUTING LAYERS
# Nothing of the block may lie on the chip's layer.
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
judge [expr {$chip_shapes == 0}] "$chip_shapes supply shapes on $chip_layer"

# SCAN CHAINS
# A chain runs from scan_in[n] through the flops' scan data pins to scan_out[n],
# over the buffers and inverter pairs that placement and repair may have added.
proc repeater {inst} {
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  if {[get_property $cell is_buffer]} {
    return 0
  }
  if {[get_property $cell is_inverter]} {
    return 1
  }
  return ""
}

# The pins reached from a net through repeaters: {pin object inverted ..}, where
# a scan output port counts as a pin of its own.
proc reached {net {inverted 0}} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found port [$port getName] $inverted
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set flip [repeater $inst]
    if {$flip eq ""} {
      lappend found [[$iterm getMTerm] getName] $inst $inverted
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reached [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

proc next_in_chain {net} {
  set next {}
  foreach {pin object inverted} [reached $net] {
    if {$pin eq "SCD" || $pin eq "port"} {
      lappend next $pin $object $inverted
    }
  }
  return $next
}

# A spare group's register with every input on a tie cell has no function and is left out of the chains. Once an
# ECO connects any of its pins it is a functional register and must stand in a chain like every other.
proc tied {iterm} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach mterm [[[$driver getInst] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

proc free_spare {inst} {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    }
  }
  return 1
}

set scan_flops {}
set free_spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[free_spare $inst]} {
    lappend free_spares [$inst getName]
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
set clock_of {}
foreach {clock count} $required_chains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set stitched 0
foreach name [dict keys $scan_flops] {
  if {[[[$block findInst $name] findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  judge 1 "scan chains not stitched yet"
} else {
  set chain 0
  set lengths {}
  foreach {clock count} $required_chains {
    for {set k 0} {$k < $count} {incr k} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set ok [expr {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"}]
      set flops {}
      set net [expr {$ok ? [$scan_in getNet] : "NULL"}]
      set end ""
      while {$ok} {
        set next [next_in_chain $net]
        lassign $next kind object inverted
        if {[llength $next] != 3 || $inverted} {
          set ok 0
          break
        }
        if {$kind eq "port"} {
          set end $object
          break
        }
        if {[llength $flops] > [dict size $scan_flops]} {
          set ok 0
          break
        }
        lappend flops $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          set ok 0
        }
      }
      set clocks {}
      foreach flop $flops {
        set name [$flop getName]
        dict incr scan_flops $name
        if {[dict exists $clock_of $name]} {
          dict set clocks [dict get $clock_of $name] 1
        } else {
          dict set clocks none 1
        }
      }
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
      judge [expr {$ok && $end eq "scan_out\[$chain\]" && [dict keys $clocks] eq $clock
                   && ![string match *first_stage* $last]}] \
        "chain $chain: [llength $flops] flops on [dict keys $clocks] from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}]"
      dict lappend lengths $clock [llength $flops]
      incr chain
    }
  }
  foreach {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    judge [expr {$spread <= 2}] "chains on $clock balanced within $spread flops"
  }
  set once 0
  dict for {name count} $scan_flops {
    incr once [expr {$count == 1}]
  }
  judge [expr {$once == [dict size $scan_flops]}] "$once of [dict size $scan_flops] scan flops in exactly one chain"

  set enabled 0
  set scan_enable [$block findNet scan_en]
  if {$scan_enable ne "NULL"} {
    foreach {pin inst inverted} [reached $scan_enable] {
      if {$pin eq "SCE" && !$inverted && [$inst findITerm SCD] ne "NULL"} {
        incr enabled
      }
    }
  }
  judge [expr {$enabled == [dict size $scan_flops]}] "$enabled of [dict size $scan_flops] scan enables on scan_en"
}
judge 1 "[llength $free_spares] free spare registers, every input tied, out of the chains"
set free_spares [lsort -dictionary $free_spares]
for {set i 0} {$i < [llength $free_spares]} {incr i 8} {
  lappend lines "      [lrange $free_spares $i [expr {$i + 7}]]"
}

# RESULT
report_to ${stage}_floorplan_check.rpt {
  foreach line $lines {
    puts $line
  }
  puts "$misses misses"
}
if {$misses > 0} {
  error "$stage misses $misses floorplan targets"
}
