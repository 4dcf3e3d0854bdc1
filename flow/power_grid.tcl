source $::env(FLOW_DIR)/common.tcl

load_design 3_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]

# SUPPLY NETS
# Each SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TAP LINE
# A wide Metal5 pair runs along the tap line at mid-height and ties the TopMetal1
# straps together. Across an SRAM the SRAM's own Metal5 straps do that, so the pair
# is drawn only between the SRAMs. The rows under it are removed, because the
# rails of the other net could not reach the straps above through it.
set tap_line [expr {$die_height / 2}]
set tap_line_bottom [expr {$tap_line - $tap_line_spacing / 2 - $tap_line_width}]
set tap_line_top [expr {$tap_line + $tap_line_spacing / 2 + $tap_line_width}]

set clear_bottom [expr {round(($tap_line_bottom - $tap_line_clearance) * $dbu)}]
set clear_top [expr {round(($tap_line_top + $tap_line_clearance) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $clear_bottom && [$box yMin] < $clear_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed under the tap line"

set gap [expr {round($tap_line_spacing * $dbu)}]
set stretches [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMax] < $clear_bottom || [$box yMin] > $clear_top} {
    continue
  }
  set cut_left [expr {[$box xMin] - $gap}]
  set cut_right [expr {[$box xMax] + $gap}]
  set kept {}
  foreach {left right} $stretches {
    if {$left < $cut_left} {
      lappend kept $left [expr {min($right, $cut_left)}]
    }
    if {$right > $cut_right} {
      lappend kept [expr {max($left, $cut_right)}] $right
    }
  }
  set stretches $kept
}

set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach net_name {VDD VSS} bottom [list $tap_line_bottom [expr {$tap_line + $tap_line_spacing / 2}]] {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set y_min [expr {round($bottom * $dbu)}]
  set y_max [expr {round(($bottom + $tap_line_width) * $dbu)}]
  foreach {left right} $stretches {
    odb::dbSBox_create $wire $metal5 $left $y_min $right $y_max STRIPE
  }
}

# CORE GRID
# TopMetal1 straps come in pairs centred on every 24th of the die width, so that
# each sixth of it has a pair at its middle for the chip's taps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

set strap_pitch [expr {$die_width / ($tap_count * $straps_per_tap)}]
set strap_offset [expr {$strap_pitch - ($strap_spacing + $strap_width) / 2 - $core_x}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

# The stack from each rail to a strap is kept to a few cut columns. A stack as wide as the strap, at every row,
# shuts the Metal2 and Metal4 tracks under it and left three vertical tracks to a gcell there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAMs carry their supplies upright on Metal4; Metal5 straps across them
# reach every one of those pins and the TopMetal1 straps above. The grid's own
# halo is kept small so that the rails next to the cut rows still get their vias.
define_pdn_grid -name srams -macro -cells [list $bank_sram $mask_sram] -grid_over_pg_pins \
  -starts_with POWER -halo $sram_grid_halo
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TAP BAND
# Every tap stands over a bank, and its current turns sideways in the SRAMs' Metal5 straps next to the tap line.
# Those straps are widened within a band about the tap line. Elsewhere they keep their width, because a TopMetal1
# signal that crosses a bank jogs between tracks on Metal5 between the straps.
set band_bottom [expr {($tap_line - $sram_band_reach) * $dbu}]
set band_top [expr {($tap_line + $sram_band_reach) * $dbu}]
set narrow [expr {round($sram_strap_width * $dbu)}]
set grow [expr {round(($sram_band_strap_width - $sram_strap_width) / 2 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $metal5 && [$wire getDY] == $narrow && [$wire getDX] > $narrow
          && [$wire yCenter] > $band_bottom && [$wire yCenter] < $band_top} {
        lappend straps $wire
      }
    }
    foreach wire $straps {
      lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]] x_min y_min x_max y_max shape
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $metal5 $x_min [expr {$y_min - $grow}] $x_max [expr {$y_max + $grow}] $shape
      incr widened
    }
  }
}
if {$widened == 0} {
  error "no SRAM strap in the band about the tap line"
}
puts "$widened SRAM straps widened to $sram_band_strap_width um within $sram_band_reach um of the tap line"

# SUPPLY PINS
# The block's supply pins are TopMetal1 shapes on the strap pairs at the tap line,
# one for each net in each sixth of the die. Their centres are the feed points of
# the chip grid.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set taps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getDY] > [$wire getDX]
          && [$wire yMin] < $tap_line * $dbu && [$wire yMax] > $tap_line * $dbu} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set target [expr {($tap + 0.5) * $die_width / $tap_count * $dbu}]
    set best {}
    foreach strap $straps {
      lassign $strap x_min x_max
      set distance [expr {abs(($x_min + $x_max) / 2.0 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x_min $x_max]
      }
    }
    if {$best eq "" || [lindex $best 0] > ($strap_spacing + $strap_width) * $dbu} {
      error "no $net_name strap at tap $tap"
    }
    lassign $best distance x_min x_max
    set half [expr {round($tap_pin_length * $dbu / 2)}]
    set y [expr {round($tap_line * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    lappend taps $net_name [expr {($x_min + $x_max) / 2.0 / $dbu}] $tap_line
  }
}

# The taps as feed points for the static drop analysis.
set sources [open $build/4_power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach {name x y} $taps {
    if {$name eq $net_name} {
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# CHECKS
check_supplies

# Every Metal4 supply pin of every SRAM must carry a via up to a Metal5 strap of
# its own net. The SRAMs only join the grid there, and the grid check above would
# pass with one via on each net.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[$via getBottomLayer] eq $metal4} {
        dict lappend vias $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set sram_pins 0
set bare {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 || $net eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $metal4} {
          continue
        }
        set pin [$shape getBox]
        $transform apply $pin
        set crossed 0
        foreach via [dict get $vias [$net getName]] {
          lassign $via x_min y_min x_max y_max
          if {$x_min >= [$pin xMin] && $x_max <= [$pin xMax] && $y_min >= [$pin yMin] && $y_max <= [$pin yMax]} {
            set crossed 1
            break
          }
        }
        incr sram_pins
        if {!$crossed} {
          lappend bare [format "%s/%s at (%.2f, %.2f)" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]]
        }
      }
    }
  }
}
foreach pin [lrange $bare 0 9] {
  puts "Error: no Metal5 strap on $pin"
}
if {[llength $bare] > 0} {
  error "[llength $bare] of $sram_pins Metal4 supply pins of the SRAMs have no Metal5 strap"
}
puts "$sram_pins Metal4 supply pins of the SRAMs, each under a Metal5 strap"

report_to 4_power_grid.rpt {
  foreach {name x y} $taps {
    puts [format "%-4s TopMetal1 %10.3f %10.3f" $name $x $y]
  }
}

save_design 4_power_grid
