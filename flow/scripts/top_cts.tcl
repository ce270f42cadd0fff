# TEST CLOCK INPUT
set ::clock_fanout_limit 8
join_test_clock_inputs $::clock_fanout_limit

# TOP SINK DELAY
# The partitions' core flops lie PARTITION_CORE_LATENCY behind their pins.
# Buffers go one at a time in front of the top's own tree until its sinks
# come within half a buffer of the partitions' flops.
detailed_placement
estimate_parasitics -placement
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "garfish_chan"} {
    lappend partition_pins [sta::db_to_sta_pin [$inst findITerm core_clk]]
  }
}
set top_pins {}
set nets [list [$block findNet core_clock_top_net]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      lappend nets [[$cell findITerm [expr {[string match "*inv*" [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
    } elseif {[[$cell getMaster] isSequential]} {
      lappend top_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set sample {}
set step [expr {max(1, [llength $top_pins] / 100)}]
for {set index 0} {$index < [llength $top_pins]} {incr index $step} {
  lappend sample [lindex $top_pins $index]
}
set target [expr {[clock_latency $partition_pins core_clk $scene] + $::env(PARTITION_CORE_LATENCY)}]

set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set chain_input [[$block findInst core_clock_top] findITerm A]
set location [[$block findInst core_clock_top] getLocation]
set latency [clock_latency $sample core_clk $scene]
set stage_delay 0.0
set stages 0
while {$latency + $stage_delay / 2 < $target} {
  if {$stages == 30} {
    error "top sink delay: 30 buffers leave the top's sinks at $latency ns, short of $target ns"
  }
  set buffer [insert_clock_buffer $chain_input $delay_master core_clock_delay_$stages $location]
  set chain_input [$buffer findITerm A]
  incr stages
  estimate_parasitics -placement
  set previous $latency
  set latency [clock_latency $sample core_clk $scene]
  set stage_delay [expr {$latency - $previous}]
}
puts [format "Top sink delay: %d buffers, top sinks %.3f ns, partition flops %.3f ns" $stages $latency $target]

# AFTER THE TREE
# Port delays now count from the registers' mean clock arrival, and the
# shift mode joins the functional one, so hold is repaired in both.
detailed_placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
