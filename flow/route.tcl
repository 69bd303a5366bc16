source flow/settings.tcl
source flow/checks.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/route
file mkdir $out_dir

define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/global/$design_name.odb
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {slow fast}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# no fillers yet, so that antenna repair finds room for its diodes beside the gates
check_placement -verbose

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter $detail_route_iterations \
  -verbose 1
write_db $out_dir/detailed.odb

# antennas left on the routed wires get diodes and a second pass of the router where they went in
check_antennas -report_file $out_dir/antenna_first.rpt
if {[repair_antennas $antenna_cell -iterations 3 -ratio_margin 30]} {
  global_connect
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1
} else {
  puts "route: no antenna diodes added"
}

# The second pass reroutes some nets round the new diodes, and in run signoff_first 18 of them broke
# the rule again, so a last round protects them with a wider margin.
if {[repair_antennas $antenna_cell -iterations 1 -ratio_margin 50]} {
  global_connect
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1
}

# fillers last: they carry only the Metal1 rails, which the router left free (no decap cells on this kit)
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

check_antennas -report_file $out_dir/antenna.rpt
