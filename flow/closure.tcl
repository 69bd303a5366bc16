source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/closure
file mkdir $out_dir

# Closure round after the ECO round: the mission mode's last setup, slew and load misses, each
# repaired on the routed wires' own parasitics before any other edit.
# In run signoff_sixth the ECO round ended both its passes with the same -0.025 ns on ten bank data
# registers and with four slew and load misses, which sign-off then read as well. Its repair of
# setup runs after its slew, load and buffering steps, which re-estimate every net that they touch
# from placement, and there it found no setup miss ('No setup violations found', RSZ-0098, in both
# passes). On that run's final database, with the routed parasitics alone, the same repair found
# the eleven endpoints and met them with two cells resized and one buffer. So each round here
# repairs setup first, then puts a strong buffer beside each driver that still misses a slew or
# load limit, then repairs hold, and wires again only what it touched. The bit clock's hold at the
# fast corner and the shift mode's hold follow in their own rounds (flow/bit_hold.tcl,
# flow/trunks.tcl).
define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/eco/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc {slow fast}
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

extract_routed routed

# weak drivers on the paths to the forwarded outputs
# Repair leaves these paths out (flow/cts.tcl), so a register moved far from its pad keeps a weak
# drive: in run signoff_seventh the ECO round's antenna step moved the packet pause register
# 836 um from its pad, and its output slewed 0.94 ns along that wire, for 0.00 ns of slack at
# slow. As in the ECO round, each cell output on such a path that slews over $weak_slew ns gets
# a strong buffer beside it, the output pads apart. The slews are the slow corner's own, which the
# mixed latency of the forwarded clocks does not touch.
set weak_slew 0.75
set forwarded_weak [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -to [get_ports $forwarded_outputs] -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]
        || [get_property $pin slew_max] <= $weak_slew
        || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set forwarded_weak [get_full_name $net] $net
    }
  }
}

# As in the ECO round: the forwarded outputs are timed one corner at a time, not here.
set_false_path -to [get_ports $forwarded_outputs]

# the round's hold repair leaves the bit clock out (flow/bit_hold.tcl times it at the fast corner
# alone); the reports time it again afterwards
proc closure_hold_repair {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -to [get_clocks clk_bit]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  unset_path_exceptions -hold -to [get_clocks clk_bit]
  set_case_analysis 0 [get_ports scan_en]
}

# The ECO round's detailed routing leaves the clock trunks' wires open where its changes lie near
# them (flow/trunks.tcl), and in run closure_trial the router then stopped on their pins
# (DRT-0206, in_core_clk and in_pkt_clk), so each round wires them again from their global routes.
set trunks [clock_trunk_nets]

set misses [report_figures closure before]
puts "closure: before [dict size $forwarded_weak] weak drivers on the paths to the forwarded outputs"
incr misses [dict size $forwarded_weak]
set route_violations 0
set closure_rounds 2
for {set round 1} {$round <= $closure_rounds && $misses > 0} {incr round} {
  remove_fillers
  record_state
  routing_adjustments
  global_route -start_incremental
  begin_repair
  repair_timing -setup -setup_margin $setup_margin
  set drivers [electrical_drivers]
  dict for {name net} $drivers {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name closure_drive -net_name closure_drive_net
  }
  puts "closure: round $round, [dict size $drivers] drivers that miss a slew or load limit buffered"
  dict for {name net} $forwarded_weak {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name closure_forward -net_name closure_forward_net
  }
  puts "closure: round $round, [dict size $forwarded_weak] weak drivers to the forwarded outputs buffered"
  set forwarded_weak [dict create]
  closure_hold_repair
  end_repair
  legalize_changed
  unwire_touched $trunks
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
  set route_violations [route_changed]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_routed closure_$round
  set misses [report_figures closure "after round $round"]
}
write_db $out_dir/$design_name.odb
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out_dir/hold.rpt
puts "closure: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
