source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/bit_hold
file mkdir $out_dir

# Hold into the bit clock's registers at the fast corner, on the routed wires, in a session of
# that corner alone. With both corners loaded the divided bit clock takes the slow corner's
# latency up to its divider at the fast corner too, so the ECO round repairs these pins at the
# slow corner only; in run signoff_fifth two of them, 0.37 ns clear at slow, missed by up to
# -0.0095 ns at fast.
foreach lib $corner_libs($fast_corner) {
  read_liberty $lib
}
read_db $build_dir/closure/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc fast
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# only the bit clock's registers; the forwarded outputs are judged apart, as in the other repairs
set_false_path -hold -to [get_clocks {clk_core clk_pkt clk_spi}]
set_false_path -to [get_ports $forwarded_outputs]

proc report_bit_hold {label} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -slack_max 0]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set worst "[format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
  } else {
    set worst met
  }
  puts "bit_hold: $label hold fast worst $worst, [llength $paths] endpoints miss"
}

extract_routed routed 1 fast
report_bit_hold before

remove_fillers
record_state
routing_adjustments
global_route -start_incremental
begin_repair
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
end_repair
legalize_changed
# The ECO round's routing can leave a clock trunk open, which stops the router here
# (DRT-0206 on in_pkt_clk on run signoff_fifth's ECO database), so the trunks are wired again
# here too; the last round wires them once more after this round's routing.
unwire_touched [clock_trunk_nets]
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

set route_violations [route_changed]

filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

extract_routed bit 0 fast
report_bit_hold after
puts "bit_hold: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
