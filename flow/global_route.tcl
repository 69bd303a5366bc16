source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
set out_dir $build_dir/global
file mkdir $out_dir

define_corners slow fast
foreach lib $corner_libs($slow_corner) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs($fast_corner) {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts/$design_name.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# wire values fitted to sign-off's extraction (Metal5 capacitance, wire and via resistance)
source flow/rc.tcl
apply_fitted_rc {slow fast}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# antenna diodes at the SRAM edges
# The SRAM abstracts carry no antenna areas, so a net into or out of a macro can break the rule in
# the GDS while check_antennas passes. A diode sits beside each macro input and each gate that a
# macro output drives.
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {iterm} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set diode [odb::dbInst_create $::block $::diode_master sram_diode_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } else {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          add_diode $load
        }
      }
    }
  }
}
puts "route: $diodes diodes at the SRAM edges"
global_connect
legalize
check_placement -verbose

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
routing_adjustments
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $out_dir/congestion.rpt -verbose
write_db $out_dir/routed_first.odb

# repair against the routes
# Nets that go round a macro or through the gaps between the bank rows are far longer than the
# placement's estimate, so slew, load and timing are repaired again with the global routes' parasitics.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports $forwarded_outputs]

# The repairs here drive global routes, which run longer than placement's estimate, so the two
# weakest buffers are barred: in run signoff_fifth the setup repair strung sg13g2_buf_1 rebuffers
# that took 2.1 and 1.6 ns a stage and ended at -1.66 ns (TNS -263 ns); barred, the same
# database ended at -0.90 ns (TNS -1.14 ns, run gexp).
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/congestion_design.rpt -verbose

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# With both corners in one session the divided bit clock takes the slow corner's latency up to its
# divider at the fast corner too, so the TDM registers show hold misses of about 3 ns that sign-off,
# one corner at a time, does not see. Hold repair leaves them out here; sign-off judges them.
set_false_path -hold -to [get_clocks clk_bit]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/congestion_timing.rpt -verbose
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out_dir/hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $out_dir/$design_name.odb

