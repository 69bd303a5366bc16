source flow/settings.tcl

# The timer leaves out the clear-to-Q arcs, so sign-off never times spi_cs_n rising through the
# clear of the shift logic into a register that the clear does not reach. They are enabled here.
set sta_preset_clear_arcs_enabled 1

set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
if {[info exists ::env(CHECK_NETLIST)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design_name
} else {
  read_db $::env(CHECK_ODB)
  set clock_tree_built 1
}
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}

# registers of the SPI interface: those whose clear spi_cs_n drives, and those that only rst_n
# clears (held words, toggles and whatever feeds them)
set cleared {}
set clear_pins {}
set kept {}
set clock_pins {}
foreach register [all_registers -cells] {
  if {![string match u_core.u_spi_slave.* [get_full_name $register]]} {
    continue
  }
  set chip_select 0
  foreach pin [get_pins -of_objects $register] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "CLK"} {
      lappend clock_pins $pin
    }
    if {$port ne "RESET_B"} {
      continue
    }
    foreach source [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      if {[get_full_name $source] eq "spi_cs_n"} {
        set chip_select 1
        lappend clear_pins $pin
      }
    }
  }
  if {$chip_select} {
    lappend cleared $register
  } else {
    lappend kept $register
  }
}
puts "spi_clear: [llength $cleared] registers cleared by spi_cs_n, [llength $kept] cleared by rst_n alone"

# Before the clock tree the SPI registers take the insertion delay of a layout as an ideal
# latency, while spi_cs_n keeps its pin edge.
set clocks "propagated"
if {[info exists ::env(CHECK_NETLIST)]} {
  set clocks $::env(CHECK_CLOCKS)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {[string is double -strict $clocks]} {
    set_clock_latency $clocks [get_pins $clock_pins]
    set clocks "ideal, $clocks ns at the SPI registers"
  } else {
    error "CHECK_CLOCKS is propagated or a latency in ns, not $clocks"
  }
}

set verdict PASS
if {![llength $cleared] || ![llength $kept]} {
  puts "spi_clear: FAIL, the registers of u_core.u_spi_slave were not found"
  set verdict FAIL
}

# The clock pairs without a common period warn into each report on a layout's propagated clocks,
# and no path judged here joins two clocks, so the warning is kept out of the reports.
suppress_message STA 1010

# One line per endpoint. A line of any other form, or no path at all, fails, because either
# means the report no longer shows what is judged here.
foreach {delay check} {max setup min hold} {
  set report $out_dir/$check.end
  report_checks -path_delay $delay -from [get_ports spi_cs_n] -through [get_pins $clear_pins] -to $kept \
    -group_path_count 10000 -endpoint_path_count 1 -format end -digits 3 > $report
  report_checks -path_delay $delay -from [get_ports spi_cs_n] -through [get_pins $clear_pins] -to $kept \
    -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/$check.rpt

  set paths 0
  set negative 0
  set worst ""
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+Required\s+Actual$} $line]
        || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] || [regexp {^(max|min)_delay/(setup|hold) group clk_spi$} $line]} {
      continue
    }
    if {[regexp {^(\S+) \(\S+\) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint required arrival slack met]} {
      incr paths
      if {$slack < 0} {
        incr negative
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
      continue
    }
    puts "spi_clear: FAIL, unread line in $report: $line"
    set verdict FAIL
  }
  close $handle
  if {$paths == 0} {
    puts "spi_clear $check $corner: FAIL, no path from spi_cs_n through a clear pin"
    set verdict FAIL
    continue
  }
  if {$negative} {
    set verdict FAIL
  }
  puts [format "spi_clear %s %s: %d endpoints, %d negative, worst slack %s ns at %s (clocks %s)" $check $corner $paths $negative \
    [lindex $worst 0] [lindex $worst 1] $clocks]
}
puts "SPI CLEAR TIMING $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
