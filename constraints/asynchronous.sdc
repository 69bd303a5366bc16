# reset and time sync are asynchronous to every clock and meet a synchronizer or an asynchronous reset first,
# so they are bounded from the pin instead of timed against a clock edge
set asynchronous_inputs [get_ports {rst_n ts_sync}]
set_input_delay 0.0 -clock clk_core $asynchronous_inputs
set_max_delay 8.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
