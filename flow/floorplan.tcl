source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds the macros and the synthesized cells at the starting utilization,
# as a landscape rectangle. Its width is rounded up so that the die is a whole
# number of steps, and its height to whole rows.
set site [core_site]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {$::env(OUTLINE_FILE) ne ""} {
  source $::env(OUTLINE_FILE)
} else {
  set core_area [expr {($macro_area + $cell_area) / $target_utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set die_width [expr {ceil(($width + 2 * $core_margin_x) / $die_width_step) * $die_width_step}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set outline [open $build/2_outline.tcl w]
puts $outline [format "set core_width %.2f" $core_width]
puts $outline [format "set core_height %.2f" $core_height]
close $outline

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# BANK SRAMS
# Three columns of facing pairs fill the north of the core, flush with its west,
# north and east edges. In each pair the lower SRAM is mirrored so that its pins
# face up, and the upper one keeps its pins down, across a shared logic channel.
# Pairs stand back to back, and the two spines between the columns are what is
# left of the width. Bank numbers rise up each column, from west to east.
set banks {}
set masks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] \
    $bank_sram {
      if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> number]} {
        error "bank SRAM $name has no bank number"
      }
      lappend banks $number $inst
    } \
    $mask_sram {
      lappend masks $inst
    }
}
set bank_count [expr {[llength $banks] / 2}]
set pairs [expr {$bank_count / (2 * $bank_columns)}]
set paired [expr {2 * $pairs * $bank_columns}]
if {$pairs == 0 || $bank_count - $paired > 1} {
  error "$bank_count banks do not fill $bank_columns columns of facing pairs and one lone bank"
}
if {[llength $masks] != 1} {
  error "expected one mask SRAM, found [llength $masks]"
}

set bank_master [[ord::get_db] findMaster $bank_sram]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
# A lone bank on the north side heads a column of its own at the east edge.
set lone_count [expr {$bank_count - $paired}]
set columns [expr {$bank_columns + ($lone_count > 0 && $lone_bank_side eq "north")}]
set spine [expr {($core_width - $columns * $bank_width) / ($columns - 1)}]
set pair_pitch [expr {2 * $bank_height + $pair_channel + $pair_gap}]
set stack_height [expr {$pairs * $pair_pitch - $pair_gap}]
set stack_bottom [expr {$core_margin_y + $core_height - $stack_height}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set grid [expr {double([[ord::get_db_tech] getManufacturingGrid]) / $dbu}]

set lone {}
foreach {number inst} $banks {
  if {$number >= $paired} {
    lappend lone $inst
    continue
  }
  set column [expr {$number / (2 * $pairs)}]
  set pair [expr {($number / 2) % $pairs}]
  set upper [expr {$number % 2}]
  set x [expr {$core_margin_x + $column * ($bank_width + $spine)}]
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$stack_bottom + $pair * $pair_pitch + $upper * ($bank_height + $pair_channel)}]
  set orientation [expr {$upper ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [snap $y $grid]] -orientation $orientation -exact
}
if {[llength $lone] != $bank_count - $paired} {
  error "bank numbers are not 0 to [expr {$bank_count - 1}]"
}

# LONE BANK
# A bank beyond the pairs has no partner. On the south side it stands flush with
# the south edge of the core under the east column, mirrored so that its pins face
# its own logic in the band above it, next to the readout gather. On the north side
# it heads the east column, flush with the north edge and pins down, over the rows
# of its own logic, the readout gather and the output registers. Either band must
# hold at least one bank's logic.
set readout_bottom $core_margin_y
set readout_top [expr {$stack_bottom - $macro_halo}]
foreach inst $lone {
  if {$lone_bank_side eq "north"} {
    set x [expr {$core_margin_x + $bank_columns * ($bank_width + $spine)}]
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor(($core_margin_y + $core_height - $bank_height) / $grid + 1e-6) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set readout_top [expr {$y - $macro_halo}]
    set lone_band [expr {$readout_top - $core_margin_y}]
  } else {
    set x [expr {$core_margin_x + ($bank_columns - 1) * ($bank_width + $spine)}]
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $core_margin_y] -orientation MX -exact
    set readout_bottom [expr {$core_margin_y + $bank_height + $macro_halo}]
    set lone_band [expr {$stack_bottom - $macro_halo - $readout_bottom}]
  }
  if {$lone_band < $lone_bank_band} {
    error [format "%.2f um of rows beside the lone bank, less than %.1f" $lone_band $lone_bank_band]
  }
}

