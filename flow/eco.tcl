source flow/settings.tcl
source flow/checks.tcl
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

# parasitics of the routed wires
# Sign-off extracts with the kit flow's rules and scales the capacitance by 1.12 at the slow
# corner (maximum RC) and by 0.88 at the fast one (minimum RC), so each corner reads such a copy.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  set input [open $::out_dir/$name.spef]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set output [open $::out_dir/${name}_$corner.spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $::out_dir/${name}_$corner.spef
  }
}

# worst slacks, endpoints that miss, and the electrical misses
# The bit clock's hold at the fast corner is left out: with both corners loaded it takes the slow
# corner's latency up to its divider.
proc report_figures {label} {
  foreach {corner check delay} {slow setup max slow hold min fast hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 100000 -slack_max 0]
    if {$corner eq "fast"} {
      set paths [lmap path $paths {
        expr {[get_property [get_property $path endpoint_clock] name] eq "clk_bit" ? [continue] : $path}
      }]
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set worst "[format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
    } else {
      set worst met
    }
    puts "eco: $label $check $corner worst $worst, [llength $paths] endpoints miss"
  }
  report_tns
  puts "eco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# Extraction puts each wire in tree order, which the detailed router reads back wrongly where a turn
# ends in an extension (DRT-1010, 'unsupported non-orthogonal wire'), so the routed wires are kept
# aside as global wires meanwhile and put back unchanged.
set wired {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
    lappend wired $net
  }
}
extract routed
foreach net $wired {
  set kept [$net getGlobalWire]
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $kept
  odb::dbWire_destroy $kept
}
report_figures before
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt

# each signal net's pins and each instance's master and place before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# antennas left by the routing stage
# Repair on the routed wires drops the wire of each net that gets a diode, so those nets are
# wired again below with the others.
repair_antennas $antenna_cell -iterations 1 -ratio_margin 30

# repair on the extracted parasitics
# On a routed block the resizer estimates each net that it changes from an incremental global
# route, whose guides no longer reach every pin after antenna repair moved gates (GRT-0304), and it
# stops (RSZ-0074). It is told that the block is unrouted, so changed nets are estimated from
# placement with the fitted wire values and every other net keeps its extracted parasitics.
# scan_en is held at 0 for setup, as in sign-off's mission mode, and left free for hold so that
# shift paths get hold repair.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_kit
proc design_is_routed {args} {
  return 0
}
repair_design

# The resizer counts antenna diodes as loads, which sign-off's fanout check leaves out, so
# repair_design split nets that sign-off passes with eight loads or fewer. In run signoff_fourth
# those fanout buffers (sg13g2_buf_1) then drove routed wires at 2.1 to 2.2 ns a stage and took
# the bank data registers to -1.91 ns, so those that this round added are taken out again.
set fanout_buffers [lmap cell [get_cells -quiet fanout*] {
  expr {[dict exists $place_before [get_full_name $cell]] ? [continue] : [get_full_name $cell]}
}]
if {[llength $fanout_buffers]} {
  remove_buffers {*}$fanout_buffers
}
puts "eco: [llength $fanout_buffers] fanout buffers removed"

# slew and load misses on detoured nets
# Some routed nets run several times their placement length (0.28 pF over 180 um in run
# signoff_second), and the resizer, which plans its buffers on a Steiner tree, leaves them alone.
# Each driver that still misses gets a strong buffer beside it, which then drives the long wire.
# The pads' outside pins are left out: their limits are held to the tables' range in sign-off.
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators}
set detoured [dict create]
foreach line [split $electrical "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] == 1} {
    dict set detoured [get_full_name $net] $net
  }
}
dict for {name net} $detoured {
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive -net_name eco_drive_net
}
puts "eco: [dict size $detoured] detoured nets buffered at their drivers"

repair_timing -setup -setup_margin $setup_margin

# hold into the bit clock's registers, at the slow corner
# A delay cell goes in front of each such pin until the slow corner meets the margin, while its
# setup keeps a nanosecond. The fast corner needs about half that delay (-0.27 ns against -0.60 ns
# in run signoff_second), so it is met as well.
proc slow_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -corner slow -to $pin]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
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
rename design_is_routed {}
rename design_is_routed_kit design_is_routed

# Only new and resized cells are legalized: the others are locked meanwhile, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
      && [lindex [dict get $place_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to wire again: new nets, nets whose pin list changed, and nets of moved or resized cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter $detail_route_iterations \
  -verbose 1

# antennas on the new wires and those left by the routing stage: diodes and a pass of the router
# where they went in, round after round while nets still break a rule and diodes still go in
# (run signoff_third ended its routing stage with 23 such nets, six of them seen by sign-off)
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $out_dir/antenna_$round.rpt]
  puts "eco: antenna round $round, $antenna_nets nets break a rule"
  if {$antenna_nets == 0 || ![repair_antennas $antenna_cell -iterations 1 -ratio_margin 30]} {
    break
  }
  global_connect
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1
}
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0} {
  error "detailed routing left $route_violations violations (see $out_dir/drc.rpt)"
}
set unrouted {}
foreach net [$block getNets] {
  if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

extract eco
report_figures after
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out_dir/hold.rpt
puts "eco: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
