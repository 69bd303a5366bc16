# mission ports, held by the tester within the scan ports' window while the chains shift
set mission_inputs [get_ports {pkt_clk pkt_data[*] pkt_valid pkt_last spi_sclk spi_cs_n spi_mosi}]
set mission_outputs [get_ports {pkt_pause spi_miso}]
set_input_delay -clock clk_core -max 16.0 $mission_inputs
set_input_delay -clock clk_core -min 0.0 $mission_inputs
set_output_delay -clock clk_core -max 16.0 $mission_outputs
set_output_delay -clock clk_core -min 0.0 $mission_outputs

# The TDM data registers change on the falling clock edge, so the tester strobes them against the falling edge.
set falling_outputs [get_ports {tdm_data[*] tdm_fsync}]
set_output_delay -clock clk_core -clock_fall -max 16.0 $falling_outputs
set_output_delay -clock clk_core -clock_fall -min 0.0 $falling_outputs

# The forwarded clocks follow the shift clock through their muxes while the chains shift, so each of
# their edges is strobed against the same edge of the shift clock: rising against rising, falling
# against falling, within the same window.
set clock_outputs [get_ports {pkt_pause_clk tdm_bclk}]
set_output_delay -clock clk_core -rise -max 16.0 $clock_outputs
set_output_delay -clock clk_core -rise -min 0.0 $clock_outputs
set_output_delay -clock clk_core -clock_fall -fall -max 16.0 -add_delay $clock_outputs
set_output_delay -clock clk_core -clock_fall -fall -min 0.0 -add_delay $clock_outputs
