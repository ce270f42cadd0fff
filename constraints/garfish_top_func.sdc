# CLOCKS
create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name adc0_clk -period 20.0 -waveform {0 10} [get_ports adc0_clk]
create_clock -name adc1_clk -period 20.0 -waveform {0 10} [get_ports adc1_clk]
create_clock -name adc2_clk -period 20.0 -waveform {0 10} [get_ports adc2_clk]
create_clock -name adc3_clk -period 20.0 -waveform {0 10} [get_ports adc3_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: every clock mux passes its own clock and the reset
# synchronisers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/garfish_top.sdc

# LANES
# Data is valid from 3.5 ns before to 3.5 ns after each edge at the pads, so
# the word captured on one edge changes 3.5 to 6.5 ns after the other edge.
# The delays widen that by the lane's least slack of 0.5 ns on each side, and
# count from the clock pad itself.
foreach lane {0 1 2 3} {
  set lane_data [get_ports "adc${lane}_data\[*\]"]
  set_input_delay -clock adc${lane}_clk -max 7.0 $lane_data
  set_input_delay -clock adc${lane}_clk -min 3.0 $lane_data
  set_input_delay -clock adc${lane}_clk -clock_fall -max 7.0 -add_delay $lane_data
  set_input_delay -clock adc${lane}_clk -clock_fall -min 3.0 -add_delay $lane_data
}

# RING
# The previous chip's nibble is valid 16 ns after the ring clock edge at its
# pad and held 2 ns. The next chip needs ours within 20 ns and not before 2 ns.
set ring_inputs [get_ports {ring_in[*] ring_frame_in}]
set ring_outputs [get_ports {ring_out[*] ring_frame_out}]
set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min 2.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min -2.0 $ring_outputs

# TRIGGER
# The trigger pad is asynchronous and enters a two-flop synchroniser in the
# pulse sequencer, so only its wire to the first stage is bounded.
# The delay is counted from the pad, so that the bound is a timed path.
set_input_delay 0.0 -clock core_clk [get_ports trigger]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports trigger]
# The pad is asynchronous to every clock, so no hold relation exists.
set_false_path -hold -from [get_ports trigger]

# RESET
# rst_n is asserted asynchronously and released through a reset synchroniser
# in each domain of each level, so only its spread is bounded: half a ring
# period, well inside the 160 ns that the reset lasts at least. The delay is
# counted from the pad, so that the bound is a timed path.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met by the synchronisers, which release on their own clock.
set_false_path -hold -from [get_ports rst_n]

# SCAN
# The tester holds the chain inputs low in functional operation.
set_case_analysis 0 [get_ports {scan_in[*]}]

# CROSSINGS
# Ring to core: soft reset and lane enables through two-flop synchronisers,
# the timeout, replica and memory address words held and taken on a
# synchronised toggle. One core period keeps each word settled before the
# toggle is seen.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core takes a lane enable set once two successive samples agree, which
# holds only while the four bits reach their first stages within one core
# edge of each other: their wires are bounded to under half a core period.
set_max_delay 3.0 -ignore_clock_latency -from [get_cells u_top_regs.control_lane_enable*] \
  -to [get_cells u_top_regs.u_lane_enable_sync.first_stage*]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: results, status and memory data held from a toggle that is
# synchronised into the ring domain. They settle within one core period, long
# before the toggle is seen.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Synchronised, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
