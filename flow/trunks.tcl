source flow/settings.tcl
source flow/checks.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/trunks
file mkdir $out_dir

# clock trunks routed again after the ECO round
# The round's detailed routing reworks the trunks' wires where its changes lie near them, and in
# run signoff_fourth it left the core clock's and the SPI clock's trunk open at sign-off (a lone
# Metal2 piece beside the root buffer's input, and shorts at the SPI clock pad's pin), while the
# router counted no violation. Each trunk is therefore wired again from its global route.
read_db $build_dir/eco/$design_name.odb
set block [ord::get_db_block]

set trunks {}
foreach port $clock_ports {
  set net [[pad_net $port p2c] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} {
    error "trunk [$net getName] has no non-default rule"
  }
  lappend trunks $net
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
routing_adjustments
global_route -start_incremental
foreach net $trunks {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter $detail_route_iterations \
  -verbose 1
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0} {
  error "detailed routing left $route_violations violations (see $out_dir/drc.rpt)"
}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    error "trunk [$net getName] has no wire"
  }
}
puts "trunks: [llength $trunks] routed again: [lmap net $trunks {$net getName}]"

global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb
check_antennas -report_file $out_dir/antenna.rpt
