# reset and time sync are asynchronous to every clock and meet a synchronizer or an asynchronous reset first,
# so they are bounded from the pin instead of timed against a clock edge
set asynchronous_inputs [get_ports {rst_n ts_sync}]
set_input_delay 0.0 -clock clk_core $asynchronous_inputs
if {$sdc_mode eq "func"} {
  # one core period from the pin
  set_max_delay 8.0 -from $asynchronous_inputs
} else {
  # While the chains shift, the reset bypass takes rst_n straight to every register's reset pin, and the
  # tester holds it within the scan inputs' 16 ns window, so the bound there is that window.
  set_max_delay 16.0 -from $asynchronous_inputs
}
# no hold check on an asynchronous input
set_false_path -hold -from $asynchronous_inputs
