# Usage: laypnr -exit tests/cases/spare_register_connected.tcl, with CASE_DB (a finished database) and CASE_OUT in
# the environment.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The register of spare group 5 takes test_mode at D, as an ECO would connect it, and joins no chain. The ECO
# lifts dont_touch from the tie net that it takes the pin from.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_5_\d+$} [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "[llength $registers] registers in spare group 5 of $::env(CASE_DB), not one"
}
set register [lindex $registers 0]
set data [$register findITerm D]
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect [$block findNet test_mode]
puts "spare_register_connected: [$register getName]/D on test_mode"
write_db $::env(CASE_OUT)
