create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
