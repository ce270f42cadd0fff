# LANE CAPTURE FLOPS
# The twenty flops that take adc_data from the pins through the port
# buffers and the edge trims. The I flops capture on the rising edge of
# adc_clk, the Q flops on the falling edge through an inverter.
set block [ord::get_db_block]
set fall_flops [lmap cell [all_registers -fall_clock [get_clocks adc_clk] -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
set rise_pins {}
set fall_iterms {}
set nets [lmap bit [get_ports {adc_data[*]}] {$block findNet [get_name [get_nets -of_objects $bit]]}]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if {[regexp {^sg13g2_(buf|nand4|nor4)_} [[$flop getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [$flop getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
    if {![[$flop getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} continue
    if {$flop in $fall_flops} {
      lappend fall_iterms [$flop findITerm CLK]
    } else {
      lappend rise_pins [sta::db_to_sta_pin [$flop findITerm CLK]]
    }
  }
}
if {[llength $rise_pins] != 10 || [llength $fall_iterms] != 10} {
  error "lane clock: [llength $rise_pins] rising and [llength $fall_iterms] falling capture flops, 10 of each expected"
}

# Q BRANCH
# The input pad delays a falling clock more than a rising one, so the Q
# flops must see the falling edge earlier than the I flops see the rising
# edge, by LANE_Q_ADVANCE at the slow corner. The tree builder balances the
# two, so the Q flops get a branch of their own after the tree: two
# inverters of five flops each, fed from the point of the lane tree that
# leaves the Q flops closest to that advance.
set advance $::env(LANE_Q_ADVANCE)
set rise_latency [clock_latency $rise_pins adc_clk $scene]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set sorted [lsort -integer -index 1 [lmap iterm $fall_iterms {list $iterm [lindex [[$iterm getInst] getLocation] 1]}]]
set inverter_inputs {}
set fall_pins {}
foreach half {0 1} {
  set iterms [lmap entry [lrange $sorted [expr {$half * 5}] [expr {$half * 5 + 4}]] {lindex $entry 0}]
  set inverter [odb::dbInst_create $block $inverter_master lane_q_clock_inverter_$half]
  set branch [odb::dbNet_create $block lane_q_clock_$half]
  $branch setSigType CLOCK
  [$inverter findITerm Y] connect $branch
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    lappend fall_pins [sta::db_to_sta_pin $iterm]
  }
  $inverter setLocation [expr {$x_sum / 5}] [expr {$y_sum / 5}]
  $inverter setPlacementStatus PLACED
  lappend inverter_inputs [$inverter findITerm A]
}
remove_idle_clock_cells

# The taps are the nets from the I flops' leaf up to the lane clock mux.
set taps [clock_path_nets [sta::sta_to_db_pin [lindex $rise_pins 0]]]
set tap [tap_clock $inverter_inputs $taps $fall_pins adc_clk $scene [expr {$rise_latency - $advance}]]
set rise_latency [clock_latency $rise_pins adc_clk $scene]
set fall_latency [clock_latency $fall_pins adc_clk $scene]

# Behind the edge trim no tap may be late enough, so buffers in front of the
# two inverters take up what the tap leaves early.
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set delays 0
while {$rise_latency - $fall_latency > $advance + 0.05 && $delays < 8} {
  set feed [[lindex $inverter_inputs 0] getNet]
  set buffer [odb::dbInst_create $block $delay_master lane_q_delay_$delays]
  set net [odb::dbNet_create $block lane_q_delay_${delays}_net]
  $net setSigType CLOCK
  foreach input $inverter_inputs {
    $input disconnect
    $input connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  set location [[[lindex $inverter_inputs 0] getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set fall_latency [clock_latency $fall_pins adc_clk $scene]
  incr delays
}
puts [format "Lane clock: I flops %.3f ns, Q flops %.3f ns at %s, %.3f ns apart (aim %.3f), Q branch on %s with %d buffers" \
  $rise_latency $fall_latency $scene [expr {$rise_latency - $fall_latency}] $advance [$tap getName] $delays]
