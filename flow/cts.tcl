source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
set out_dir $build_dir/cts
file mkdir $out_dir

# setup at the slow corner, hold at both
define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/place/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {slow fast}
set_dont_use $dont_use_cells
read_constraints constraints/func.sdc

# The SRAM clock pins stay off the tree while it is built, and are hung on it afterwards.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set clock_pin [$inst findITerm A_CLK]
    lappend sram_clock_nets $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# The core clock's loads are split at the middle of the core between a north and a south root
# buffer, so that each tree is built over one side of the middle bank rows and no branch of it
# crosses them. The pad's net reaches the north root buffer through the passage west of the rows.
set core_clock_net [[pad_net core_clk p2c] getNet]
set core_box [$block getCoreArea]
set middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set middle_rows_north $middle
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= $middle && [$box yMax] > $middle_rows_north} {
    set middle_rows_north [$box yMax]
  }
}
set north_loads {}
set south_loads {}
foreach iterm [$core_clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $middle} {
    lappend north_loads $iterm
  } else {
    lappend south_loads $iterm
  }
}
proc clock_root {net loads name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
set pad_box [[[pad_net core_clk p2c] getInst] getBBox]
clock_root $core_clock_net $south_loads core_clock_root_south \
  [$pad_box xMin] [expr {[$core_box yMin] + 20 * $dbu}]
clock_root $core_clock_net $north_loads core_clock_root_north \
  [expr {[$core_box xMin] + 20 * $dbu}] [expr {$middle_rows_north + 20 * $dbu}]
puts "cts: core clock split at y [expr {$middle / $dbu}] um, [llength $north_loads] loads north, [llength $south_loads] south"
legalize

# The kit has no falling-edge flop, so synthesis put an inverter on the clock of each group of
# them. The tree builder can stop at such an inverter (the bit clock's, behind its generated
# clock), so every inverted net is named to a second call, which skips those already built.
set inverted_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    lappend inverted_clocks [[$clock_pin getNet] getName]
  }
}
set inverted_clocks [lsort -unique $inverted_clocks]
puts "cts: inverted clock nets $inverted_clocks"

# trees
# a wire unit given to both calls; the second call fails its characterization without one
set_wire_rc -clock -layer $clock_layer
set tree_options [list \
  -wire_unit $clock_wire_unit \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -obstruction_aware \
  -apply_ndr none]
clock_tree_synthesis -balance_levels {*}$tree_options
# the second call crashes while it places dummy loads, so it places none
clock_tree_synthesis -clk_nets $inverted_clocks -dont_use_dummy_load {*}$tree_options
repair_clock_nets

# Clock cells that are not buffers (clock gates, clock muxes, clock inverters) drive the root
# buffer of the tree below them, which the tree builder puts amid the sinks, far from the cell. In
# run signoff_second a bank's clock gate drove 382 fF at 2.4 ns of slew and the packet clock's mux
# 394 fF at 1.0 ns (its registers then sat 1.28 ns from the core tree's mean in the shift mode).
# Each such cell with a long output net gets a strong buffer beside it.
proc clock_loads {net} {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set name [[$load getMTerm] getName]
    if {[string match clkbuf_* [[$load getInst] getName]] || $name in {CLK GATE_N}} {
      incr count
    }
  }
  return $count
}
set clock_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_slgcp_* $master] && ![string match sg13g2_lgcp_* $master] &&
      ![string match sg13g2_mux2_* $master] && ![string match sg13g2_inv_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {[clock_loads $net] > 0 && $span > $clock_driver_span} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      lassign [$inst getLocation] x y
      clock_root $net $loads clock_driver_[llength $clock_drivers] $x $y
      lappend clock_drivers "[$inst getName] ([format %.0f $span] um)"
    }
  }
}
puts "cts: [llength $clock_drivers] clock cells buffered: [join $clock_drivers {, }]"

