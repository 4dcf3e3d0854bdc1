source $::env(SETTINGS)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# VIEWS
# The first Liberty file sets the units, and the macros come last.
read_liberty {*}$::env(SLOW_LIBS)
set_dont_use $synth_dont_use
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# DESIGN
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -group 8

# The wrappers' clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# A constraint that fails here is only a warning, so the core clock is held to the
# period that make read in the design description.
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} {
  error "the constraints create no clock clk"
}
set period [get_property $clocks period]
if {abs($period - $::env(CLK_PERIOD_NS)) > 1e-4} {
  error "clk has a period of $period ns in the constraints, not the design description's $::env(CLK_PERIOD_NS) ns"
}
puts "clk at $period ns"

synthesize -stages $::env(SYNTH_STAGES)
report_results > $reports/1_synth_results.rpt
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_estimate > $reports/1_synth_estimate.rpt
write_netlist $netlist

# CELL COUNT AND AREA
set macros {}
set standard {}
foreach cell [get_cells *] {
  if {[lsearch -exact $::env(MACRO_CELLS) [get_property $cell ref_name]] >= 0} {
    lappend macros $cell
  } else {
    lappend standard $cell
  }
}
set logic 0
set standard_area 0.0
foreach cell $standard {
  set master [get_property $cell ref_name]
  set standard_area [expr {$standard_area + [get_property [get_lib_cells */$master] area]}]
  set plain 1
  foreach pattern [concat $synth_buffer_cells $synth_tie_cells] {
    if {[string match $pattern $master]} { set plain 0 }
  }
  incr logic $plain
}
set macro_area 0.0
foreach cell $macros {
  set macro_area [expr {$macro_area + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]
}

set summary ""
append summary [format "%-40s %12d\n" "standard cells" [llength $standard]]
append summary [format "%-40s %12d\n" "standard cells without buffers and ties" $logic]
append summary [format "%-40s %12d\n" "macros" [llength $macros]]
append summary [format "%-40s %12.1f um2\n" "standard-cell area" $standard_area]
append summary [format "%-40s %12.1f um2\n" "macro area" $macro_area]
puts -nonewline $summary
set report [open $reports/1_synth_area.rpt w]
puts -nonewline $report $summary
close $report
