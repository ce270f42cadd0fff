# CLOCK ROOTS
source [file join [file dirname [info script]] common_clock.tcl]
set block [ord::get_db_block]
cut_test_clock_inputs [lmap port {adc_clk ring_clk} {[$block findBTerm $port] getNet}] \
  [[$block findBTerm core_clk] getNet]
