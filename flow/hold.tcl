source flow/settings.tcl
source flow/checks.tcl
source flow/shift_hold.tcl
set_thread_count $thread_count
set out_dir $build_dir/cts

# Hold repair in sessions of one corner or one mode, after the clock-tree stage's repair, which
# times the mission mode at both corners at once.
#  bit_slow, bit_fast: the paths into the bit clock's registers, one corner a session. With both
#    corners loaded the divided bit clock takes the slow corner's latency up to its divider at the
#    fast corner too, so the two-corner repair leaves these paths out (they missed hold by -0.600 ns
#    at slow and -0.266 ns at fast in run signoff_second).
#  shift: the scan data pins and scan ports in the shift mode at both corners. The mission mode
#    switches the scan data checks off, so no other repair sees them (-3.682 ns in run
#    signoff_second). Every other hold check is left out here, since this session does not time
#    the mission mode's setup.
set session $::env(HOLD_SESSION)
switch $session {
  bit_slow {
    set corners {}
    set libs $corner_libs($slow_corner)
    set mode func
  }
  bit_fast {
    set corners {}
    set libs $corner_libs($fast_corner)
    set mode func
  }
  shift {
    set corners {slow fast}
    set mode scan_shift
  }
  default {
    error "unknown hold session $session"
  }
}
if {[llength $corners]} {
  define_corners slow fast
  foreach lib $corner_libs($slow_corner) {
    read_liberty -corner slow $lib
  }
  foreach lib $corner_libs($fast_corner) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source flow/rc.tcl
if {$session eq "bit_fast"} {
  apply_fitted_rc fast
} else {
  apply_fitted_rc $corners
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$mode eq "func"} {
  # only the bit clock's registers; the forwarded outputs are judged apart, as in the other repairs
  set_false_path -hold -to [get_clocks {clk_core clk_pkt clk_spi}]
  set_false_path -to [get_ports $forwarded_outputs]
} else {
  # only the scan data pins, the lockup latches' data pins and the scan outputs
  shift_hold_only
}

report_worst_slack -min
if {$mode eq "func"} {
  set margin $hold_margin
} else {
  set margin $shift_hold_margin
}
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
report_worst_slack -min
report_worst_slack -max
legalize
global_connect
check_placement -verbose
write_db $::env(HOLD_OUTPUT)
