# CLOCKS
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name adc_clk -period 20.0 -waveform {0 10} [get_ports adc_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In functional mode every clock mux passes its own clock, and the scan flops
# take their functional data.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/garfish_chan.sdc

# CORE PORTS
# Each core-clock port meets a flop inside, with at most a third of the period
# (2.15 ns) between pin and flop, so the top keeps the other 4.30 ns. Delays
# count from the mean clock arrival at the partition's registers.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {trigger rep_data[*] smp_pop smp_flush}]
set core_outputs [get_ports {smp_count[*] smp_in_reset smp_idle bin_valid bin_addr[*] bin_data[*] bin_exp[*]}]
set_input_delay {*}$core_outside -max 4.30 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.30 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# SCAN PORTS
# In functional mode the scan pins carry nothing, and their delays only give
# every path an end. The shift constraints time them.
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 0.0 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out]

# LANE
# At the pads the data is valid from 3.5 ns before to 3.5 ns after each clock
# edge. The input pads delay a rising clock by 0.13 to 0.37 ns, a falling
# clock by 0.68 to 0.94 ns, and either data transition by 0.13 to 0.94 ns.
# Matched top wiring and derates take up to 0.2 ns more. At these pins the
# window is therefore 2.5 ns before and 3.0 ns after a rising edge, and
# 3.0 ns before and 2.5 ns after a falling edge. Data captured on one edge is
# launched by the other, and the delays count from the adc_clk pin itself,
# because clock and data arrive together from the pads.
set lane_data [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -max 7.0 $lane_data
set_input_delay -clock adc_clk -min 3.0 $lane_data
set_input_delay -clock adc_clk -clock_fall -max 7.5 -add_delay $lane_data
set_input_delay -clock adc_clk -clock_fall -min 2.5 -add_delay $lane_data

# RING
# A ring hop between nodes gets half the ring period outside the partition.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_frame_in}]
set ring_outputs [get_ports {ring_out[*] ring_frame_out}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESET
# rst_n is asynchronous. Its delay only gives its paths a start point.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
# Asserted asynchronously and released through a reset synchroniser in each
# domain, so only the wire to those synchronisers is bounded.
set_max_delay 2.15 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met by the synchronisers, which release on their own clock.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Lane to core: Gray write pointer and status bits through two-flop
# synchronisers, FIFO words read behind the synchronised pointer. One core
# period keeps the pointer bits within one read clock of each other.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Core to lane: start, flush, read pointer and read-side state into
# synchronisers. One core period keeps the Gray read pointer coherent.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Ring to core: the lane soft reset through a synchroniser.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: results held from a toggle that is synchronised into the ring
# domain, and status bits through synchronisers. The held words settle within
# one core period, long before the toggle is seen.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

