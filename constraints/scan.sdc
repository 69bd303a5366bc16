# tester
set_input_delay -clock clk_core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

if {$sdc_mode eq "func"} {
  # scan enable is held low in mission mode, so no scan data pin is selected; the timer keeps the scan flops'
  # scan data checks whatever SCE holds, so they are switched off here
  set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}]
  # the scan outputs only show the last register of each chain in mission mode
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  # scan enable is held high while the chains shift, so every scan flop takes SCD; the timer keeps the
  # D pins' checks whatever SCE holds, so they are switched off here
  set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}]
}
