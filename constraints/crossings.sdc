# The packet, SPI and core clocks are asynchronous. Every crossing goes through a synchronizer, a Gray-coded
# FIFO pointer or a held word behind a synchronized toggle, so the paths are bounded instead of timed against an
# edge: 8 ns keeps the skew between the bits of a pointer or word below one core period, and hold has no meaning.

# receive FIFO write pointer and entries, packet to core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]

# receive FIFO read pointer and the packet-side soft reset, core to packet
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]

# request word and toggle, SPI to core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# read word, acknowledge toggle and the core reset of the SPI registers, core to SPI
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
