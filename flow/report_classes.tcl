source $::env(FLOW_DIR)/backend_load.tcl

# PATH CLASSES
# The worst setup path of each class of the functional mode at the slow corner, so that a stage's timing can be
# read class by class. Placed stages are timed with ideal clocks and estimated wires, routed ones with the tree
# and extracted wires.
set stage $::env(STAGE)
load_corners $stage
set routed [expr {[string match 1\[01\]_* $stage]}]
load_modes $routed
if {[info exists ::env(CLASSES_SPEF)]} {
  # The sign-off run's own extraction, so that the classes read as its timing does
  read_spef -corner slow $::env(CLASSES_SPEF)
} elseif {$routed} {
  extract_for_timing ${stage}_classes
} else {
  estimate_parasitics -placement
}

# Registers and macros by the unit that holds them, under any prefix of a wrapping top
set units {bank {(^|\.)g_bank\[\d+\]\.} mask {(^|\.)u_mask_trigger\.} readout {(^|\.)u_bitmap_readout\.}
           raster {(^|\.)u_(rasterizer|frame_scheduler)\.} magnitude {(^|\.)u_magnitude\.}
           control {(^|\.)u_(control_registers|register_port|memory_bist|reset_)}}
foreach {unit pattern} $units {
  set flops($unit) {}
  set macros($unit) {}
}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros($unit) $cell
      } else {
        lappend flops($unit) $cell
      }
      break
    }
  }
}

# The core reset from its synchronizer, and the enables of the clock gates, whose checks are neither register
# data nor recovery
set reset_stage [lsearch -all -inline -regexp [lmap flop $flops(control) { get_full_name $flop }] \
  {(^|\.)u_reset_core\.second_stage}]
if {[llength $reset_stage] != 1} {
  error "expected one second stage of the core reset synchronizer, found [llength $reset_stage]"
}
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == input && name == GATE"]
  }
}
if {![llength $gate_enables]} {
  error "no clock gate found"
}

set classes [list \
  "bank read"           [list -from $macros(bank) -to $flops(bank)] \
  "update loop"         [list -from $flops(bank) -to [concat $flops(bank) $macros(bank)]] \
  "mask read, compare"  [list -from [concat $macros(mask) $flops(mask)] -to [concat $flops(mask) $macros(mask)]] \
  "gather"              [list -from [concat $flops(bank) $macros(bank)] -to $flops(readout)] \
  "readout"             [list -from $flops(readout) -to [concat $flops(readout) $flops(bank) $macros(bank)]] \
  "rasterizer fan-out"  [list -from $flops(raster) -to [concat $flops(bank) $macros(bank) $flops(mask) $macros(mask)]] \
  "magnitude"           [list -from $flops(magnitude) -to [concat $flops(magnitude) $flops(raster) $flops(mask)]] \
  "control"             [list -from $flops(control) -to [all_registers]] \
  "ports in"            [list -from [all_inputs] -to [all_registers]] \
  "ports out"           [list -from [all_registers] -to [all_outputs]] \
  "gate enables"        [list -to $gate_enables] \
  "core reset"          [list -from [get_cells $reset_stage]] \
]

set report ${stage}_classes.rpt
set wires [expr {$routed ? "extracted wires" : "placement estimates"}]
if {[info exists ::env(CLASSES_SPEF)]} {
  set report ${stage}_signoff_classes.rpt
  set wires "the sign-off run's extraction"
}
report_to $report {
  puts "$wires, [expr {$routed ? "propagated" : "ideal"}] clocks, func, slow"
  puts [format "%-20s %8s %8s %6s  %s" class slack arrival cells path]
  foreach {class selection} $classes {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
      puts [format "%-20s %8s" $class none]
      continue
    }
    # One path comes for each path group, so the worst of them is taken.
    set path [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    set cells [expr {[llength [get_property $path points]] / 2}]
    puts [format "%-20s %8.3f %8.3f %6d  %s -> %s" $class [get_property $path slack] \
      [get_property $path arrival] $cells [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  # Bank read, bank by bank
  foreach macro $macros(bank) {
    set name [get_full_name $macro]
    regexp {^(.*?)g_bank\[(\d+)\]} $name -> prefix bank
    set own [lsearch -all -inline -glob [lmap flop $flops(bank) { get_full_name $flop }] "${prefix}g_bank\\\[$bank\\\].*"]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -from $macro -to [get_cells $own]]
    if {![llength $paths]} {
      error "no read path of bank $bank"
    }
    set path [lindex $paths 0]
    set bank_read($bank) [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach bank [lsort -integer [array names bank_read]] {
    lassign $bank_read($bank) slack endpoint
    puts [format "%-20s %8.3f %8s %6s  %s" "bank read $bank" $slack - - $endpoint]
  }
  set recovery [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -path_group asynchronous]
  if {[llength $recovery]} {
    set path [lindex $recovery 0]
    puts [format "%-20s %8.3f %8.3f %6s  %s -> %s" "reset recovery" [get_property $path slack] \
      [get_property $path arrival] - [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
