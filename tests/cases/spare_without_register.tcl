# Usage: openroad -exit tests/cases/spare_without_register.tcl, with CASE_DEF (a finished layout) and CASE_OUT in
# the environment beside the flow's TECH_LEF, CELL_LEF and MACRO_LEFS.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Spare group 5 loses its register, and keeps its NAND2, inverter and tie cell.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_5_\d+$} [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "[llength $registers] registers in spare group 5 of $::env(CASE_DEF), not one"
}
set register [lindex $registers 0]
puts "spare_without_register: [$register getName] ([[$register getMaster] getName]) removed"
odb::dbInst_destroy $register
write_def $::env(CASE_OUT)
