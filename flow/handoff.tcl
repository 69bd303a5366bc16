source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
set_thread_count $thread_count
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# The views for chip integration, from the final database: the netlist with and without supply
# pins, the abstract and the extracted wires in the views session, the SDC of each mode, and the
# timing model of each corner in a session of that corner alone. With both corners loaded the fast
# corner's model takes slow delays in places (a divided clock's latency up to its divider), which
# would hide hold misses at the next level.
set session $::env(HANDOFF_SESSION)

# corners as sign-off names them, with the extracted capacitance scaled as for sign-off
set handoff_corners [list slow $slow_corner fast $fast_corner]

if {$session eq "views"} {
  define_corners slow fast
  foreach {name corner} $handoff_corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $corner_libs([dict get $handoff_corners [expr {[string match sdc_* $session] ? "slow" : $session}]]) {
    read_liberty $lib
  }
}
read_db $build_dir/final/$design_name.odb

if {$session eq "views"} {
  write_verilog $out_dir/$design_name.v
  write_verilog -include_pwr_gnd $out_dir/${design_name}_pg.v
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
  extract_routed $design_name 0 {slow fast}
  file delete $out_dir/$design_name.spef
  exit
}

# each mode's constraints as one file, with the clocks propagated
if {[string match sdc_* $session]} {
  set mode [string range $session 4 end]
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -no_timestamp $out_dir/${design_name}_$mode.sdc
  exit
}

# The board's driving cell stays out of the model: the model would count the clock pads' driver
# into every arc, and the board's own drive belongs to the next level's constraints.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $out_dir/${design_name}_$session.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_name}_$session -cell_name $design_name $out_dir/${design_name}_$session.lib
