# Usage: openroad -exit checks/spares.tcl, with CHECK_DEF and CHECK_CORNER in the environment beside the flow's
# TECH_LEF, CELL_LEF, MACRO_LEFS and <CORNER>_LIBS. Spare cells are named spare_GROUP_INDEX, their tie cells
# spare_GROUP_tie_INDEX.
set least_share 0.008
set most_share 0.015
set reach 150.0
set tie_loads 8
set tie_cell sg13g2_tielo
set kinds {NAND2 sg13g2_nand2_* inverter sg13g2_inv_* register sg13g2_sdfrbp_*}

proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc verdict {ok} {
  expr {$ok ? "PASS" : "FAIL"}
}

proc kind_of {inst} {
  foreach {kind pattern} $::kinds {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $kind
    }
  }
  return ""
}

if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env([string toupper $::env(CHECK_CORNER)]_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]

  # Groups, and the logic instances that the share counts: any cell with a signal pin, spares included.
  set groups {}
  set ties {}
  set logic 0
  foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    incr logic $signal
    if {[regexp {^spare_(\d+)_(tie_)?\d+$} [$inst getName] -> group tie]} {
      dict lappend groups $group $inst
      if {$tie ne ""} {
        dict lappend ties $group $inst
      }
    }
  }
  if {![dict size $groups]} {
    fail "no spare cell in $::env(CHECK_DEF)"
  }

  # CONTENTS
  # A group holds one tie-low and at least one cell of each kind. A spare is free while every input is on its
  # group's tie net, which holds the register in reset with its clock low, and used by an ECO once none is. A cell
  # with some inputs tied and some not is a fault. Used cells leave the share.
  set untied {}
  set faults {}
  set overloaded {}
  set counts {}
  foreach {kind pattern} $kinds {
    dict set counts $kind {free 0 used 0}
  }
  set used {}
  dict for {group members} $groups {
    set group_ties [expr {[dict exists $ties $group] ? [dict get $ties $group] : {}}]
    if {[llength $group_ties] != 1 || [[[lindex $group_ties 0] getMaster] getName] ne $tie_cell} {
      dict lappend faults $group "[llength $group_ties] tie cells, not one $tie_cell"
      continue
    }
    set tie_net [[[lindex $group_ties 0] findITerm L_LO] getNet]
    set loads [expr {$tie_net eq "NULL" ? 0 : [llength [$tie_net getITerms]] - 1}]
    if {$loads > $tie_loads} {
      lappend overloaded "[$tie_net getName] with $loads"
    }
    set found {}
    foreach inst $members {
      if {$inst in $group_ties} {
        continue
      }
      set kind [kind_of $inst]
      if {$kind eq ""} {
        dict lappend faults $group "[$inst getName] is a [[$inst getMaster] getName]"
        continue
      }
      dict set found $kind 1
      set loose {}
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr inputs
        if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$inputs && [llength $loose] == $inputs} {
        set state used
        lappend used [$inst getName]
      } elseif {[llength $loose]} {
        lappend untied {*}$loose
        continue
      } else {
        set state free
      }
      dict set counts $kind $state [expr {[dict get $counts $kind $state] + 1}]
    }
    foreach {kind pattern} $kinds {
      if {![dict exists $found $kind]} {
        dict lappend faults $group "no $kind"
      }
    }
  }
  set spares [expr {[llength [concat {*}[dict values $groups]]] - [llength $used]}]
  set share [expr {double($spares) / $logic}]

  # REACH
  # Every register outside the groups within reach of a group's centre.
  set centres {}
  set members {}
  dict for {group cells} $groups {
    set x 0.0
    set y 0.0
    foreach inst $cells {
      dict set members [$inst getName] 1
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    lappend centres [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  }
  set flops 0
  set farthest 0.0
  set farthest_flop ""
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [dict exists $members [$inst getName]]} {
      continue
    }
    incr flops
    lassign [centre $inst] x y
    set nearest inf
    foreach point $centres {
      lassign $point cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_flop [$inst getName]
    }
  }
  if {!$flops} {
    fail "no flop in $::env(CHECK_DEF)"
  }

  # RESULT
  set first_fault [expr {[dict size $faults] ? [lindex [dict keys $faults] 0] : ""}]
  puts [format "%s spares: %d groups, %d cells free, %.2f%% of %d logic cells (%.1f%% to %.1f%%); %d untied inputs%s" \
    [verdict [expr {$share >= $least_share && $share <= $most_share && ![llength $untied]}]] [dict size $groups] \
    $spares [expr {100 * $share}] $logic [expr {100 * $least_share}] [expr {100 * $most_share}] [llength $untied] \
    [expr {[llength $untied] ? ", such as [lindex $untied 0]" : ""}]]
  puts [format "%s spares: %d of %d groups without one tie-low, a NAND2, an inverter and a register%s" \
    [verdict [expr {![dict size $faults]}]] [dict size $faults] [dict size $groups] \
    [expr {[dict size $faults] ? ", such as group $first_fault: [join [dict get $faults $first_fault] {, }]" : ""}]]
  puts [format "%s spares: %d tie nets over %d loads%s" [verdict [expr {![llength $overloaded]}]] \
    [llength $overloaded] $tie_loads [expr {[llength $overloaded] ? ", such as [lindex $overloaded 0]" : ""}]]
  foreach {kind pattern} $kinds {
    puts [format "spares: %-8s %4d free, %d used by an ECO" $kind [dict get $counts $kind free] \
      [dict get $counts $kind used]]
  }
  puts "spares: [llength $used] cells used by an ECO[expr {[llength $used] ? ": [lsort $used]" : ""}]"
  puts [format "%s spares: farthest of %d flops %.1f um from a group (%s), at most %.0f um" \
    [verdict [expr {$farthest <= $reach}]] $flops $farthest $farthest_flop $reach]
  if {$share < $least_share || $share > $most_share || [llength $untied] || [dict size $faults] ||
      [llength $overloaded] || $farthest > $reach} {
    exit 1
  }
} message]} {
  fail "cannot run: $message"
}
exit 0
