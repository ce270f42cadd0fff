# SCAN CHAIN
# One chain threads the partition: the falling-edge lane flops first, then
# the other lane flops, the core flops and the ring flops. The core domain
# claims its flops last, because the register query also finds the lane and
# ring flops under the core clock.
source [file join [file dirname [info script]] common_scan_order.tcl]

set order [scan_order {
  lane_fall -fall_clock adc_clk
  lane_rise -rise_clock adc_clk
  ring -rise_clock ring_clk
  core -rise_clock core_clk
} {lane_fall lane_rise core ring}]

# STITCH
set block [ord::get_db_block]
lassign [stitch_chain [[$block findBTerm scan_in] getNet] $order 0] previous lockups

# SCAN PORTS
# The RTL ties scan_out low until the chain exists; the tie goes. Both scan
# pins get a buffer of their own, as every switching port has one, because
# the flow buffered the ports before the chain was there.
set port [$block findBTerm scan_out]
set tied [$port getNet]
foreach iterm [$tied getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  odb::dbInst_destroy $tie
}
set db [ord::get_db]
set port_buffer [$db findMaster sg13g2_buf_2]
set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm X] connect $tied
$buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMax]
$buffer setPlacementStatus PLACED

set port [$block findBTerm scan_in]
set input [$port getNet]
set buffered [odb::dbNet_create $block scan_in_buffered]
foreach iterm [$input getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer]
[$buffer findITerm A] connect $input
[$buffer findITerm X] connect $buffered
$buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMax]
$buffer setPlacementStatus PLACED

# Later repair steps take a buffer between two pins for a spare one, so both
# port buffers are kept.
foreach name {scan_in_buffer scan_out_buffer} {
  [$block findInst $name] setDoNotTouch 1
}

# TEST MODE FANOUT
# test_mode is held constant in both modes, so repair sees no slew on its net
# and left it too weak for the clock gates' and muxes' limits. It is freed
# for one repair here and held again by the next stage's constraints.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

puts "Scan chain: [llength $order] flops, $lockups lockup latches"
