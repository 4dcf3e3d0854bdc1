# Usage: sta -no_init -exit checks/views_flat.tcl, with VIEW_CORNER (slow, typ or fast), VIEW_NETLIST, VIEW_SPEF,
# VIEW_SDC and VIEW_FLAT (the table to write) in the environment beside the flow's DESIGN and <CORNER>_LIBS.
set inputs {fft_valid fft_last fft_i[*] fft_q[*] bmp_ready reg_req reg_we reg_addr[*] reg_wdata[*]}
set outputs {fft_ready bmp_valid bmp_last bmp_data[*] trig_hit trig_bin[*] reg_ack reg_rdata[*]}

proc fail {message} {
  puts "FAIL views_flat: $message"
  exit 1
}

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# Worst figure at each capture clock over the checks that the port's data reaches: setup as data delay less
# clock latency plus setup time, hold as clock latency less data delay plus hold time. Uncertainty, clock
# reconvergence and the input delay stay out of both, as a timing model leaves them to the parent.
proc input_figures {port transition side} {
  set found {}
  foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set start [[$end path] start_path]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    set clock [get_name [$end target_clk]]
    if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
      dict set found $clock $value
    }
  }
  return $found
}

if {[catch {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set clocks {}
  foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
      fail "[get_name $clock] does not rise at 0"
    }
    lappend clocks [get_name $clock]
  }
  set rows {}

  # INPUTS
  set ports [get_ports $inputs]
  if {[llength $ports] == 0} {
    fail "no input port matches $inputs"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set any 0
    foreach {check side} {setup max hold min} {
      foreach transition {rise fall} {
        dict for {clock value} [input_figures $port $transition $side] {
          lappend rows [list $check $name $clock $transition [ns $value] -]
          set any 1
        }
      }
    }
    if {!$any} {
      lappend rows [list setup $name - - none -]
    }
  }

  # OUTPUTS
  # Clock to output is the arrival at the port after the launching edge at 0, with the port's load.
  set ports [get_ports $outputs]
  if {[llength $ports] == 0} {
    fail "no output port matches $outputs"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set load [format %.5f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]]
    set any 0
    foreach {check side} {clock_to_output_max max clock_to_output_min min} {
      foreach transition {rise fall} {
        foreach clock $clocks {
          set end [lindex [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $side] 0]
          if {$end ne ""} {
            lappend rows [list $check $name $clock $transition [ns [$end data_arrival_time]] $load]
            set any 1
          }
        }
      }
    }
    if {!$any} {
      lappend rows [list clock_to_output_max $name - - none $load]
    }
  }

  # CLOCK INSERTION
  # Earliest and latest rising arrival over every register and SRAM clock pin of each clock.
  foreach clock $clocks {
    with_output_to_variable report [list report_clock_latency -clock $clock -digits 5]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> earliest latest]} {
      fail "no latency reported for $clock"
    }
    lappend rows [list insertion_min $clock $clock rise $earliest -]
    lappend rows [list insertion_max $clock $clock rise $latest -]
  }

  set file [open $::env(VIEW_FLAT) w]
  puts $file [join {corner check port clock transition value_ns load_pf} "\t"]
  foreach row $rows {
    puts $file [join [concat $corner $row] "\t"]
  }
  close $file
  puts "views_flat: [llength $rows] figures at $corner written to $::env(VIEW_FLAT)"
} message]} {
  fail "cannot run: $message"
}
exit 0