# Long leaf nets
# The tree builder stops dividing a tree once a region holds no more sinks than its cluster size.
# A flow-table entry's 101 registers spread over 840 x 960 um, so the leaf nets of its gated tree
# reached 650 um, and routed with detours one carried 0.41 pF to a clock pin slewing 564 ps at the
# typical corner (run signoff_third; the limit is 150 ps). Each leaf net whose registers span more
# than $clock_leaf_span is split at the widest gap across its longer side until every group spans
# less, and each group gets a buffer at its centre, so that every register of the net keeps one
# more stage than before and the groups stay balanced with each other.
proc clock_pin_box {iterms} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc leaf_groups {iterms} {
  lassign [clock_pin_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $::clock_leaf_span * $::dbu} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $iterms]
  # cut at the widest gap between neighbours along that side
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex [[lindex $sorted $i] getAvgXY] $axis] - [lindex [[lindex $sorted [expr {$i - 1}]] getAvgXY] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] [leaf_groups [lrange $sorted $cut end]]]
}
set leaf_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL" ? $iterm : [continue]}
  }]
  set dummies [lmap iterm $loads {
    expr {[string match clkload* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  if {[llength $registers] == 0 || [llength $registers] + [llength $dummies] != [llength $loads]} {
    continue
  }
  # The tree builder's dummy loads (clkload*) stay on the net; run signoff_fourth skipped such
  # nets, and 19 clock pins of flow-table entries slewed 219 ps at the typical corner on them.
  # A net whose driver stands far from its registers (one flow-table leaf buffer stood 340 um
  # south of its seven) gets a buffer at their centre too, where driver and registers together
  # span more than twice the leaf span (23 of 90 leaf nets over the span in that run's tree).
  set groups [leaf_groups $registers]
  lassign [clock_pin_box [concat $registers [list $driver]]] x0 y0 x1 y1
  if {[llength $groups] < 2 && ($x1 - $x0) + ($y1 - $y0) <= 2.0 * $::clock_leaf_span * $::dbu} {
    continue
  }
  foreach group $groups {
    lassign [clock_pin_box $group] x0 y0 x1 y1
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/CLK"}]
    insert_buffer -load_pins $pins -buffer_cell $clock_leaf_buffer \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_leaf_split -net_name clknet_leaf_split
    incr leaf_buffers
  }
  incr leaf_nets
}
puts "cts: $leaf_nets leaf nets over $clock_leaf_span um split by $leaf_buffers buffers"

# Tree nets over the fanout limit, and registers far from their buffer
# Where a tree's sinks lie close together the builder can leave out levels: in run signoff_fifth
# the root buffer of the SPI clock's inverted tree drove its sixteen leaf buffers directly, over
# the kit's fanout limit of 8. Such a net's loads are halved across their longer side, each half
# behind a buffer of its own, until no group holds more than eight. A register more than twice
# the leaf span from its buffer gets a buffer beside it: the packet pause register, hung on an
# upper level of its tree beside its pad, sat 1,255 um from its buffer and slewed 175 ps at the
# typical corner. On that run's tree the rules divide one net and buffer two registers.
proc fanout_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  lassign [clock_pin_box $iterms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_groups [lrange $sorted $half end] $limit]]
}
set fanout_nets 0
set far_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"
        && abs($x - $driver_x) + abs($y - $driver_y) > 2.0 * $::clock_leaf_span * $::dbu} {
      insert_buffer -load_pins [get_pins "[$inst getName]/CLK"] -buffer_cell $clock_leaf_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_far -net_name clknet_far
      incr far_registers
    }
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [fanout_groups $loads 8]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    lassign [clock_pin_box $group] x0 y0 x1 y1
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_fanout -net_name clknet_fanout
  }
  incr fanout_nets
}
puts "cts: $fanout_nets tree nets over the fanout limit divided, $far_registers far registers buffered"
legalize
write_db $out_dir/tree.odb

# the two halves' insertion delay, mean over the registers of each
proc half_latency {root} {
  set total 0.0
  set count 0
  set pending [list [[$::block findInst $root] findITerm X]]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach load [[$driver getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list [expr {$count ? $total / $count : 0.0}] $count]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach root {core_clock_root_north core_clock_root_south} {
  lassign [half_latency $root] latency registers
  puts [format "cts: %s %d registers, mean insertion %.3f" $root $registers $latency]
}

# SRAM clock lead
# Each SRAM clock pin joins the tree at the net whose arrival lies nearest the lead before the
# registers beside the macro, so the macro's input hold shrinks and its read gains the same time.
source flow/sram_clock.tcl
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# trunks from the clock pads to the first buffer level
create_ndr -name clock_trunk \
  -width [join [lmap layer $clock_trunk_layers {list $layer $clock_trunk_width}]] \
  -spacing [join [lmap layer $clock_trunk_layers {list $layer $clock_trunk_spacing}]]
set trunks {}
foreach port $clock_ports {
  set pad_pin [[pad_net $port p2c] getNet]
  lappend trunks [$pad_pin getName]
  assign_ndr -ndr clock_trunk -net [$pad_pin getName]
}
puts "cts: trunks $trunks on rule clock_trunk"

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair with the shift paths in view: scan_en is held low only by the mission mode's case analysis
unset_case_analysis [get_ports scan_en]

# With two corners in one session the forwarded clocks' latency mixes them (slow data against a
# fast strobe), so repair leaves the forwarded outputs alone; they are timed one corner at a time.
set_false_path -to [get_ports $forwarded_outputs]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# For the same reason the divided bit clock's hold misses here are not real (-3.57 ns at the fast
# corner against -0.60 ns seen by sign-off in run signoff_second); flow/hold.tcl repairs them one
# corner at a time.
set_false_path -hold -to [get_clocks clk_bit]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]

legalize
global_connect
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out_dir/hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# the hold sessions of flow/hold.tcl follow, one corner or mode at a time
write_db $out_dir/repaired.odb
