create_clock -name core_clk -period 6.45 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
