set netlist $::env(EQUIVALENCE_NETLIST)

read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]

write_verilog [file rootname $netlist]_scan.v

# FUNCTIONAL COPY
# The scan outputs are stitched at placement and have no RTL counterpart, so they
# leave the copy that is proved.
set removed 0
foreach port [$block getBTerms] {
  if {[string match $::env(EQUIVALENCE_SCAN_OUTPUTS) [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  error "no port matches $::env(EQUIVALENCE_SCAN_OUTPUTS)"
}
puts "$removed scan outputs removed"
write_verilog $netlist
