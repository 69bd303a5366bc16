# Steps shared by the rounds on the routed database (flow/eco.tcl, flow/closure.tcl,
# flow/bit_hold.tcl and flow/trunks.tcl): parasitics of the routed wires, the state before an edit,
# legalization of new and resized cells only, new wiring for the nets that an edit touched, and the
# router's passes with antenna repair.

# parasitics of the routed wires, one copy a corner (both, or one in a session of one corner)
# Sign-off extracts with the kit flow's rules and scales the capacitance by 1.12 at the slow corner
# (maximum RC) and by 0.88 at the fast one (minimum RC), so each corner reads such a copy.
# Extraction puts each wire in tree order, which the detailed router reads back wrongly where a turn
# ends in an extension (DRT-1010, 'unsupported non-orthogonal wire'), so with keep_wires the routed
# wires are kept aside as global wires meanwhile and put back unchanged.
proc extract_routed {name {keep_wires 1} {corners {slow fast}}} {
  set block [ord::get_db_block]
  set wired {}
  if {$keep_wires} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        [odb::dbWire_create $net 1] append $wire
        lappend wired $net
      }
    }
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  set input [open $::out_dir/$name.spef]
  set text [read $input]
  close $input
  foreach corner $corners {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set output [open $::out_dir/${name}_$corner.spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $output
    if {[llength $corners] > 1} {
      read_spef -corner $corner $::out_dir/${name}_$corner.spef
    } else {
      read_spef $::out_dir/${name}_$corner.spef
    }
  }
  foreach net $wired {
    set kept [$net getGlobalWire]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net 0] append $kept
    odb::dbWire_destroy $kept
  }
}

# the nets from the clock pads to the first buffer level, each on its non-default rule
proc clock_trunk_nets {} {
  set trunks {}
  foreach port $::clock_ports {
    set net [[pad_net $port p2c] getNet]
    if {[$net getNonDefaultRule] eq "NULL"} {
      error "trunk [$net getName] has no non-default rule"
    }
    lappend trunks $net
  }
  return $trunks
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# each signal net's pins and each instance's master and place before an edit (fillers removed)
proc record_state {} {
  set block [ord::get_db_block]
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
  set ::place_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::place_before [$inst getName] [cell_state $inst]
  }
}

# Repair on a routed block: the resizer estimates each net that it changes from an incremental
# global route, whose guides no longer reach every pin after antenna repair moved gates (GRT-0304),
# and it stops (RSZ-0074). It is told that the block is unrouted, so changed nets are estimated from
# placement with the fitted wire values and every other net keeps its extracted parasitics.
proc begin_repair {} {
  est::set_parasitics_src placement
  rename ::design_is_routed ::design_is_routed_kit
  proc ::design_is_routed {args} {
    return 0
  }
}
proc end_repair {} {
  rename ::design_is_routed {}
  rename ::design_is_routed_kit ::design_is_routed
}

# Only new, resized and moved cells are legalized: the others are locked meanwhile, so that their
# wires stay.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::place_before $name]
        && [dict get $::place_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets to wire again: new nets, nets whose pin list changed, nets of moved or resized cells, and
# the nets given; their wires are removed, and the count of touched nets is returned
proc unwire_touched {{also {}}} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net $also {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::place_before $name] || [dict get $::place_before $name] ne [cell_state $inst]} {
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
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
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
  puts "incremental: [dict size $touched] nets touched, $unwired wires removed"
  return [dict size $touched]
}

