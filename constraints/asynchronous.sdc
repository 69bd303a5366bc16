# reset and time sync are asynchronous to every clock and meet a synchronizer or an asynchronous reset first,
# so they are bounded from the pin instead of timed against a clock edge
set asynchronous_inputs [get_ports {rst_n ts_sync}]
if {$sdc_mode eq "func"} {
  set_input_delay 0.0 -clock clk_core $asynchronous_inputs
  set_max_delay 8.0 -from $asynchronous_inputs
  set_false_path -hold -from $asynchronous_inputs
} else {
  # While the chains shift, the reset bypass takes rst_n straight to every register's reset pin. The tester
  # holds it in the same window as the scan inputs, so its release is a recovery check against the shift clock.
  set_input_delay -clock clk_core -max 16.0 $asynchronous_inputs
  set_input_delay -clock clk_core -min 0.0 $asynchronous_inputs
}
