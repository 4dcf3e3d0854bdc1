# Usage: openroad -exit checks/decap.tcl, with CHECK_DEF in the environment beside the flow's TECH_LEF, CELL_LEF
# and MACRO_LEFS.
set least_share 0.05

proc fail {message} {
  puts "FAIL decap: $message"
  exit 1
}

if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  # Standard-cell area leaves out macros, decap and fill, as sign-off's cell area does.
  set cell_area 0.0
  set decap_area 0.0
  set decap_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
      incr decap_cells
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cell_area == 0} {
    fail "no standard cell in $::env(CHECK_DEF)"
  }
  set share [expr {$decap_area / $cell_area}]
  set verdict [expr {$share >= $least_share ? "PASS" : "FAIL"}]
  puts [format "%s decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (least %.0f%%)" \
    $verdict $decap_cells $decap_area [expr {100 * $share}] $cell_area [expr {100 * $least_share}]]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  fail "cannot run: $message"
}
exit 0
