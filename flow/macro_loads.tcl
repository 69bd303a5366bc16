source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/loads
file mkdir $out_dir

# Macro outputs over their load limit after the last rounds. A macro output cannot be sized, so
# the single cell that it drives is moved along the line toward the pin, which shortens the
# macro's net and leaves the longer wire to that cell.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs([set ${corner}_corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/finish/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# forwarded outputs, timed one corner at a time in the finishing round
set_false_path -to [get_ports $forwarded_outputs]
extract_routed routed
report_figures loads before

# macro-driven nets with one load cell, and the place for that cell
set moves {}
dict for {name net} [electrical_drivers] {
  set dbnet [sta::sta_to_db_net $net]
  set driver {}
  set loads {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getPlacementStatus] ne "PLACED"} {
    puts "loads: $name has [llength $loads] loads, left as it is"
    continue
  }
  set load [lindex $loads 0]
  set box [$driver getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$load getLocation] load_x load_y
  set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]

  # the first spot at least a quarter nearer the pin
  set spot {}
  foreach fraction {0.5 0.35 0.65 0.2} {
    set candidate [free_room_near [expr {round($pin_x + $fraction * ($load_x - $pin_x))}] \
                     [expr {round($pin_y + $fraction * ($load_y - $pin_y))}] 5]
    if {$candidate ne ""} {
      lassign $candidate x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= 0.75 * $length} {
        set spot $candidate
        break
      }
    }
  }
  if {$spot eq ""} {
    puts "loads: no spot nearer the pin for the load of $name, left as it is"
    continue
  }
  lappend moves [list $name $load $spot]
}

set route_violations 0
if {[llength $moves]} {
  remove_fillers
  record_state
  routing_adjustments
  global_route -start_incremental
  foreach move $moves {
    lassign $move name load spot
    $load setLocation {*}$spot
    puts "loads: $name, [$load getName] moved to [expr {[lindex $spot 0] / double($dbu)}]\
      [expr {[lindex $spot 1] / double($dbu)}] um"
  }
  legalize_changed
  unwire_touched [clock_trunk_nets]
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
  set route_violations [route_changed]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
} else {
  puts "loads: no macro output over its limit, the database is kept"
}
write_db $out_dir/$design_name.odb

extract_routed after 0
report_figures loads after
puts "loads: after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt]"
