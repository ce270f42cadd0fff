# FLAT TIMING
# The functional constraints, with the partitions' own lane crossings, for
# timing both levels flat. In the top's own timing the partitions' views hide
# these paths, so the exceptions stand here alone.
source constraints/garfish_top_func.sdc

# CROSSINGS
# Lane to core and core to lane, inside each partition: Gray FIFO pointers,
# status bits and the start, flush and read-side state through two-flop
# synchronisers, as the partition's own constraints give them. One core
# period keeps each Gray pointer within one read clock of itself.
foreach lane {0 1 2 3} {
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks adc${lane}_clk] -to [get_clocks core_clk]
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc${lane}_clk]
  # Synchronised, so no hold relation exists between the clocks.
  set_false_path -hold -from [get_clocks adc${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc${lane}_clk]
}

