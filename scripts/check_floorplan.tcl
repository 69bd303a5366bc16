source flow/settings.tcl
source flow/checks.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design_name.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "[file dirname $database]/scan_chains.txt"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
verdict outline [expr {[$die dx] == [$die dy] && abs([um [$die dx]] - $die_side) < 0.01}] \
  "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# utilization: cells and macros over the core, fillers and diodes aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= 100.0 * $place_density}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), at most %.0f%%" $utilization $cell_area $macro_area [expr {100.0 * $place_density}]]

# pads: each edge holds the plan's pads in order
set edge_of_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set along [expr {$edge in {north south} ? $x : [$die yMax] - $y}]
  set label ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
      foreach bterm [$net getBTerms] {
        set label [$bterm getName]
      }
    }
  }
  if {$label eq ""} {
    set label [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} [[$inst getMaster] getName]]
  }
  dict lappend edge_of_row $edge [list $along $label]
}
foreach edge {north east south west} {
  set found [lmap entry [lsort -integer -index 0 [dict get $edge_of_row $edge]] {lindex $entry 1}]
  verdict pins_$edge [expr {$found eq [lrange $pad_order($edge) 0 end]}] [join $found " "]
}

# macros: orientation, pin edge, place
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    dict incr sides [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

set banks {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp $bank_pattern $name -> number]} {
    dict set banks $number $inst
  } elseif {[regexp $coefficient_pattern $name]} {
    set coefficient $inst
  } elseif {[regexp $flow_state_pattern $name]} {
    set flow_state $inst
  } elseif {[regexp $frame_buffer_pattern $name]} {
    set frame_buffer $inst
  }
}
verdict macro_count [expr {[dict size $banks] == 8 && [info exists coefficient] && [info exists flow_state] && [info exists frame_buffer]}] \
  "[dict size $banks] banks and the coefficient, flow-state and frame-buffer macros"

set row_tops {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row $bank_rows {
  lassign $row orient side west east
  foreach number [list $west $east] {
    set inst [dict get $banks $number]
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}]
    verdict bank_$number $ok "[$inst getOrient], pins [pin_side $inst] (wanted $orient, $side), at ([um [$box xMin]], [um [$box yMin]])"
  }
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  verdict bank_row_$west$east [expr {[$east_box xMax] == [$core xMax] && [$west_box xMax] < [$east_box xMin] && [$west_box yMin] == [$east_box yMin]}] \
    "east bank flush with the core's east edge, west bank beside it"
  lappend row_tops [$west_box yMin] [$west_box yMax]
}
lassign $row_tops r1_low r1_high r2_low r2_high r3_low r3_high r4_low r4_high
verdict bank_rows [expr {$r1_high == [$core yMax] && $r4_low == [$core yMin] && $r2_low - $r3_high == round($middle_row_gap * $dbu)}] \
  "outer rows on the north and south core edges, middle rows back to back [um [expr {$r2_low - $r3_high}]] um apart"

set box [$coefficient getBBox]
verdict coefficient [expr {[$coefficient getOrient] in {R90 R270 MXR90 MYR90} && [pin_side $coefficient] eq "east"
  && [$box xMax] < [[[dict get $banks 5] getBBox] xMin] && [$box yMax] <= $r3_low}] \
  "[$coefficient getOrient], pins [pin_side $coefficient], west of the bank rows and below the middle rows"
set box [$flow_state getBBox]
verdict flow_state [expr {[$box yMin] >= $r2_high && [$box yMax] <= $r1_low && [$box xMin] <= [[[dict get $banks 0] getBBox] xMin]}] \
  "[$flow_state getOrient], pins [pin_side $flow_state], west end of the north band"
set box [$frame_buffer getBBox]
verdict frame_buffer [expr {[$box yMin] >= $r4_high && [$box yMax] <= $r3_low && [$box xMax] == [$core xMax]}] \
  "[$frame_buffer getOrient], pins [pin_side $frame_buffer], east end of the south band"

# keep-outs and channels: covered by a blockage, and no cell inside
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc zone {x1 y1 x2 y2} {
  set covered 0
  foreach blockage $::blockages {
    if {[$blockage xMin] <= $x1 && [$blockage yMin] <= $y1 && [$blockage xMax] >= $x2 && [$blockage yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach other [$::block getInsts] {
    if {![[$other getMaster] isCore]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
    }
  }
  return [list $covered $intruders]
}

foreach inst [concat [dict values $banks] [list $coefficient $flow_state $frame_buffer]] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  switch [pin_side $inst] {
    south {set area [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]}
    north {set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]}
    west {set area [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]}
    east {set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]}
  }
  lassign [zone {*}$area] covered intruders
  verdict keep_out_[plain [$inst getName]] [expr {$covered && $intruders == 0}] \
    "[expr {$covered ? "blocked" : "not blocked"}] $macro_halo um at the [pin_side $inst] edge, $intruders cells inside"
}

# north-south routing: the gap in each bank row takes no cells
foreach row $bank_rows {
  lassign $row orient side west east
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  lassign [zone [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] covered intruders
  verdict channel_$west$east [expr {$covered && $intruders == 0}] \
    "gap of [um [expr {[$east_box xMin] - [$west_box xMax]}]] um [expr {$covered ? "blocked" : "not blocked"}], $intruders cells inside"
}
# the west zone's whole width at mid-height: no macro between the core's west edge and the middle rows
set crossing_macros 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] < [[[dict get $banks 4] getBBox] xMin]
      && [$box yMin] < $r2_high && [$box yMax] > $r3_low} {
    incr crossing_macros
  }
}
verdict west_passage [expr {$crossing_macros == 0}] \
  "$crossing_macros macros west of the middle rows at their height"

