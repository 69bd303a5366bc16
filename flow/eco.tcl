source flow/settings.tcl
source flow/checks.tcl
set_thread_count $route_thread_count
set out_dir $build_dir/eco
file mkdir $out_dir

# ECO round on the routed database: timing from the routed wires, setup and hold repair, and
# new wiring only for the nets whose pins were added, removed, moved or resized.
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
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# parasitics of the routed wires, from the kit flow's extraction rules, for both corners
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_spef -corner slow $::out_dir/$name.spef
  read_spef -corner fast $::out_dir/$name.spef
}
extract routed
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# As in the clock-tree stage: the forwarded outputs are timed one corner at a time, not here, and
# scan_en is left free so that shift paths get hold repair.
set_false_path -to [get_ports $forwarded_outputs]
unset_case_analysis [get_ports scan_en]

# each signal net's pins and each instance's master and place before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
# Sizing and pin swaps only for setup. On the first routed database this call still stopped
# with RSZ-0074 ('failed to build tree from global routes'), as the full repair had: the guides
# that global_route -start_incremental restores do not cover every pin (GRT-0304), so the round
# does not finish yet (run signoff_first).
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement

# nets to wire again: new nets, nets whose pin list changed, and nets of moved or resized cells
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $place_before [$inst getName]] || [dict get $place_before [$inst getName]] ne $now} {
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
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
set_case_analysis 0 [get_ports scan_en]

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter $detail_route_iterations \
  -verbose 1
check_antennas -report_file $out_dir/antenna_first.rpt
# a second pass of the router only where diodes went in
if {[repair_antennas $antenna_cell -iterations 3 -ratio_margin 30]} {
  global_connect
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1
} else {
  puts "route: no antenna diodes added"
}

filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

extract eco
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $out_dir/antenna.rpt
