if {$sdc_mode eq "func"} {
  create_clock -name clk_core -period 8.138 [get_ports core_clk]

  # mission clocks: the clock muxes pass them while test_mode is low
  set_case_analysis 0 [get_ports test_mode]
  # scan enable is low outside the shift mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  create_clock -name clk_core -period 40.0 [get_ports core_clk]

  # every clock mux selects the core clock and every clock gate is open while shifting
  set_case_analysis 1 [get_ports test_mode]
  # the scan enable is high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
