# Steps shared by the rounds on the routed database (flow/eco.tcl and flow/trunks.tcl): parasitics
# of the routed wires, the state before an edit, legalization of new and resized cells only, new
# wiring for the nets that an edit touched, and the router's passes with antenna repair.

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

# Hold repair in the shift mode sees only the scan data pins, the lockup latches' data pins and the
# scan outputs: every other hold check is set false, since such a session does not time the mission
# mode's setup.
proc shift_hold_only {} {
  set other_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set latch [expr {[$master getName] eq $::lockup_latch}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ($pin in {D RESET_B GATE SCE} && !$latch)} {
        lappend other_pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  puts "hold: [llength $other_pins] mission data, reset and macro pins left out"
  set_false_path -hold -to $other_pins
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

# Only new and resized cells are legalized: the others are locked meanwhile, so that their wires stay.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::place_before $name]
        && [lindex [dict get $::place_before $name] 0] eq [[$inst getMaster] getName]} {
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
# A round that leaves as many nets as the one before ends the repair: in run signoff_sixth the
# pad net in_scan_in[0] kept its violation through three rounds in each of three stages, with a
# new diode each time that the router joined only on Metal3, at five minutes a round.
proc route_changed {} {
  set block [ord::get_db_block]
  detailed_route \
    -output_drc $::out_dir/drc.rpt \
    -droute_end_iter $::detail_route_iterations \
    -verbose 1
  set previous -1
  for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $::out_dir/antenna_$round.rpt]
    puts "incremental: antenna round $round, $antenna_nets nets break a rule"
    if {$antenna_nets == 0 || $antenna_nets == $previous
        || ![repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30]} {
      break
    }
    set previous $antenna_nets
    global_connect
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
