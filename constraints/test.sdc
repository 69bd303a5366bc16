# mission ports, held by the tester within the scan ports' window while the chains shift
set mission_inputs [get_ports {pkt_clk pkt_data[*] pkt_valid pkt_last spi_sclk spi_cs_n spi_mosi}]
set mission_outputs [get_ports {pkt_pause pkt_pause_clk spi_miso tdm_bclk tdm_fsync tdm_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 16.0 $mission_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $mission_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 16.0 $mission_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $mission_outputs
