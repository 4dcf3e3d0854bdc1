# Usage: openroad -exit checks/spares.tcl, with CHECK_DEF and CHECK_CORNER in the environment beside the flow's
# TECH_LEF, CELL_LEF, MACRO_LEFS and <CORNER>_LIBS. Spare cells are named spare_GROUP_INDEX, their tie cells
# spare_GROUP_tie_INDEX.
set least_share 0.008
set most_share 0.015
set reach 150.0

proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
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
        dict set ties [$inst getName] 1
      }
    }
  }
  if {![dict size $groups]} {
    fail "no spare cell in $::env(CHECK_DEF)"
  }
  # A spare gate is free while every input is on a net that a tie cell of its group drives, and used by an ECO
  # once none is. A gate with some inputs tied and some not is a fault. Used gates leave the share.
  set untied {}
  set used {}
  dict for {group members} $groups {
    foreach inst $members {
      if {[dict exists $ties [$inst getName]]} {
        continue
      }
      set loose {}
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr inputs
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![dict exists $ties [[$driver getInst] getName]]} {
          lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$inputs && [llength $loose] == $inputs} {
        lappend used [$inst getName]
      } else {
        lappend untied {*}$loose
      }
    }
  }
  set spares [expr {[llength [concat {*}[dict values $groups]]] - [llength $used]}]
  set share [expr {double($spares) / $logic}]

  # Every flop within reach of a group's centre.
  set centres {}
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set flops 0
  set farthest 0.0
  set farthest_flop ""
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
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

  set verdict PASS
  if {$share < $least_share || $share > $most_share || [llength $untied] || $farthest > $reach} {
    set verdict FAIL
  }
  puts [format "%s spares: %d groups, %d cells free, %.2f%% of %d logic cells (%.1f%% to %.1f%%); %d untied inputs%s" \
    $verdict [dict size $groups] $spares [expr {100 * $share}] $logic [expr {100 * $least_share}] \
    [expr {100 * $most_share}] [llength $untied] [expr {[llength $untied] ? ", such as [lindex $untied 0]" : ""}]]
  puts "spares: [llength $used] gates used by an ECO[expr {[llength $used] ? ": [lsort $used]" : ""}]"
  puts [format "%s spares: farthest of %d flops %.1f um from a group (%s), at most %.0f um" \
    $verdict $flops $farthest $farthest_flop $reach]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  fail "cannot run: $message"
}
exit 0
