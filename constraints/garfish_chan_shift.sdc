# CLOCKS
# In scan shift the core clock pad clocks every domain through its clock mux.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Test mode selects the core clock at each mux, bypasses the reset
# synchronisers and forces the soft resets off. Scan enable stays free, so
# that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]
# The lane and ring clock pins reach only the muxes' unused inputs, and the
# tester holds them while the chains shift.
set_case_analysis 0 [get_ports {adc_clk ring_clk}]

source constraints/garfish_chan.sdc

# PORTS
# Every data pin gets 10 ns outside, a quarter of the shift period, so that
# the lane pins keep room for the capture flops on the falling edge. The
# tester changes the lane data 8 ns after the core clock pad's edge (DR-21).
# The partition's core flops see that edge about 3.2 ns after the pad at the
# slow corner and earlier at the others, so the lane data changes at least
# 4.5 ns after their mean arrival. A smaller bound made the flow put hold
# delay cells on half the lane bits, which then skewed them in functional
# mode.
set core_outside [at_mean_arrival core_clk]
set lane_data [get_ports {adc_data[*]}]
set data_inputs [get_ports {trigger rep_data[*] smp_pop smp_flush ring_in[*] ring_frame_in scan_en scan_in}]
set data_outputs [get_ports {smp_count[*] smp_in_reset smp_idle bin_valid bin_addr[*] bin_data[*] bin_exp[*] ring_out[*] ring_frame_out scan_out}]
set_input_delay {*}$core_outside -max 10.0 $lane_data
set_input_delay {*}$core_outside -min 4.5 $lane_data
set_input_delay {*}$core_outside -max 10.0 $data_inputs
set_input_delay {*}$core_outside -min 0.0 $data_inputs
set_output_delay {*}$core_outside -max 10.0 $data_outputs
set_output_delay {*}$core_outside -min 0.0 $data_outputs

# RESET
# rst_n is asynchronous. Its delay only gives its paths a start point.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
# In test mode rst_n reaches every flop directly and is held while the
# chains shift, so only its wire delay is bounded.
set_max_delay 13.3 -ignore_clock_latency -from [get_ports rst_n]
# Held through shift and capture, so removal is no hazard.
set_false_path -hold -from [get_ports rst_n]
