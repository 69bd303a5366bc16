source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
set out_dir $build_dir/place
file mkdir $out_dir

foreach lib $corner_libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design_name.odb
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {}

# scan flops go in before the grid, on which scan_replace fails, and before the constraints, which name their pins
scan_replace
read_constraints constraints/func.sdc
check_constrained 0

source flow/pdn.tcl
check_supplies
check_macros

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
write_db $out_dir/global.odb

# Synthesis leaves one tie cell of each kind for the whole design (3,711 and 1,507 loads at the
# freeze), whose nets would span the core and cross the middle bank rows. Each load gets a tie
# cell of its own beside it.
repair_tie_fanout -separation $tie_separation [join $tie_high /]
repair_tie_fanout -separation $tie_separation [join $tie_low /]

source flow/scan.tcl

# the mission mode holds scan_en and test_mode constant, which would hide their nets from repair
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# A clean checkout's synthesis numbers its nets differently, so its placement differs too, and
# one such placement left a cell without a legal site in the default search (DPL-0036 on
# u_core.u_pkt_rx._47_): legalize searches wider when that happens.
legalize
global_connect
check_placement -verbose
check_constrained

write_db $out_dir/$design_name.odb