# grid: Metal5 only over the SRAMs, the bands keep their tracks
set stray 0
set sram_boxes [lmap inst [concat [dict values $banks] [list $flow_state $frame_buffer]] {$inst getBBox}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # stripes only: the via stacks down to Metal1 leave small Metal5 landings everywhere
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5" || max([$wire getDX], [$wire getDY]) < 20 * $dbu} {
        continue
      }
      set inside 0
      foreach sram $sram_boxes {
        if {[$wire xMin] >= [$sram xMin] && [$wire xMax] <= [$sram xMax] && [$wire yMin] >= [$sram yMin] && [$wire yMax] <= [$sram yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr stray
      }
    }
  }
}
verdict supply_metal5 [expr {$stray == 0}] "$stray Metal5 supply stripes outside the SRAMs"

# routing layers: signals end at the specification's top layer
set handle [open signoff/teal_arx.limits.toml]
set limits [read $handle]
close $handle
set top_layer none
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
verdict routing_layers [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq $top_layer}] \
  "signals on $min_routing_layer to $max_routing_layer, the specification's top layer $top_layer"

# scan: every flop a scan flop on one of four balanced chains, stitched pad to pad
set scan_en_net ""
proc pad_pin_net {port pin} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getType] in {PAD_INPUT PAD_OUTPUT}} {
      return [[$pad findITerm $pin] getNet]
    }
  }
  return NULL
}
# the net a buffered net comes from, through the buffers and delay cells that repair added and a lockup latch
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {$master eq $::lockup_latch} {
      incr ::latches_passed
      set net [[[$driver getInst] findITerm D] getNet]
    } else {
      break
    }
  }
  return $net
}

set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
verdict scan_replaced [expr {$plain_flops == 0}] "$plain_flops flops without scan, [dict size $scan_flops] with"

set chains {}
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
      dict lappend chains $chain $name
    }
  }
  close $handle
}
verdict chain_count [expr {[dict size $chains] == $scan_chains}] "[dict size $chains] chains in $chain_file"
set lengths [lmap {chain members} $chains {llength $members}]
set listed [tcl::mathop::+ 0 {*}$lengths]
verdict chain_balance [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"
verdict chain_cover [expr {$listed == [dict size $scan_flops]}] "$listed of [dict size $scan_flops] scan flops on a chain"

set scan_enable [pad_pin_net scan_en p2c]
set broken {}
set late_falling 0
set sync_ends 0
set unlatched 0
dict for {chain members} $chains {
  set expected [pad_pin_net scan_in\[$chain\] p2c]
  set seen_rising 0
  set previous_tree ""
  set previous_inverted 0
  foreach name $members {
    if {![dict exists $scan_flops $name]} {
      lappend broken "$name is no scan flop"
      break
    }
    set inst [dict get $scan_flops $name]
    set ::latches_passed 0
    if {[source_net [[$inst findITerm SCD] getNet]] ne $expected} {
      lappend broken "$name/SCD"
    }
    lassign [clock_source $inst] tree inverted
    if {$previous_tree ne "" && $tree ne $previous_tree && !$previous_inverted && !$::latches_passed} {
      incr unlatched
    }
    set previous_tree $tree
    set previous_inverted $inverted
    if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      lappend broken "$name/SCE"
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set falling [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
    if {$falling && $seen_rising} {
      incr late_falling
    }
    set seen_rising [expr {$seen_rising || !$falling}]
    set expected [[$inst findITerm Q] getNet]
  }
  if {[source_net [pad_pin_net scan_out\[$chain\] c2p]] ne $expected} {
    lappend broken "scan_out\[$chain\]"
  }
  if {[regexp $sync_first_stage_pattern [plain [lindex $members end]]]
      || ([dict exists $scan_flops [lindex $members end]] && ![has_reset [dict get $scan_flops [lindex $members end]]])} {
    incr sync_ends
  }
}
verdict chain_stitch [expr {[llength $broken] == 0}] "[llength $broken] broken links [lrange $broken 0 4]"
verdict chain_edges [expr {$late_falling == 0}] "$late_falling falling-edge flops behind a rising-edge one"
verdict chain_lockups [expr {$unlatched == 0}] "$unlatched links from a rising-edge flop into another clock tree without a lockup latch"
verdict chain_ends [expr {$sync_ends == 0}] "$sync_ends chains end on a synchronizer's first stage or a flop without reset"

# clock gates: open in test mode and each driving registers
set test_mode [pad_pin_net test_mode p2c]
set gates 0
set loose_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  # registers behind the gate, through its clock tree's buffers
  set sinks 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[source_net [[$inst findITerm SCE] getNet]] ne $test_mode || $sinks == 0} {
    lappend loose_gates [plain [$inst getName]]
  }
}
verdict clock_gates [expr {$gates > 0 && [llength $loose_gates] == 0}] \
  "$gates gates, [llength $loose_gates] without test_mode or registers [lrange $loose_gates 0 2]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures rules broken"
if {$failures} {
  exit 1
}
