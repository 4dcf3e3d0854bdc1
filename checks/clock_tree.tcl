# Usage: openroad -exit checks/clock_tree.tcl, with CHECK_DEF and CHECK_CORNER (slow, typ or fast) in the
# environment beside the flow's TECH_LEF, CELL_LEF, MACRO_LEFS, <CORNER>_LIBS, SDC_FUNC, RC_FILE and RCX_RULES.
# Where CHECK_SPEF is set, the extraction of routed wires is kept in that file.
set insertion_limit 3.0
set skew_limit 0.6
set sram_lead 0.20                  ;# ns, SRAM clock ahead of the earliest read-data register of its own SRAM
set sram_lead_tolerance 0.03        ;# held at the slow corner only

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

# Midway between the early and the late arrival, so that the derates of the constraints cancel.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Registers whose data input an SRAM output drives, directly or through buffers, as {instance clock_pin} pairs.
proc read_data_registers {macro clock_pins} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $clock_pins $name]} {
        dict set found $name [dict get $clock_pins $name]
        continue
      }
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {![[$inst getMaster] isBlock] && $inputs == 1 && [llength $outputs] == 1} {
        lappend nets {*}$outputs
      }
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
    if {[info exists ::env(CHECK_SPEF)]} {
      set spef_path $::env(CHECK_SPEF)
    } else {
      set spef [file tempfile spef_path clock_tree.spef]
      close $spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_path
    read_spef $spef_path
    if {![info exists ::env(CHECK_SPEF)]} {
      file delete $spef_path
    }
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock_tree: $::env(CHECK_DEF) at $corner, parasitics $parasitics"

  set failed 0
  set clocked_srams 0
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
    set flop_pins {}
    set sram_pins {}
    foreach pin $sinks {
      lappend arrivals [list [arrival $pin] [get_full_name $pin]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        incr macros
        lappend sram_pins $inst $pin
      } else {
        dict set flop_pins [$inst getName] $pin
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

    # SRAM LEADS
    # Each SRAM clock is held ahead of the earliest register that its read data enters, at the slow corner,
    # where the read sets the period. The other corners are reported only.
    incr clocked_srams $macros
    set by_name [lsort -dictionary -index 2 [lmap {macro pin} $sram_pins {
      list $macro $pin [get_full_name [get_cells -of_objects $pin]]
    }]]
    foreach entry $by_name {
      lassign $entry macro pin sram
      set registers [read_data_registers $macro $flop_pins]
      if {![dict size $registers]} {
        fail "$sram drives no read-data register on $name"
      }
      set first ""
      foreach {register register_pin} $registers {
        set register_arrival [arrival $register_pin]
        if {$first eq "" || $register_arrival < $first} {
          set first $register_arrival
          set first_pin [get_full_name $register_pin]
        }
      }
      set sram_arrival [arrival $pin]
      set lead [expr {$first - $sram_arrival}]
      set low [expr {$sram_lead - $sram_lead_tolerance}]
      set high [expr {$sram_lead + $sram_lead_tolerance}]
      set verdict ----
      set window "reported only"
      if {$corner eq "slow"} {
        set window [format "%.2f to %.2f" $low $high]
        set verdict PASS
        # Compared in whole picoseconds, so that a lead printed as the window's edge passes.
        set lead_ps [expr {round($lead * 1000)}]
        if {$lead_ps < round($low * 1000) || $lead_ps > round($high * 1000)} {
          set verdict FAIL
          lappend lead_misses $sram
        }
      }
      puts [format "%s lead %s %s: %s clock %.3f ns, earliest of %d read-data registers %.3f ns at %s, lead %.3f ns (%s)" \
        $verdict $name $corner $sram $sram_arrival [dict size $registers] $first $first_pin $lead $window]
    }
  }
  set srams [llength [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
  if {!$srams || $clocked_srams != $srams} {
    fail "$clocked_srams of $srams SRAMs are clocked"
  }
  if {[info exists lead_misses]} {
    puts [format "FAIL clock_tree: lead outside %.2f to %.2f ns at %s for %d of %d SRAMs: %s" \
      [expr {$sram_lead - $sram_lead_tolerance}] [expr {$sram_lead + $sram_lead_tolerance}] $corner \
      [llength $lead_misses] $srams [join $lead_misses]]
    exit 1
  }
  if {$failed} {
    exit 1
  }
} message]} {
  fail "cannot run: $message"
}
exit 0
