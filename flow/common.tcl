source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
}

# A name in the constraints that matches nothing is an error here, where the
# timer itself only warns.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $log]
  if {$misses > 0} {
    error "$sdc: $misses names or constraints match nothing"
  }
  source $::env(RC_FILE)
}

proc load_design {stage {sdc ""}} {
  read_libraries
  read_db $::build/$stage.odb
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  read_constraints $sdc
  set_dont_use $::layout_dont_use
}

proc save_design {stage} {
  write_def $::build/$stage.def
  write_db $::build/$stage.odb
}

proc report_to {file script} {
  utl::teeFileBegin $::reports/$file
  uplevel 1 $script
  utl::teeFileEnd
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getClass] eq "CORE"} {
        return $site
      }
    }
  }
  error "no library has a core site"
}

# Every macro is fixed, on the manufacturing grid, inside the core and clear of
# the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch {FIRM LOCKED} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is not inside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro is placed"
  }
  foreach fault $faults {
    puts "Error: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults"
  }
  puts "[llength $macros] macros fixed, on the grid, inside the core, without overlap"
}

# Every supply pin of every cell and macro is on its net, and both nets are joined
# up to the block pins. Before legalization only the grid itself can be judged.
proc check_supplies {{legalized 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$legalized} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "every supply pin is connected, and the grid of each net is whole"
}
