source $::env(FLOW_DIR)/common.tcl

# TIMING VIEWS
# The back end repairs at the slow and the fast corner together, each with the SRAMs' views of that corner.
proc load_corners {stage} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::build/$stage.odb
  set_dont_use $::layout_dont_use
}

# Both modes are timed once the tree stands, so that hold along the scan chains is repaired with the rest. The
# functional mode keeps the scenes slow and fast; scan shift gets shift_slow and shift_fast. Port budgets follow
# the tree through ::clock_tree_built.
proc load_modes {tree_built} {
  set ::clock_tree_built $tree_built
  set ::timing_modes func
  set_mode func
  read_constraints $::env(SDC_FUNC)
  if {!$tree_built} {
    return
  }
  lappend ::timing_modes shift
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIBS)
  }
  read_constraints $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set_mode func
}

# The timer sees routed wires only through the SPEF file of the extraction. A session that reads a routed
# database and skips this times every net without its wire, which makes hold look worse than it is.
proc extract_for_timing {stage} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/$stage.spef
  read_spef $::build/$stage.spef
}

# Clock pins of the SRAMs, found by their place in the network rather than by name.
proc sram_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hold into the SRAMs is repaired with more margin than into flops: the clocks' hold uncertainty of 0.05 ns is
# raised on the SRAMs' clock pins by the extra margin, in every mode, and unset again after the repair.
proc sram_hold_margin {extra} {
  foreach mode $::timing_modes {
    set_mode $mode
    if {$extra > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $extra}] [sram_clock_pins]
    } else {
      unset_clock_uncertainty -hold [sram_clock_pins]
    }
  }
  set_mode func
}

proc repair_hold {} {
  sram_hold_margin $::sram_hold_extra
  repair_timing -hold -hold_margin $::hold_margin -repair_tns 100
  sram_hold_margin 0
}

# Hold cells in front of SRAM inputs: each input is followed back through the single-input cells that the hold
# repairs named hold*.
proc sram_hold_cells {} {
  set cells {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      while {[set driver [$net getFirstOutput]] ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        set cell [$driver getInst]
        dict set cells [$cell getName] 1
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal]} {
            set net [$pin getNet]
            break
          }
        }
      }
    }
  }
  list [dict size $cells] $total
}

proc report_stage {stage} {
  report_to ${stage}_timing.rpt {
    foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
      puts "SCENE $scene"
      report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
      report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
    }
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    lassign [sram_hold_cells] on_srams total
    puts "Hold cells on SRAM inputs: $on_srams of $total"
  }
}

# GLOBAL ROUTING
proc global_route_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# DETAILED ROUTING
# Long nets rerouted by the detailed router can break the antenna ratio again; each round costs a router pass.
proc route_details {} {
  set top_layer [lindex [split $::signal_layers -] 1]
  set options [list -output_drc $::reports/detailed_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer -droute_end_iter $::detail_route_iterations -verbose 1]
  detailed_route {*}$options
  for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route {*}$options
  }
}
