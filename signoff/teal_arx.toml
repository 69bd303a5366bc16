include = "signoff/teal_arx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/teal_arx/synth/teal_arx.v"
odb = "build/teal_arx/final/teal_arx.odb"
gds = "build/teal_arx/final/teal_arx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM timing from the PDK: the flow folder's copies of two of them limit DOUT to 6.4e-14 pF instead of 0.064 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# pad views: 3.0 V I/O supply at the slow corner, 3.3 V typical, 3.6 V fast
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = [
  "u_pad_w15_pkt_pause_clk/pad", "u_pad_w16_pkt_pause/pad",
  "u_pad_e03_tdm_bclk/pad", "u_pad_e04_tdm_fsync/pad",
  "u_pad_e05_tdm_data7/pad", "u_pad_e06_tdm_data6/pad", "u_pad_e07_tdm_data5/pad", "u_pad_e08_tdm_data4/pad",
  "u_pad_e09_tdm_data3/pad", "u_pad_e10_tdm_data2/pad", "u_pad_e11_tdm_data1/pad", "u_pad_e12_tdm_data0/pad",
  "u_pad_s06_spi_miso/pad",
  "u_pad_s15_scan_out3/pad", "u_pad_s16_scan_out2/pad", "u_pad_s17_scan_out1/pad", "u_pad_s18_scan_out0/pad",
]
reason = "the board's 10 pF lies above the output pads' Liberty limit but within their tables"

# the tester's window, 40 % of the shift period, for the scan ports and for the mission ports while shifting
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["pkt_clk", "pkt_data*", "pkt_valid", "pkt_last", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["pkt_pause", "pkt_pause_clk", "spi_miso", "tdm_bclk", "tdm_fsync", "tdm_data*"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement flow swaps in scan flops and stitches the four chains after global placement"

# feed points on the core ring in front of each supply pad (scripts/power_sources.tcl prints them from the placed database)
[power.sources]
VDD = [["TopMetal1", 2491.10, 2230.00], ["TopMetal2", 656.00, 2489.84], ["TopMetal2", 1784.00, 2489.84], ["TopMetal2", 1029.00, 330.04], ["TopMetal2", 2313.00, 330.04], ["TopMetal1", 328.90, 905.00]]
VSS = [["TopMetal1", 2479.10, 580.00], ["TopMetal2", 1032.00, 2477.84], ["TopMetal2", 2160.00, 2477.84], ["TopMetal2", 1136.00, 342.04], ["TopMetal2", 2420.00, 342.04], ["TopMetal1", 340.90, 780.00]]
