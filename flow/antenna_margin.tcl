source flow/settings.tcl
source flow/checks.tcl
source flow/incremental.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} else {
  set_thread_count $route_thread_count
}
set out_dir $build_dir/margin

# share of a rule at which a gate gets a diode
set antenna_margin 0.9
file mkdir $out_dir

# The antenna margin round, after the last round and before the GDS: a diode beside each gate
# whose unprotected antenna ratio on some layer comes within antenna_margin of the rule.
#  The router's check passes a net up to the rule itself and leaves out the cells' own Metal1.
#  The kit's deck, read in process order on the GDS of runs signoff_eighth and signoff_ninth (the
#  own check antenna-strict), found three nets that the router's check passed within 1% of the
#  rule and that break it by 0.1% to 1.9%: a hold buffer's input with a Metal2 ratio of 199.98
#  and the cells' Metal1 on top (203.85), a register-file net whose cumulative ratio reached
#  199.46 on Metal4 before its driver joined on Metal5 (200.21), and a bank register's input
#  (200.49 on Metal3).
#  repair_antennas -ratio_margin narrows only the partial ratios, not the cumulative one, so the
#  gates are found here from the router's own per-layer figures, and each gets a diode in the
#  manner of the SRAM edge diodes of the global-route stage.
define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/trunks/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
apply_fitted_rc {slow fast}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
# As in the ECO round: with both corners loaded the forwarded clocks' latency mixes them, so the
# forwarded outputs are timed one corner at a time by sign-off, not in this round's report (on
# the round's database of run signoff_tenth they read -2.324 ns of setup and -3.281 ns of hold
# here, and +0.082 ns of hold at the fast corner alone).
set_false_path -to [get_ports $forwarded_outputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Gate pins whose partial or cumulative ratio on some layer exceeds antenna_margin times the rule
# that applies there (the rule without diode where the net has no diffusion up to that layer).
# Every net's figures come from the router's checker (check_antennas -verbose); a figure line that
# is not read fails the stage.
proc near_antenna_pins {report margin} {
  set handle [open $report r]
  set pins [dict create]
  set pin ""
  set layer ""
  set ratio ""
  set lines 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^Pin: +(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^Layer: +(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio: +([-0-9.]+)} $line -> kind side value]} {
      set ratio $value
    } elseif {[regexp {^Required ratio: +([-0-9.]+) \((Gate area|Cumulative area|Side area|Cumulative side area)\)} $line -> required what]} {
      if {$ratio eq "" || $pin eq ""} {
        error "antenna margin: a required ratio without its figure in $report: $line"
      }
      incr lines
      if {$what in {{Gate area} {Cumulative area}} && $required > 0 && $ratio > $margin * $required} {
        set reason "$layer [string map {{Gate area} partial {Cumulative area} cumulative} $what] $ratio of $required"
        if {![dict exists $pins $pin]} {
          dict set pins $pin $reason
        }
      }
      set ratio ""
    }
  }
  close $handle
  if {$lines == 0} {
    error "antenna margin: no ratio read from $report"
  }
  puts "antenna margin: $lines ratios read, [dict size $pins] gate pins above [expr {round($margin * 100)}]% of a rule"
  return $pins
}

remove_fillers
check_antennas -verbose -report_file $out_dir/antenna_all.rpt
set near [near_antenna_pins $out_dir/antenna_all.rpt $antenna_margin]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes {}
dict for {pin reason} $near {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna margin: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna margin: no net at $pin"
  }
  puts "antenna margin: $pin ([[$iterm getNet] getName]) $reason"
  lappend diodes [list $iterm $pin]
}

if {[llength $diodes] == 0} {
  puts "antenna margin: no gate within the margin, the database is kept"
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  write_db $out_dir/$design_name.odb
  exit
}

# The router's diode repair names a new diode ANTENNA_<n>, counting on from the first free number,
# and stops with a crash (signal 11 in RepairAntennas::setDiodeLoc) when a later number is taken,
# as where earlier rounds deleted diodes. The diodes are numbered again without gaps first.
proc renumber_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  set count 0
  foreach entry $diodes {
    if {![[lindex $entry 1] rename margin_renumber_[incr count]]} {
      error "antenna margin: diode [[lindex $entry 1] getName] not renamed"
    }
  }
  set count 0
  foreach entry $diodes {
    if {![[lindex $entry 1] rename ANTENNA_[incr count]]} {
      error "antenna margin: diode [[lindex $entry 1] getName] not renamed"
    }
  }
  puts "antenna margin: $count router diodes numbered 1 to $count"
}
renumber_diodes

record_state
global_route -start_incremental
set count 0
foreach entry $diodes {
  lassign $entry iterm pin
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set diode [odb::dbInst_create $block $diode_master margin_diode_$count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr count
}
global_connect
legalize_changed
# The clock trunks are wired again with the touched nets, as in the last round: the router's
# passes rework wires near the new diodes, and in run signoff_tenth, whose margin round left them
# out, sign-off found the core and packet clocks' trunks with partial parasitics.
set trunks [clock_trunk_nets]
unwire_touched $trunks
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
set route_violations [route_changed]
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    error "trunk [$net getName] has no wire"
  }
}
puts "margin: [llength $trunks] trunks routed again: [lmap net $trunks {$net getName}]"

filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

# the router's view after the round, and timing on the new wires
check_antennas -verbose -report_file $out_dir/antenna_after.rpt
set left [near_antenna_pins $out_dir/antenna_after.rpt $antenna_margin]
extract_routed margin 0
report_figures margin after
puts "margin: $count diodes, after route violations $route_violations antenna nets [check_antennas -report_file $out_dir/antenna.rpt], [dict size $left] gate pins still within the margin"
