# CORE PERIOD
# clk runs at the period that the design description gives it, which the testbench also runs at, so that each
# design's period stands in one place. DESIGN_DESCRIPTION names the description, design.json where it is unset.
set core_description design.json
if {[info exists ::env(DESIGN_DESCRIPTION)]} {
  set core_description $::env(DESIGN_DESCRIPTION)
}
set core_channel [open $core_description]
set core_description_text [read $core_channel]
close $core_channel
if {![regexp {\{[^{}]*"port"\s*:\s*"clk"[^{}]*\}} $core_description_text core_clock_entry] ||
    ![regexp {"period_ns"\s*:\s*([0-9]+(\.[0-9]+)?)[,\s\}]} $core_clock_entry -> core_period]} {
  error "$core_description gives no period_ns for clk"
}
