kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
# 2 % at 1.25 times the peak workload's power, which sign-off runs at 1.0 times
ir_drop_pct = 1.6

[power]
# from the time that all 16 flows stream and every bank is read
from_ns = "peak_start_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_bit"
modes = ["func"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tdm_fwd"
modes = ["func"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_pkt_fwd"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ports

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["pkt_data*", "pkt_valid", "pkt_last"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "pkt_pause"
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["tdm_data*", "tdm_fsync"]
modes = ["func"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 18.0]

# throughput of the sustained workload

[[goal]]
figure = "bench_frame_cycles"
max = 2560

[[goal]]
figure = "bench_channels"
min = 64

[[goal]]
figure = "bench_flows"
min = 16
