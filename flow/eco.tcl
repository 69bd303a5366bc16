source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
# ECO_THREADS lets the round share the machine with another run
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/eco
file mkdir $out_dir

# ECO round on the routed database: timing from the routed wires, setup, hold, slew and load
# repair, and new wiring only for the nets whose pins were added, removed, moved or resized.
define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/route/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {slow fast}
# Buffers that the round adds drive routed wires, which run up to several times their placement
# estimate, so the two weakest buffers are barred here.
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# As in the clock-tree stage: the forwarded outputs are timed one corner at a time, not here.
set_false_path -to [get_ports $forwarded_outputs]

extract_routed routed
set misses [report_figures eco before]
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt

proc slow_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -corner slow -to $pin]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# Repair, legalization and new wiring run in passes. The round's own rerouting can lengthen nets:
# in run signoff_fourth it left 17 endpoints under -0.173 ns that its repair had met, and its own
# extraction afterwards read the same slack as sign-off. So a second pass follows where the first
# leaves a miss.
set eco_passes 2
for {set pass 1} {$pass <= $eco_passes && ($pass == 1 || $misses > 0)} {incr pass} {
  remove_fillers
  record_state

  global_route -start_incremental

  # antennas left by the routing stage
  # Repair on the routed wires drops the wire of each net that gets a diode, so those nets are
  # wired again below with the others.
  if {$pass == 1} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  }

  # repair on the extracted parasitics
  # scan_en is held at 0 for setup, as in sign-off's mission mode, and left free for hold. The mission
  # mode switches the scan data checks off, so the shift paths are repaired in the next round
  # (flow/trunks.tcl), in the shift mode.
  # Slew and load are repaired with a margin of 10%: in run signoff_fourth twelve SRAM data inputs
  # ended at 0.613 ns against the macro's 0.595 ns, and two loads 2% to 7% over their limits.
  begin_repair
  repair_design -slew_margin 10 -cap_margin 10

  # The resizer counts antenna diodes as loads, which sign-off's fanout check leaves out, so
  # repair_design split nets that sign-off passes with eight loads or fewer. In run signoff_fourth
  # those fanout buffers (sg13g2_buf_1) then drove routed wires at 2.1 to 2.2 ns a stage and took
  # the bank data registers to -1.91 ns, so those that this round added are taken out again.
  set fanout_buffers [lmap cell [get_cells -quiet fanout*] {
    expr {[dict exists $::place_before [get_full_name $cell]] ? [continue] : [get_full_name $cell]}
  }]
  if {[llength $fanout_buffers]} {
    remove_buffers {*}$fanout_buffers
  }
  puts "eco: [llength $fanout_buffers] fanout buffers removed"

  # slew and load misses on detoured nets
  # Some routed nets run several times their placement length (0.28 pF over 180 um in run
  # signoff_second), and the resizer, which plans its buffers on a Steiner tree, leaves them alone.
  # Each driver that still misses gets a strong buffer beside it, which then drives the long wire.
  set detoured [electrical_drivers]
  dict for {name net} $detoured {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive -net_name eco_drive_net
  }
  puts "eco: [dict size $detoured] detoured nets buffered at their drivers"

  # weak drivers on routed wires in the paths that miss
  # The resizer estimates a net that it resizes from placement, so a weak cell driving a long routed
  # wire keeps its size: in run signoff_fourth the worst mission path ran through a register and an
  # inverter of the smallest size driving about 280 fF each, with output slews of 1.8 ns (1.5 and
  # 2.4 ns of delay). On each path that misses the margin, every cell output slewing more than
  # $weak_slew ns gets a strong buffer beside it, which then drives the wire. This runs ahead of
  # the resizer, while every net still has its extracted parasitics.
  set weak_slew 0.75
  set weak_drivers [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]
          || [get_property $pin slew_max] <= $weak_slew} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set weak_drivers [get_full_name $net] $net
      }
    }
  }
  dict for {name net} $weak_drivers {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_weak -net_name eco_weak_net
  }
  puts "eco: [dict size $weak_drivers] weak drivers on missing paths buffered"

  repair_timing -setup -setup_margin $setup_margin

  # hold into the bit clock's registers, at the slow corner
  # A delay cell goes in front of each such pin until the slow corner meets the margin, while its
  # setup keeps a nanosecond. The fast corner needs about half that delay (-0.27 ns against -0.60 ns
  # in run signoff_second), so it is met as well.
  set bit_pins [lmap path [find_timing_paths -path_delay min -corner slow -to [get_clocks clk_bit] -slack_max $hold_margin -group_path_count 1000] {
    get_property $path endpoint
  }]
  set delay_cells 0
  set bit_worst 1e9
  foreach pin $bit_pins {
    for {set i 0} {$i < 4 && [slow_slack $pin min] < $hold_margin && [slow_slack $pin max] > $setup_margin + 1.0} {incr i} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco_bit_hold -net_name eco_bit_hold_net
      incr delay_cells
    }
    set bit_worst [expr {min($bit_worst, [slow_slack $pin min])}]
  }
  puts "eco: [llength $bit_pins] bit clock pins, $delay_cells delay cells, worst hold now [format %.3f $bit_worst] ns at slow"

  # the other hold checks at both corners
  # The bit clock's stay out from here on, since with both corners loaded it takes the slow corner's
  # latency up to its divider at the fast corner too (about 3 ns of false hold misses).
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -to [get_clocks clk_bit]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports scan_en]
  end_repair

  legalize_changed
  unwire_touched
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

  set route_violations [route_changed]

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  write_db $out_dir/$design_name.odb

  extract_routed eco_$pass
  set misses [report_figures eco "after pass $pass"]
}
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out_dir/hold.rpt
puts "eco: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
