source $::env(FLOW_DIR)/common.tcl

load_design 6_scan_chains

# NETS OVER THEIR LIMITS
estimate_parasitics -placement
repair_design

# SRAM INPUTS
# Repair takes the SRAM inputs only to their own slew limit. A write-data bit
# driven straight from an and-or-invert gate in the channel then has nothing left
# for the routed wire, and that gate has no larger size. Note that the SRAM
# library measures slew between other thresholds, so a 0.45 ns edge of a cell
# reads 0.60 ns at the SRAM pin. Every SRAM signal input above the aim gets a
# buffer of its own in front of the pin.
estimate_parasitics -placement
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {![get_property $pin is_clock] && $slew ne "" && $slew > $sram_input_slew} {
      lappend sram_inputs $pin
    }
  }
}
foreach pin $sram_inputs {
  insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name sram_input -net_name sram_input
}
puts "[llength $sram_inputs] SRAM inputs over $sram_input_slew ns buffered"

estimate_parasitics -placement
report_to 7_repair.rpt {
  puts "[llength $sram_inputs] SRAM inputs over $sram_input_slew ns buffered"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

save_design 7_repair
