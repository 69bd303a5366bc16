# bit clock, on the clock mux after the divider register, since the tree builder fails on a clock at a register output
create_generated_clock -name clk_bit -source [get_ports core_clk] -divide_by 10 [get_pins u_core.u_tdm_tx.u_bit_clock.u_mux/X]
set_clock_uncertainty -setup 0.25 [get_clocks clk_bit]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bit]

# forwarded bit clock, the reference of the TDM outputs
create_generated_clock -name clk_tdm_fwd -source [get_pins u_core.u_tdm_tx.u_bit_clock.u_mux/X] -master_clock clk_bit -divide_by 1 [get_ports tdm_bclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_tdm_fwd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdm_fwd]

# divider register to tdm_bclk within one core period
set_output_delay 0.0 -clock clk_core [get_ports tdm_bclk]

# launched on the falling edge of the bit clock, sampled on the rising edge of tdm_bclk
set tdm_outputs [get_ports {tdm_data[*] tdm_fsync}]
set_output_delay {*}[at_mean_arrival clk_tdm_fwd] -max 35.0 $tdm_outputs
set_output_delay {*}[at_mean_arrival clk_tdm_fwd] -min 0.0 $tdm_outputs