# MASK SRAM
# The mask SRAM stands in the south band under the east end of the west column,
# pins up, with rows above it for the magnitude output and the trigger compare.
set mask [lindex $masks 0]
set mask_master [$mask getMaster]
set mask_width [expr {double([$mask_master getWidth]) / $dbu}]
set mask_height [expr {double([$mask_master getHeight]) / $dbu}]
set mask_x [snap [expr {$core_margin_x + $bank_width - $mask_width}] $site_width]
set mask_y [expr {$stack_bottom - 2 * $macro_halo - $mask_sram_clearance - $mask_height}]
if {$mask_y - $macro_halo < $core_margin_y} {
  error [format "the mask SRAM's halo reaches %.2f um below the core" [expr {$core_margin_y - $mask_y + $macro_halo}]]
}
place_macro -macro_name [$mask getName] -location [list $mask_x [snap $mask_y $grid]] -orientation MX -exact

# HALOS AND KEEP-OUTS
# Each halo is written into the database, its rows are cut, and a hard blockage
# keeps the global placer out of it.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    set area {}
    foreach corner [list [$box xMin] [$box yMin]] {
      lappend area [expr {double($corner - $halo) / $dbu}]
    }
    foreach corner [list [$box xMax] [$box yMax]] {
      lappend area [expr {double($corner + $halo) / $dbu}]
    }
    create_blockage -region $area
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# OPEN AREA UNDER THE LONE BANK
# The east column under the lone bank is far larger than its logic needs. Rows there would hold only filler
# cells, whose Activ leaves the die under the kit's global Activ density, so below the rows kept for the lone
# bank's logic and the readout the rows are removed and a hard blockage keeps the placer out, and the fill takes
# the area instead.
if {$lone_bank_side eq "north" && [info exists lone_column_rows] && [llength $lone] > 0} {
  set lone_box [[lindex $lone 0] getBBox]
  set open_x [expr {double([$lone_box xMin]) / $dbu}]
  set open_bottom [expr {$stack_bottom - $macro_halo}]
  set open_top [expr {double([$lone_box yMin]) / $dbu - $macro_halo - $lone_column_rows}]
  if {$open_top - $open_bottom < $lone_bank_band} {
    error [format "%.2f um of open area under the lone bank, less than %.1f" [expr {$open_top - $open_bottom}] \
      $lone_bank_band]
  }
  set open_left [expr {round($open_x * $dbu)}]
  set open_low [expr {round($open_bottom * $dbu)}]
  set open_high [expr {round($open_top * $dbu)}]
  set opened 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $open_low || [$box yMax] > $open_high || [$box xMax] <= $open_left} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set kept [expr {($open_left - [$box xMin]) / $step}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$kept > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $kept $step
    }
    incr opened
  }
  create_blockage -region [list $open_x $open_bottom [expr {$core_margin_x + $core_width}] $open_top]
  puts [format "Open area under the lone bank: %.2f x %.2f um, %d rows cut" \
    [expr {$core_margin_x + $core_width - $open_x}] [expr {$open_top - $open_bottom}] $opened]
}

# The spines carry the bank buses, so the placer may fill them only partly.
set south_band_top [expr {$stack_bottom - $macro_halo}]
for {set column 0} {$column < $columns - 1} {incr column} {
  set west [expr {$core_margin_x + $column * ($bank_width + $spine) + $bank_width + $macro_halo}]
  set east [expr {$west + $spine - 2 * $macro_halo}]
  create_blockage -region [list $west $south_band_top $east [expr {$core_margin_y + $core_height}]] \
    -max_density $spine_max_density
}

