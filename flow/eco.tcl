source $::env(FLOW_DIR)/backend_load.tcl

# START DATABASE
# The finished release database, with its timing views of both corners and both modes.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
load_modes 1
set block [ord::get_db_block]

proc base_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  lsort $cells
}
set cells_before [base_cells]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO plan: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO plan: no net $name"
  }
  return $net
}

# SPARE-GATE EDITS
# Every net that gains or loses a pin is routed again from its pins. The spares and their tie nets are under
# dont_touch, which is lifted on what the plan takes.
global_route_settings
global_route -start_incremental

set touched {}
set plan [open $::env(ECO_PLAN)]
set edits 0
while {[gets $plan line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    create {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
      dict set touched [$net getName] $net
    }
    connect {
      lassign [lrange $fields 1 end] inst_name pin_name net_name
      set inst [find_inst $inst_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "ECO plan: $inst_name has no pin $pin_name"
      }
      set net [find_net $net_name]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched [$net getName] $net
      puts "ECO: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
    }
    scan {
      continue
    }
    default {
      error "ECO plan: unknown line '$line'"
    }
  }
  incr edits
}
close $plan
if {!$edits} {
  error "ECO plan $::env(ECO_PLAN) is empty"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set file [open $::reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# DETAILED ROUTE
# Antennas may be cured by the router's own wiring only, never by a diode or buffer, so that no cell is added.
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $::reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -droute_end_iter $detail_route_iterations -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
check_antennas -report_file $::reports/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after the ECO's route"
}
global_connect

# BASE LAYERS
# No cell may be added, removed, resized or moved.
set cells_after [base_cells]
if {$cells_after ne $cells_before} {
  set changes 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after} {
      puts "Error: base cell changed: $before -> $after"
      if {[incr changes] >= 10} {
        break
      }
    }
  }
  error "the ECO changed the cells of the base layers"
}
puts "ECO: [llength $cells_after] cells, none added, removed, resized or moved"

# FINAL DATABASE
save_design 11_finish
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(FINAL_DIR)/$::env(DESIGN).v

# FINAL TIMING
extract_for_timing 11_finish
report_stage 11_finish
report_to 11_clock_tree.rpt {
  report_clock_skew
  report_clock_latency
}
