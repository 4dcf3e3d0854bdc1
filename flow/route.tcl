source $::env(FLOW_DIR)/backend_load.tcl
load_corners 9_cts
load_modes 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TRACKS
# The floorplan sets tracks on the cells' grid (0.48 um across, 0.42 um up). The platform's own pitches miss it,
# which slows the detailed router severalfold, so a mismatch stops the stage.
set wanted [list [expr {round($track_pitch_x * 1000)}] [expr {round($track_pitch_y * 1000)}]]
foreach layer $track_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "$layer has no tracks"
  }
  if {[list [lindex [$grid getGridPatternX 0] 2] [lindex [$grid getGridPatternY 0] 2]] ne $wanted} {
    error "$layer tracks are not $track_pitch_x x $track_pitch_y um"
  }
}

# SPARE CELLS
# Groups stand on a grid, and a group is added at any flop that legalization left out of reach of every group.
# Every input of a group is tied low, the register's clock and reset included, so the register is held in reset
# with its output at 0 and has no clock for timing to check.
set logic_cells 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr logic_cells
      break
    }
  }
}
set spare_target [expr {round($spare_share * $logic_cells)}]

proc flop_points {} {
  set points {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
  return $points
}

proc group_centres {groups} {
  set centres {}
  foreach members $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $centres
}

proc uncovered {points centres reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      lassign $centre cx cy
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

set flops [flop_points]
set sites {}
set core [$block getCoreArea]
set pitch $spare_pitch
for {set x [expr {[$core xMin] / 1000.0 + $pitch / 2}]} {$x < [$core xMax] / 1000.0} {set x [expr {$x + $pitch}]} {
  for {set y [expr {[$core yMin] / 1000.0 + $pitch / 2}]} {$y < [$core yMax] / 1000.0} {set y [expr {$y + $pitch}]} {
    foreach point $flops {
      lassign $point fx fy
      if {abs($fx - $x) <= $pitch / 2 && abs($fy - $y) <= $pitch / 2} {
        lappend sites [list $x $y]
        break
      }
    }
  }
}

proc spare_group {index x y size masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set members {}
  set inputs {}
  for {set i 0} {$i < $size} {incr i} {
    set master [$db findMaster [lindex $masters [expr {$i % [llength $masters]}]]]
    set inst [odb::dbInst_create $block $master spare_${index}_$i]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  # One tie cell for each eight inputs keeps the tie nets inside the fanout limit.
  set tie [$db findMaster sg13g2_tielo]
  for {set i 0} {$i * 8 < [llength $inputs]} {incr i} {
    set inst [odb::dbInst_create $block $tie spare_${index}_tie_$i]
    set net [odb::dbNet_create $block spare_${index}_low_$i]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$i * 8}] [expr {$i * 8 + 7}]] {
      $iterm connect $net
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  return $members
}

# Gates per group, tie cells included, so that the grid's groups come to about the target.
proc group_cells {gates masters} {
  set inputs 0
  for {set i 0} {$i < $gates} {incr i} {
    foreach mterm [[[ord::get_db] findMaster [lindex $masters [expr {$i % [llength $masters]}]]] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  expr {$gates + ($inputs + 7) / 8}
}
set group_size 3
while {[llength $sites] * [group_cells [expr {$group_size + 1}] $spare_cells] <= $spare_target} {
  incr group_size
}
set groups {}
foreach site $sites {
  lappend groups [spare_group [llength $groups] {*}$site $group_size $spare_cells]
}
global_connect
detailed_placement
for {set round 0} {$round < 3} {incr round} {
  set left [uncovered $flops [group_centres $groups] $spare_reach]
  if {![llength $left]} {
    break
  }
  while {[llength $left]} {
    lassign [lindex $left 0] x y
    lappend groups [spare_group [llength $groups] $x $y $group_size $spare_cells]
    set left [uncovered $left [list [list $x $y]] $spare_reach]
  }
  global_connect
  detailed_placement
}
# The spare registers stay off dont_touch, because the tree builder stops at a dont_touch register.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set spare_count 0
set spare_registers 0
foreach members $groups {
  incr spare_count [llength $members]
  foreach inst $members {
    if {[dict exists $registers [$inst getName]]} {
      incr spare_registers
    } else {
      set_dont_touch [sta::db_to_sta_inst $inst]
    }
  }
}
set_dont_touch [get_nets spare_*_low_*]
puts [format "Spare cells: %d groups, %d cells, %d of them registers, %.2f%% of %d logic cells; %d flops beyond %.0f um" \
  [llength $groups] $spare_count $spare_registers [expr {100.0 * $spare_count / $logic_cells}] $logic_cells \
  [llength [uncovered $flops [group_centres $groups] $spare_reach]] $spare_reach]

# SRAM EDGES
# A macro's Metal1 obstruction is spaced by the narrow-wire rule, 0.18 um, but the SRAMs' own Metal1 runs wide
# along their edges, where the deck wants 0.22 um (M1.e). A ring of Metal1 blockage keeps the router's wires
# clear of every SRAM edge.
set metal1 [$tech findLayer Metal1]
set guard [expr {round($macro_metal1_guard * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $guard}] [expr {$y1 - $guard}] [expr {$x2 + $guard}] $y1
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $guard}] $y2 [expr {$x2 + $guard}] [expr {$y2 + $guard}]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $guard}] $y1 $x1 $y2
    odb::dbObstruction_create $block $metal1 $x2 $y1 [expr {$x2 + $guard}] $y2
  }
}

# GLOBAL ROUTE
# The router writes a congestion report only when it has something to report. Any gcell edge over its capacity
# stops the stage before the detailed router starts.
file delete $::reports/10_congestion.rpt $::reports/10_congestion_repair.rpt
proc stop_on_overflow {report} {
  set path $::reports/$report
  if {[file exists $path] && [file size $path] > 0} {
    set file [open $path]
    set edges [regexp -all -line {^violation type:} [read $file]]
    close $file
    error "global route overflow on $edges gcell edges, see $path"
  }
}
global_route_settings
global_route -congestion_report_file $::reports/10_congestion.rpt -congestion_iterations 50 -verbose
save_design 10_global_route
stop_on_overflow 10_congestion.rpt

# TIMING AFTER GLOBAL ROUTE
# Nets between a pair's channels go round the SRAMs, so a tap that placement saw at 600 um can route at 1,400 um.
# Slews are therefore repaired again on the global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::reports/10_congestion_repair.rpt
stop_on_overflow 10_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::reports/10_antenna_global_route.rpt

# DECAP
# Each decap cell is given its area as its capacitance, so the tool's target is an area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set decap_masters {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  lappend decap_masters $name [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_masters
global_connect

# DETAILED ROUTE
route_details

check_antennas -report_file $::reports/10_antenna.rpt
save_design 10_route
extract_for_timing 10_route
report_stage 10_route
