source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
source flow/shift_hold.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/trunks
file mkdir $out_dir

# The last round on the routed database: hold of the shift paths, and the clock trunks routed again.
#  Shift hold: the mission mode switches the scan data checks off, so neither the clock-tree stage's
#    repair nor the ECO round sees the shift paths, and the shift session of flow/hold.tcl times
#    them only on placement estimates. Run signoff_fourth then missed shift hold by -0.199 ns at
#    the fast corner on 16 scan data pins of clock recovery's registers, where the routed clock
#    tree reaches neighbouring registers up to 0.5 ns apart. Here they are timed on the routed
#    wires in the shift mode at both corners and repaired, as in the shift session, with every
#    other hold check left out.
#  Trunks: the ECO round's detailed routing reworks the trunks' wires where its changes lie near
#    them, and in run signoff_fourth it left the core clock's and the SPI clock's trunk open at
#    sign-off (a lone Metal2 piece beside the root buffer's input, and shorts at the SPI clock
#    pad's pin), while the router counted no violation. Each trunk is therefore wired again from
#    its global route.
define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/bit_hold/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc {slow fast}
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
set ::clock_tree_built 1
read_constraints constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set trunks [clock_trunk_nets]

# only the scan data pins, the lockup latches' data pins and the scan outputs
shift_hold_only

proc report_shift_hold {label} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 -slack_max 0]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set worst "[format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
    } else {
      set worst met
    }
    puts "trunks: $label shift hold $corner worst $worst, [llength $paths] endpoints miss"
  }
}

extract_routed routed
report_shift_hold before

remove_fillers
record_state
routing_adjustments
global_route -start_incremental
begin_repair
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
end_repair
legalize_changed
unwire_touched $trunks
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

set route_violations [route_changed]
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    error "trunk [$net getName] has no wire"
  }
}
puts "trunks: [llength $trunks] routed again: [lmap net $trunks {$net getName}]"

filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

extract_routed shift 0
report_shift_hold after
puts "trunks: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