check_macros

# PINS
# With a frozen abstract every signal pin stands exactly where that release put it, so that the block drops into
# the same chip floorplan: clock and core reset at the middle of the south edge, the FFT input on the west within
# the south band, the readout and trigger on the east beside the readout rows, the register port on the west half
# of the south edge and the test ports on the north edge. Without one, the same edges take the groups of the pin
# plan in order, each group centred on its place and spread at its own pitch.
set die_top [expr {$die_height}]
if {$::env(FROZEN_ABSTRACT) ne ""} {
  set frozen_pins 0
  set abstract [open $::env(FROZEN_ABSTRACT)]
  while {[gets $abstract line] >= 0} {
    if {![regexp {^PORT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
      continue
    }
    # The supply pins come with the power grid.
    if {$layer eq "TopMetal1"} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of the frozen abstract is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr frozen_pins
  }
  close $abstract
  puts "Pins placed from the frozen abstract: $frozen_pins"
} else {
  # Places along each edge, in um from the die's south or west corner
  set spine_middles {}
  for {set column 0} {$column < $columns - 1} {incr column} {
    lappend spine_middles [expr {$core_margin_x + ($column + 1) * $bank_width + ($column + 0.5) * $spine}]
  }
  set place(south_band) [expr {($core_margin_y + $stack_bottom - $macro_halo) / 2}]
  set place(readout) [expr {$readout_top - $pin_readout_offset}]
  set place(middle) [expr {$die_width / 2}]
  set place(register) [expr {$die_width * $pin_register_share}]
  foreach column {0 1 2} {
    set place(spine$column) [lindex $spine_middles [expr {min($column, [llength $spine_middles] - 1)}]]
  }

  set pin_track(west) $track_pitch_y
  set pin_track(east) $track_pitch_y
  set pin_track(south) $track_pitch_x
  set pin_track(north) $track_pitch_x
  set planned_pins 0
  foreach {edge anchor tracks patterns} $pin_plan {
    set names {}
    foreach pattern $patterns {
      if {[string first * $pattern] < 0} {
        set matched [expr {[$block findBTerm $pattern] eq "NULL" ? {} : [list $pattern]}]
      } else {
        set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
          if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            $bterm getName
          } else {
            continue
          }
        }]]
      }
      if {[llength $matched] == 0} {
        error "pin plan: $pattern matches no port"
      }
      lappend names {*}$matched
    }
    set pitch [expr {$tracks * $pin_track($edge)}]
    set first [expr {$place($anchor) - ([llength $names] - 1) * $pitch / 2}]
    set first [expr {round($first / $pin_track($edge)) * $pin_track($edge)}]
    if {$edge in {west east}} {
      set layer $pin_layer_horizontal
      set size [list $pin_length $pin_width]
    } else {
      set layer $pin_layer_vertical
      set size [list $pin_width $pin_length]
    }
    foreach name $names {
      switch $edge {
        west  { set location [list [expr {$pin_length / 2}] $first] }
        east  { set location [list [expr {$die_width - $pin_length / 2}] $first] }
        south { set location [list $first [expr {$pin_length / 2}]] }
        north { set location [list $first [expr {$die_top - $pin_length / 2}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      set first [expr {$first + $pitch}]
      incr planned_pins
    }
  }
  puts "Pins placed from the pin plan: $planned_pins"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

report_to 2_floorplan.rpt {
  puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
  puts [format "synthesized cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts [format "spines %.2f um, south band %.2f um" [expr {$spine - 2 * $macro_halo}] \
    [expr {$south_band_top - $core_margin_y}]]
  if {[llength $lone] > 0} {
    puts [format "band beside the lone bank %.2f um" $lone_band]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts [format "%-45s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

save_design 2_floorplan
