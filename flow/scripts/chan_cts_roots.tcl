# CLOCK ROOTS
# The tree builder follows a clock through the test input of a clock mux
# whatever the mux selects, so the core tree would take in the lane and ring
# domains and leave them no trees of their own. The muxes' test inputs are
# cut from the core clock while the trees are built and joined again to the
# finished core tree afterwards.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set ::test_clock_inputs {}
foreach port {adc_clk ring_clk} {
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    set mux [$load getInst]
    foreach iterm [$mux getITerms] {
      if {[$iterm getNet] eq $core_net} {
        lappend ::test_clock_inputs [list [$mux getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
}
