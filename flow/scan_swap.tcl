source $::env(FLOW_DIR)/common.tcl

load_design 2_floorplan

# SCAN FLOPS
# Every flop becomes its scan twin with the same name and connections. The masters
# differ in their pins, so each flop is made anew rather than swapped in place.
# Scan data stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCE] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
puts "$swapped flops swapped to scan flops"
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

save_design 3_scan_swap
