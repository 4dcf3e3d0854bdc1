source $::env(FLOW_DIR)/common.tcl
set final $::env(FINAL_DIR)
set name $::env(DESIGN)
set ::clock_tree_built 1

# LIBERTY
# One corner alone in the session, or the fast view takes the slow corner's clock-to-output and hides hold
# misses at the parent.
if {$::env(VIEW) eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_db $::build/11_finish.odb
  read_spef $final/${name}_$corner.spef
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $name $final/${name}_$corner.lib
  exit
}

# ABSTRACT AND PARASITICS
read_libraries
read_db $::build/11_finish.odb
source $::env(RC_FILE)
write_abstract_lef -bloat_occupied_layers $final/$name.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$name.spef

# CONSTRAINTS OF EACH MODE
# Written as the timer holds them on the final layout, with the port budgets' reference pins resolved.
foreach mode {func shift} {
  set_mode $mode
  read_constraints $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode -no_timestamp $final/${name}_$mode.sdc
}

# PIN ORDER
# Each port with its edge, layer and place, along each edge in the order the pins stand.
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set along [expr {$nearest in {south north} ? $x : $y}]
      lappend pins [list $nearest $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      break
    }
    break
  }
}
set file [open $final/$name.pins w]
puts $file [format "%-6s %-24s %-10s %10s %10s" edge pin layer x_um y_um]
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge along port layer x y
  puts $file [format "%-6s %-24s %-10s %10.3f %10.3f" $edge $port $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
