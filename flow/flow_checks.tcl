source $::env(FLOW_DIR)/common.tcl

# A name in the mode's constraints that matches nothing stops the load.
set stage $::env(STAGE)
set mode $::env(MODE)
load_design $stage $::env(MODE_SDC)

set faults {}
set legalized [expr {$stage ne "5_global_place" && $stage ne "6_scan_chains"}]

# UNCONSTRAINED ENDPOINTS
# The timer also lists endpoints that only a set_max_delay from an unclocked input
# bounds. Such an endpoint counts as constrained once a timed path reaches it.
puts "== unconstrained endpoints, mode $mode"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::teeStringEnd]
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $log -> listed
set labels [regexp -all -line -inline {^  (\S+)$} $log]
if {[llength $labels] / 2 != $listed} {
  lappend faults "the list of unconstrained endpoints could not be read"
}
set open 0
foreach {line label} $labels {
  set object [get_pins -quiet $label]
  if {$object eq ""} {
    set object [get_ports -quiet $label]
  }
  set timed 0
  foreach end [find_timing_paths -to $object -path_delay max] {
    if {![$end is_unconstrained]} {
      set timed 1
    }
  }
  if {$timed} {
    puts "$label is bounded by a path delay"
  } else {
    incr open
  }
}
if {$open > 0} {
  lappend faults "$open unconstrained endpoints in mode $mode"
}

# MACROS
puts "== macros"
if {[catch {check_macros} message]} {
  lappend faults $message
}

# SUPPLIES
puts "== supplies"
if {[catch {check_supplies $legalized} message]} {
  lappend faults $message
}

# PLACEMENT
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend faults "$unplaced instances are not placed"
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "$stage in mode $mode: [llength $faults] flow checks failed"
}
puts "$stage in mode $mode: constraints match, every endpoint is constrained, macros legal, supplies connected"
