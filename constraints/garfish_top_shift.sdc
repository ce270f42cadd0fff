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
# The tester holds the converter and ring clock pads low, as no domain uses
# them in test.
set_case_analysis 0 [get_ports {adc0_clk adc1_clk adc2_clk adc3_clk ring_clk}]

source constraints/garfish_top.sdc

# TESTER
# The tester drives and strobes every data pad as the ring budget does: inputs
# valid 16 ns after the core clock edge at its pad and held 2 ns, outputs
# valid within 20 ns and not before 2 ns.
set tester_inputs [get_ports {ring_in[*] ring_frame_in scan_in[*]}]
set tester_outputs [get_ports {ring_out[*] ring_frame_out scan_out[*]}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs

# The converter data pads feed the capture flops, whose clock comes through
# the lane clock mux and tree 4.2 ns after the core clock pad's edge at the
# slow corner. The tester changes them 8 ns after the edge and has them valid
# by 16 ns.
set lane_inputs [get_ports {adc*_data[*]}]
set_input_delay -clock core_clk -max 16.0 $lane_inputs
set_input_delay -clock core_clk -min 8.0 $lane_inputs

# The tester changes scan_en at the start of the cycle before a capture, as
# it must reach every scan flop's select and gate every scan output pad in the
# same cycle. It is valid 2 ns after the edge and held 2 ns.
set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 2.0 [get_ports scan_en]
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min -2.0 $tester_outputs

# TRIGGER
# The trigger pad stays asynchronous in test and enters the same two-flop
# synchroniser, so only its wire to the first stage is bounded.
# The delay is counted from the pad, so that the bound is a timed path.
set_input_delay 0.0 -clock core_clk [get_ports trigger]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trigger]
# The pad is asynchronous to every clock, so no hold relation exists.
set_false_path -hold -from [get_ports trigger]

# RESET
# rst_n reaches every flop directly in test mode and is static while the
# chains shift, so only its wire delay is bounded. The delay is counted from
# the pad, so that the bound is a timed path.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# It is held during shift and capture, so removal is no hazard.
set_false_path -hold -from [get_ports rst_n]
