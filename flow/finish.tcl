source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/finish
file mkdir $out_dir

# The finishing round, after the antenna margin round and before the GDS, in two sessions.
#  setup: with both corners, the mission mode's setup misses that the margin round's diodes leave
#  are met by sizing and pin swaps alone, so that no new net needs the margin round again. In run
#  signoff_fifteenth the margin round's diodes left reg_file's slot-map read-back at -0.017 ns.
#  ports: with the fast corner alone, the hold of each forwarded output, which the other rounds
#  leave to sign-off because two corners mix the forwarded clocks' latency. An output that misses
#  gets a delay cell in front of the cell that drives its pad, so the strong pad driver stays. In
#  run signoff_fifteenth the closure round's buffer at the packet pause register, put in for the
#  output's slew, left its hold at -0.014 ns at fast with 1.19 ns of setup slack at slow.
set session $::env(FINISH_SESSION)
if {$session eq "setup"} {
  set corners {slow fast}
  set input $build_dir/margin/$design_name.odb
  set output $out_dir/setup.odb
} elseif {$session eq "ports"} {
  set corners fast
  set input $out_dir/setup.odb
  set output $out_dir/$design_name.odb
} else {
  error "FINISH_SESSION is setup or ports, not $session"
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs([set ${corner}_corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $corner_libs($fast_corner) {
    read_liberty $lib
  }
}
read_db $input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc $corners
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# forwarded outputs whose hold at this session's corner is under the margin
proc port_hold_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -to [get_ports $::forwarded_outputs] -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $::hold_margin] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $misses
}

# the cell pin that drives a net; the top-level port on it is left out
proc port_driver {net} {
  set drivers {}
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    error "finish: [get_full_name $net] has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

# the I/O cell on a port's net, besides its bond pad
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "finish: no port $port"
  }
  set names {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  if {[llength $names] != 1} {
    error "finish: $port reaches [llength $names] I/O cells"
  }
  return [get_cells $names]
}

# a search frees the paths of the one before, so the worst path is read out first
proc report_ports {label} {
  set worst [lindex [find_timing_paths -path_delay min -to [get_ports $::forwarded_outputs] -sort_by_slack] 0]
  set worst "[format %.3f [get_property $worst slack]] at [get_full_name [get_property $worst endpoint]]"
  set misses [port_hold_misses]
  puts "finish: $label forwarded output hold fast worst $worst, [llength $misses] under the margin"
  return $misses
}

if {$session eq "setup"} {
  set_false_path -to [get_ports $forwarded_outputs]
  extract_routed routed
  report_figures finish "before setup"
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0]
} else {
  extract_routed routed 1 fast
  set paths [report_ports before]
}

set route_violations 0
if {[llength $paths]} {
  remove_fillers
  record_state
  routing_adjustments
  global_route -start_incremental
  begin_repair
  if {$session eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
  } else {
    foreach miss $paths {
      set port [lindex $miss 0]
      set pad [pad_of $port]
      set pad_input [get_pins -of_objects $pad -filter "direction==input"]
      if {[llength $pad_input] != 1} {
        error "finish: the pad of $port has [llength $pad_input] inputs"
      }
      set driver [get_cells -of_objects [port_driver [get_nets -of_objects $pad_input]]]
      set driver_input [get_pins -of_objects $driver -filter "direction==input"]
      if {[llength $driver_input] != 1} {
        error "finish: the driver [get_full_name $driver] of $port's pad has [llength $driver_input] inputs"
      }
      insert_buffer -load_pins $driver_input -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name finish_port_hold \
        -net_name finish_port_hold_net
      puts "finish: $port [format %.3f [lindex $miss 1]] ns, delay cell in front of [get_full_name $driver_input]"
    }
  }
  end_repair
  legalize_changed
  unwire_touched [clock_trunk_nets]
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_$session.rpt
  set route_violations [route_changed]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
} else {
  puts "finish: $session, nothing to repair, the database is kept"
}
write_db $output

if {$session eq "setup"} {
  extract_routed setup 0
  report_figures finish "after setup"
} else {
  extract_routed ports 0 fast
  report_ports after
}
puts "finish: $session after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna_$session.rpt]"
