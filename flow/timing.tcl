source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/timing
file mkdir $out_dir

foreach lib $corner_libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/place/$design_name.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {}
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold.rpt

proc worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# setup of each clock's registers, and the total of the core's misses
set summary [open $out_dir/summary.txt w]
puts $summary "corner $slow_corner"
foreach clock {clk_core clk_pkt clk_spi clk_bit} {
  puts $summary "setup_wns_$clock [worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]]"
}
set total 0.0
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set total [expr {$total + [get_property $path slack]}]
}
puts $summary "setup_tns_clk_core [format %.3f $total]"
puts $summary "hold_wns [worst [find_timing_paths -path_delay min -group_path_count 1]]"
puts $summary "recovery_wns [worst [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1]]"

# port budgets
foreach {name ports} {
  packet_in {pkt_data[*] pkt_valid pkt_last}
  pause_out {pkt_pause}
  tdm_out {tdm_data[*] tdm_fsync}
  spi_in {spi_mosi spi_cs_n}
  spi_out {spi_miso}
} {
  set objects [get_ports $ports]
  foreach delay {max min} {
    if {[get_property [lindex $objects 0] direction] eq "input"} {
      set paths [find_timing_paths -path_delay $delay -from $objects -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -to $objects -group_path_count 1]
    }
    if {![llength $paths]} {
      error "port budget $name has no $delay path"
    }
    puts $summary "${name}_${delay} [worst $paths]"
    report_checks -path_delay $delay -through $objects -format full_clock_expanded >> $out_dir/ports.rpt
  }
}

# forwarded outputs with the latency of the forwarded clocks, whose output pad the ideal clock leaves out; the
# register clocks have no tree yet, so these read as an estimate
set_propagated_clock [get_clocks {clk_pkt clk_pkt_fwd clk_bit clk_tdm_fwd}]
puts $summary "pause_out_max_propagated [worst [find_timing_paths -path_delay max -to [get_ports pkt_pause] -group_path_count 1]]"
puts $summary "tdm_out_max_propagated [worst [find_timing_paths -path_delay max -to [get_ports {tdm_data[*] tdm_fsync}] -group_path_count 1]]"
close $summary

report_tns
report_wns
report_worst_slack -min
report_design_area
puts [exec cat $out_dir/summary.txt]
