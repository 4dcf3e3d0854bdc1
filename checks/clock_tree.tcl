# Usage: openroad -exit checks/clock_tree.tcl, with CHECK_DEF and CHECK_CORNER (slow, typ or fast) in the
# environment beside the flow's TECH_LEF, CELL_LEF, MACRO_LEFS, <CORNER>_LIBS, SDC_FUNC, RC_FILE and RCX_RULES.
set insertion_limit 3.0
set skew_limit 0.6

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc sinks_of {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

if {[catch {
  set corner $::env(CHECK_CORNER)
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  source $::env(RC_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  # Routed nets are extracted, placed ones estimated.
  set routed 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$nets && $routed > $nets / 2} {
    # The timer reads the extraction only through a SPEF file.
    set spef [file tempfile spef_path clock_tree.spef]
    close $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock_tree: $::env(CHECK_DEF) at $corner, parasitics $parasitics"

  set failed 0
  set clocks [lsearch -all -inline -not [lmap clock [all_clocks] { expr {[get_property $clock is_virtual] ? "" : $clock}}] ""]
  if {![llength $clocks]} {
    fail "no clock in $::env(SDC_FUNC)"
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set sinks [sinks_of $clock]
    if {![llength $sinks]} {
      fail "$name reaches no register"
    }
    set arrivals {}
    set macros 0
    foreach pin $sinks {
      # Midway between the early and the late arrival, so that the derates of the constraints cancel.
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no arrival of $name at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2}]
      lappend arrivals [list $arrival [get_full_name $pin]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set skew [expr {$late - $early}]
    set verdict PASS
    if {$late > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      set failed 1
    }
    puts [format "%s %s %s: %d sinks (%d macro), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns (limits %.1f, %.1f)" \
      $verdict $name $corner [llength $sinks] $macros $late $late_pin $early $early_pin $skew $insertion_limit $skew_limit]
  }
  if {$failed} {
    exit 1
  }
} message]} {
  fail "cannot run: $message"
}
exit 0
