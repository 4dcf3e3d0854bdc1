if {$argc != 4} {
  puts stderr "usage: tclsh checks/scan_shift.tcl ORDER_FILE NETLIST TEMPLATE BENCH"
  exit 2
}
lassign $argv order_path netlist_path template_path bench_path

proc fail {message} {
  puts "FAIL scan_shift: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# The scan ports carry one chain each, on these clocks.
set clock_index {clk 0 reg_clk 1}

# CHAIN ORDER
# The stitching stage writes "chain N CLOCK LENGTH" and then one flop a line,
# first flop after scan_in first, with the database's escapes in its names.
set chains {}
set chain -1
set line_number 0
foreach line [split [read_file $order_path] \n] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number clock length]} {
    if {$number != $chain + 1} {
      fail "$order_path:$line_number: chain $number follows chain $chain"
    }
    if {![dict exists $clock_index $clock]} {
      fail "$order_path:$line_number: chain $number is on $clock, which has no scan clock port"
    }
    set chain $number
    dict set chains $chain clock $clock
    dict set chains $chain length $length
    dict set chains $chain flops {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain >= 0} {
    dict with chains $chain {
      lappend flops [regsub -all {\\(.)} $name {\1}]
    }
  } else {
    fail "$order_path:$line_number: cannot read '$line'"
  }
}
if {![dict size $chains]} {
  fail "$order_path holds no chain"
}
dict for {chain fields} $chains {
  if {[llength [dict get $fields flops]] != [dict get $fields length]} {
    fail "chain $chain lists [llength [dict get $fields flops]] flops, not [dict get $fields length]"
  }
}

# FINAL NETLIST
# Every flop of the order must be a functional scan flop of the final netlist, and every one of those must stand
# in exactly one chain. A spare group's register with every input on a tie cell is free and stands in no chain;
# one that an ECO connected is functional.
set netlist [read_file $netlist_path]
set modules [regexp -all -inline -line {^\s*module\s+(\w+)} $netlist]
if {[llength $modules] != 2} {
  fail "$netlist_path holds [expr {[llength $modules] / 2}] modules, not one flat top"
}
set top [lindex $modules 1]
set tie_nets {}
set scan_pins {}
foreach {-> cell name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $netlist] {
  set name [string trimleft $name \\]
  set connections {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    dict set connections $pin $net
  }
  if {[regexp {^sg13g2_tie(lo|hi)$} $cell]} {
    foreach net [dict values $connections] {
      dict set tie_nets $net 1
    }
  } elseif {[string match sg13g2_sdf* $cell]} {
    dict set scan_pins $name [dict remove $connections Q Q_N]
  }
}
set scan_flops {}
set free_spares {}
dict for {name inputs} $scan_pins {
  set free [regexp {^spare_\d+_\d+$} $name]
  foreach pin {D SCD SCE CLK RESET_B} {
    if {![dict exists $inputs $pin] || ![dict exists $tie_nets [dict get $inputs $pin]]} {
      set free 0
    }
  }
  if {$free} {
    lappend free_spares $name
  } else {
    dict set scan_flops $name 1
  }
}
if {![dict size $scan_flops]} {
  fail "$netlist_path holds no scan flop"
}
set placed {}
dict for {chain fields} $chains {
  foreach flop [dict get $fields flops] {
    if {$flop in $free_spares} {
      fail "chain $chain holds $flop, a free spare register with every input tied"
    }
    if {![dict exists $scan_flops $flop]} {
      fail "chain $chain flop $flop is not a scan flop of $netlist_path"
    }
    if {[dict exists $placed $flop]} {
      fail "$flop stands in chain [dict get $placed $flop] and in chain $chain"
    }
    dict set placed $flop $chain
  }
}
set missing {}
foreach flop [dict keys $scan_flops] {
  if {![dict exists $placed $flop]} {
    lappend missing $flop
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flops of $netlist_path stand in no chain, such as [lindex $missing 0]"
}

# BENCH
set lengths {}
set clocks {}
set flop_checks {}
dict for {chain fields} $chains {
  lappend lengths [dict get $fields length]
  lappend clocks [dict get $clock_index [dict get $fields clock]]
  set position 0
  foreach flop [dict get $fields flops] {
    lappend flop_checks "    check_flop($chain, $position, \"$flop\", dut.\\$flop .Q);"
    incr position
  }
}
set bench [string map [list \
  @TOP@ $top \
  @CHAINS@ [dict size $chains] \
  @LENGTHS@ [join $lengths ", "] \
  @ON_REG_CLK@ [join $clocks ", "] \
  @LONGEST@ [tcl::mathfunc::max {*}$lengths] \
  @FLOP_CHECKS@ [join $flop_checks \n]] [read_file $template_path]]
if {[regexp {@[A-Z_]+@} $bench field]} {
  fail "$template_path has $field, which this script does not fill"
}
file mkdir [file dirname $bench_path]
set channel [open $bench_path w]
puts -nonewline $channel $bench
close $channel

set free_spares [lsort -dictionary $free_spares]
puts "free spare registers, out of the chains: [llength $free_spares]"
for {set i 0} {$i < [llength $free_spares]} {incr i 8} {
  puts "  [lrange $free_spares $i [expr {$i + 7}]]"
}
set summary [lmap {chain fields} $chains {format "%d:%s:%d" $chain [dict get $fields clock] [dict get $fields length]}]
puts "scan_shift: [dict size $chains] chains of [dict size $placed] flops ($summary) written to $bench_path"