# the router's passes, then antennas on the new wires: diodes and a pass of the router where they
# went in, round after round while fewer nets break a rule and diodes still go in (run
# signoff_third ended its routing stage with 23 such nets, six of them seen by sign-off); the
# round fails on a routing violation or an unwired net
# A round that leaves as many nets as the one before ends the diode rounds: in run signoff_sixth the
# pad net in_scan_in[0] kept its violation through three rounds in each of three stages, with a
# new diode each time that the router joined only on Metal3, at five minutes a round. Such nets then
# get their gates moved to free room (move_antenna_gates) and the rounds go on once more.
proc route_changed {} {
  set block [ord::get_db_block]
  detailed_route \
    -output_drc $::out_dir/drc.rpt \
    -droute_end_iter $::detail_route_iterations \
    -verbose 1
  set previous -1
  set moved 0
  for {set round 1} {$round <= $::eco_antenna_rounds + $moved} {incr round} {
    set antenna_nets [check_antennas -report_file $::out_dir/antenna_$round.rpt]
    puts "incremental: antenna round $round, $antenna_nets nets break a rule"
    if {$antenna_nets == 0} {
      break
    }
    if {$antenna_nets == $previous} {
      if {$moved || [move_antenna_gates $::out_dir/antenna_$round.rpt] == 0} {
        break
      }
      set moved 1
      set previous -1
    } else {
      if {![repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30]} {
        break
      }
      set previous $antenna_nets
      global_connect
    }
    detailed_route \
      -output_drc $::out_dir/drc.rpt \
      -droute_end_iter $::detail_route_iterations \
      -verbose 1
  }
  set route_violations [drt::detailed_route_num_drvs]
  if {$route_violations > 0} {
    error "detailed routing left $route_violations violations (see $::out_dir/drc.rpt)"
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
  return $route_violations
}

# nets whose pins miss a slew or load limit, each with a single driver
# The pads' outside pins are left out: their limits are held to the tables' range in sign-off. Their
# core-side pins stay in, since run signoff_seventh missed the slew limit at the test-mode input
# pad's output to the core (1.662 ns against 1.2 at slow), which every round had passed over.
proc electrical_drivers {} {
  tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators}
  set drivers [dict create]
  foreach line [split $electrical "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ([string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
                       && [string match */pad $name])} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] == 1} {
      dict set drivers [get_full_name $net] $net
    }
  }
  return $drivers
}

# worst slacks, endpoints that miss, and the electrical misses in the mission mode, each line
# headed by the stage; returns the count of misses
# The bit clock's hold at the fast corner is left out: with both corners loaded it takes the slow
# corner's latency up to its divider.
proc report_figures {stage label} {
  set misses 0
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
    puts "$stage: $label $check $corner worst $worst, [llength $paths] endpoints miss"
    incr misses [llength $paths]
  }
  set drivers [electrical_drivers]
  puts "$stage: $label [dict size $drivers] nets miss a slew or load limit inside the pad ring"
  incr misses [dict size $drivers]
  report_tns
  puts "$stage: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  return $misses
}

# gates whose pins break an antenna rule, by net, from a report of check_antennas
proc antenna_gates {report} {
  set input [open $report]
  set text [read $input]
  close $input
  set gates [dict create]
  set net ""
  set inst ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set inst ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+} $line -> inst]} {
    } elseif {[string match {*(VIOLATED)*} $line] && $net ne "" && $inst ne ""} {
      if {![dict exists $gates $net] || $inst ni [dict get $gates $net]} {
        dict lappend gates $net $inst
      }
    }
  }
  return $gates
}

