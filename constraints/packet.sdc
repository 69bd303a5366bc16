create_clock -name clk_pkt -period 10.0 [get_ports pkt_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# forwarded packet clock, the reference of pkt_pause
create_generated_clock -name clk_pkt_fwd -source [get_ports pkt_clk] -divide_by 1 [get_ports pkt_pause_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_pkt_fwd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt_fwd]

# insertion delay of the forwarded clock within one period
set_output_delay 0.0 -clock clk_pkt [get_ports pkt_pause_clk]

# switch to port registers, against the edge at the pkt_clk pin
set packet_inputs [get_ports {pkt_data[*] pkt_valid pkt_last}]
set_input_delay -clock clk_pkt -max 6.5 $packet_inputs
set_input_delay -clock clk_pkt -min 0.0 $packet_inputs

# pause
set_output_delay {*}[at_mean_arrival clk_pkt_fwd] -max 6.5 [get_ports pkt_pause]
set_output_delay {*}[at_mean_arrival clk_pkt_fwd] -min 0.0 [get_ports pkt_pause]
