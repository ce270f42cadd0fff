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

# GATED BRANCHES
# A clock gate's flops trail the top's other flops by the gate and the tree
# behind it. Each gate gets a buffer on its clock input and another beside
# its output, and the input buffer takes its clock from the tap of the core
# tree, the delay chain or the root whose arrival, with the gate and its
# tree, comes nearest the top's flops less CLOCK_TAP_LEAD. The routed stage
# adds the delay that is still missing.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm [expr {[string match "*inv*" [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm X] getNet]
      }
    }
  }
  return $found
}

set gates {}
foreach iterm [tree_sinks [$block findNet core_clock_top_net]] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend gates [$iterm getInst]
  }
}
set top_latency $latency
if {[llength $gates]} {
  set tap_target [expr {$top_latency - $::env(CLOCK_TAP_LEAD)}]
}
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set input_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_nets {}
set net [[[$block findInst core_clock_top] findITerm A] getNet]
while {$net ne "NULL"} {
  lappend chain_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
}
set index 0
foreach gate $gates {
  set gate_name [$gate getName]
  set location [$gate getLocation]
  set output_buffer [insert_clock_buffer [$gate findITerm GCLK] $output_master gate_output_buffer_$index $location]
  set input_buffer [insert_clock_buffer [$gate findITerm CLK] $input_master gate_input_buffer_$index $location]
  estimate_parasitics -placement
  set pins {}
  foreach iterm [tree_sinks [[$output_buffer findITerm X] getNet]] {
    if {[[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  if {![llength $pins]} {
    error "gated branches: $gate_name clocks no flop"
  }
  set step [expr {max(1, [llength $pins] / 40)}]
  set sample {}
  for {set pick 0} {$pick < [llength $pins]} {incr pick $step} {
    lappend sample [lindex $pins $pick]
  }
  set clock_input [$input_buffer findITerm A]
  set was [clock_latency $sample core_clk $scene]
  set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin $clock_input]] core_clk $scene]}]

  # Taps with a free load, the nearest first.
  set ranked {}
  foreach net [concat [tree_nets [$block findNet core_clock_top_net]] $chain_nets] {
    if {$net eq [$clock_input getNet]} continue
    if {[llength [$net getITerms]] > $::clock_fanout_limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [clock_latency [list [sta::db_to_sta_pin $driver]] core_clk $scene]
    lappend ranked [list [expr {abs($arrival + $delay - $tap_target)}] $net]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $entry 1]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set miss [expr {abs([clock_latency $sample core_clk $scene] - $tap_target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "gated branches: no tap with a free load for $gate_name"
  }
  $clock_input disconnect
  $clock_input connect $best

  # The input buffer stands at the tap and drives the long wire itself, so
  # that the delay chain, whose nets the gates tap, carries no long wires.
  # With the buffer at the gate, the chain ran 0.4 ns slower once routed.
  $input_buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
  estimate_parasitics -placement
  set_dont_touch [get_cells "gate_output_buffer_$index gate_input_buffer_$index"]
  puts [format "Gated branch: %s %.3f ns, was %.3f, top flops %.3f, on %s" $gate_name \
    [clock_latency $sample core_clk $scene] $was $top_latency [$best getName]]
  incr index
}

# Tree buffers that a moved gate left without loads go.
set removed [llength $gates]
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}

# AFTER THE TREE
# Port delays now count from the registers' mean clock arrival, and the
# shift mode joins the functional one, so hold is repaired in both.
detailed_placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
