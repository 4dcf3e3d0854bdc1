# Usage: openroad -exit tests/cases/sram_clock_early.tcl, with CASE_DEF (a routed layout) and CASE_OUT in the
# environment beside the flow's TECH_LEF, CELL_LEF and MACRO_LEFS.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Bank 5's SRAM takes its clock from the top of its bank's tree, past its leaf and the tree's buffers, so that it
# leads its read-data registers by some tenths of a nanosecond while every other SRAM keeps its lead. The two nets
# that change lose their wires and are timed without them.
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {(^|\.)g_bank\\?\[5\\?\]\.} [$inst getName]]} {
    continue
  }
  set inst
}]
if {[llength $srams] != 1} {
  error "[llength $srams] SRAMs of bank 5 in $::env(CASE_DEF), not one"
}
set sram [lindex $srams 0]
set pin [$sram findITerm A_CLK]
set leaf_net [$pin getNet]
set net $leaf_net
set inversions 0
while {[set driver [$net getFirstOutput]] ne "NULL" &&
       [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] found kind]} {
  if {$kind eq "inv"} {
    incr inversions
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$inversions % 2} {
  error "the top of the tree above [$sram getName] is inverted"
}
foreach changed [list $leaf_net $net] {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
$pin disconnect
$pin connect $net
puts "sram_clock_early: [$sram getName] clocked from [$net getName]"
write_def $::env(CASE_OUT)
