create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# mode 0 host: mosi and chip select change on the falling edge and are captured on the next one
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -max 18.0 $spi_inputs
set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs

# miso leaves on the rising edge, the host samples it on the next
set_output_delay -clock clk_spi -max 18.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# spi_cs_n falls at least 20 ns before the first rising SCLK edge of a transfer (SCLK idles low), so its release of
# the reset of the rising-edge registers is checked against the second rising edge after the falling edge it is timed from
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -rise_to [get_clocks clk_spi]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -rise_to [get_clocks clk_spi]