# the point nearest to (x, y), on a 10 um grid within 600 um, that lies inside the core and at
# least room_um from every placement blockage and macro; empty where there is none
proc free_room_near {x y room_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set room [expr {round($room_um * $dbu)}]
  set rects {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set step [expr {10 * $dbu}]
  set best {}
  set best_distance 1e18
  for {set i -60} {$i <= 60} {incr i} {
    for {set j -60} {$j <= 60} {incr j} {
      set px [expr {$x + $i * $step}]
      set py [expr {$y + $j * $step}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance >= $best_distance
          || $px < [$core xMin] + $room || $px > [$core xMax] - $room
          || $py < [$core yMin] + $room || $py > [$core yMax] - $room} {
        continue
      }
      set clear 1
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$px > $x0 - $room && $px < $x1 + $room && $py > $y0 - $room && $py < $y1 + $room} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

# a buffer, inverter or delay cell: one input and one output
proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}
}

# Repeaters on the wire from a driver to a gate that must stay where it is (a register, or one of
# several loads): a buffer every $antenna_run um on the straight line from the gate to the driver,
# so that no run of lower metal to a gate grows long enough to break the rule. In run
# signoff_eighth the reset of the packet pause register, beside its pad, ran 823 um on Metal2 from
# its driver and broke the rule at 506 against 200, and the diodes beside the register were joined
# to it only on Metal3. Returns the count of buffers added.
set antenna_run 250
set antenna_repeater sg13g2_buf_2
proc antenna_repeaters {net insts x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
      lappend diodes [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] ni $insts} {
      continue
    }
    lassign [$iterm getAvgXY] found gate_x gate_y
    if {!$found} {
      set box [$inst getBBox]
      set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set count [expr {int(ceil($length / $::antenna_run)) - 1}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / ($count + 1)}]
      set location [list [expr {($gate_x + ($x - $gate_x) * $fraction) / double($dbu)}] \
                         [expr {($gate_y + ($y - $gate_y) * $fraction) / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $::antenna_repeater -net [get_nets -of_objects $pin] \
                    -load_pins $pin -location $location -buffer_name antenna_repeater -net_name antenna_run]
      set pin [get_pins [get_full_name $buffer]/A]
      incr added
    }
    puts "incremental: antenna net [$net getName]: $count repeaters from [$inst getName] over\
      [format %.1f $length] um"
  }
  # the diodes beside the gate would hold the long run in place
  if {$added} {
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
  }
  return $added
}

# Nets that the diode rounds cannot mend: the net's diodes are taken out and each gate that breaks
# a rule is moved to free room, at least $antenna_room um from any blockage or macro, as near as
# there is such room to the net's driver; the net is then routed again and the diode rounds go
# on. In run signoff_sixth the scan input pad in_scan_in[0] faced an SRAM row and its first gate
# stood at the end of the channel between two SRAMs, with no room beside it: each diode went in
# 19 to 60 um away and was joined only on Metal3. On that run's final database the same net was
# mended by one diode once its gate stood in free room (run antenna_trial). A gate is moved only
# where it is its net's single load and a buffer, inverter or delay cell: in run signoff_seventh the
# ECO round moved the packet pause register, one of three reset loads of a placement buffer, 836 um
# away from its pad. Every other gate gets repeaters on its wire instead (antenna_repeaters).
# Returns the count of gates moved or repeated.
proc move_antenna_gates {report} {
  set block [ord::get_db_block]
  set gates [antenna_gates $report]
  record_state
  global_route -start_incremental
  set also {}
  set moved 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name insts} $gates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names net $name, which the block does not hold"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [$bterm getBBox]
    }
    if {$driver eq ""} {
      puts "incremental: antenna net $name has no driver, left as it is"
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell
            ? [$iterm getInst] : [continue]}
    }]
    set gate [lindex $loads 0]
    set x [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set y [expr {([$driver yMin] + [$driver yMax]) / 2}]
    if {[llength $loads] != 1 || [$gate getName] ni $insts || [$gate getPlacementStatus] ne "PLACED"
        || ![single_stage [$gate getMaster]]} {
      set added [antenna_repeaters $net $insts $x $y]
      if {$added} {
        incr moved
        lappend also $net
      } else {
        puts "incremental: antenna net $name has [llength $loads] loads, left as it is"
      }
      continue
    }
    set spot [free_room_near $x $y $::antenna_room]
    if {$spot eq ""} {
      puts "incremental: no free room near the driver of $name, left as it is"
      continue
    }
    set diodes 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_cell} {
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
    $gate setLocation {*}$spot
    incr moved
    puts "incremental: antenna net $name: $diodes diodes out, gate [$gate getName] moved to\
      [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] um"
    lappend also $net
  }
  if {$moved} {
    legalize_changed
  }
  unwire_touched $also
  # The router keeps the last report's name otherwise, and in run signoff_seventh it wrote its
  # congestion report over the antenna report of the round before.
  global_route -end_incremental -allow_congestion -congestion_report_file $::out_dir/congestion_antenna.rpt
  return $moved
}
