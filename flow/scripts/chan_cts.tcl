# CLOCK TAPS
# The kit's fanout limit of 8 holds for clock nets too.
set ::clock_fanout_limit 8

# Mean latency of the pins' rising edge from the given clock at one scene.
proc clock_latency {pins clock scene} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set sum 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock (\[\\^v\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> edge early late]} {
      error "clock taps: no arrival of $clock at [get_full_name $pin]"
    }
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    set sum [expr {$sum + ($early + $late) / 2.0 - $edge_time}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The clock nets from a pin up through the tree's buffers to the root.
proc clock_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Core tree nets with a free load, ranked by how near their driver's
# arrival plus the given delay comes to the target, the nearest first.
proc clock_tap_candidates {clock scene delay target count} {
  set ranked {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf*$clock" [[$driver getInst] getName]]} continue
    if {[llength [$net getITerms]] > $::clock_fanout_limit} continue
    set arrival [clock_latency [list [sta::db_to_sta_pin $driver]] $clock $scene]
    lappend ranked [list [expr {abs($arrival + $delay - $target)}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Joins the loads to the tap whose latency at the pins comes nearest the
# target and returns that tap. A tap that the loads would take over the
# fanout limit is passed over.
proc tap_clock {loads taps pins clock scene target} {
  set best ""
  foreach tap $taps {
    set others 0
    foreach iterm [$tap getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $loads $iterm] < 0} {
        incr others
      }
    }
    if {$others + [llength $loads] > $::clock_fanout_limit} continue
    foreach load $loads {
      $load disconnect
      $load connect $tap
    }
    estimate_parasitics -placement
    set miss [expr {abs([clock_latency $pins $clock $scene] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $tap
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "clock taps: no tap with room for [llength $loads] loads"
  }
  foreach load $loads {
    $load disconnect
    $load connect $best
  }
  estimate_parasitics -placement
  return $best
}

# Buffers and inverters left driving nothing go, with their nets.
proc remove_idle_clock_cells {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm [expr {[string match "*inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match "clk*" [$net getName]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

estimate_parasitics -placement
set scene [lindex $::env(CORNERS) 0]

# LANE CLOCK
source [file join [file dirname [info script]] chan_lane_clock.tcl]

# GATED BRANCHES
# The tree builder leaves each clock gate where placement put it, up to
# 110 um from the first buffer of its own branch, and the gate's weak output
# then takes up to 1 ns on that wire. Neither stays beside the other, since
# the rows in front of the banks are full and repair places buffers again
# towards their loads, so the first buffer takes the strongest size to ease
# the gate's load. The gate's clock input then goes to the tap that brings
# its flops nearest the ungated core flops' mean.
set block [ord::get_db_block]
set first_master [[ord::get_db] findMaster sg13g2_buf_16]
set ungated_pins {}
set gated_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock] || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
  set root [[lindex [clock_path_nets $iterm] end] getFirstOutput]
  if {$root ne "NULL" && [[$root getMTerm] getName] eq "GCLK"} {
    dict lappend gated_pins [[$root getInst] getName] $pin
  } else {
    lappend ungated_pins $pin
  }
}
set core_latency [clock_latency $ungated_pins core_clk $scene]
dict for {gate_name pins} $gated_pins {
  set gate [$block findInst $gate_name]
  set loads [[[$gate findITerm GCLK] getNet] getITerms]
  foreach load $loads {
    if {![$load isOutputSignal] && [string match "sg13g2_buf*" [[[$load getInst] getMaster] getName]]} {
      [$load getInst] swapMaster $first_master
    }
  }
  estimate_parasitics -placement
  set step [expr {max(1, [llength $pins] / 40)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  set clock_input [$gate findITerm CLK]
  set was [clock_latency $sample core_clk $scene]
  set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin $clock_input]] core_clk $scene]}]
  set taps [concat [list [$clock_input getNet]] [clock_tap_candidates core_clk $scene $delay $core_latency 4]]
  set tap [tap_clock [list $clock_input] $taps $sample core_clk $scene $core_latency]
  puts [format "Gated branch: %s %.3f ns, was %.3f, ungated flops %.3f, on %s" $gate_name \
    [clock_latency $sample core_clk $scene] $was $core_latency [$tap getName]]
}
remove_idle_clock_cells

# BANK CLOCKS
# A bank's read data goes straight into a flop, with the access taking 80%
# of the period, so each bank's clock pin leads the core flops' mean by
# BANK_CLOCK_ADVANCE. The pin gets a buffer of its own in front of the bank,
# which also keeps the long tree wire off the pin's antenna, and the buffer
# goes to the tap that comes nearest that lead.
set bank_advance $::env(BANK_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set banks 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set tree_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$banks]
  set net [odb::dbNet_create $block bank_clock_$banks]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $tree_net
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr banks

  estimate_parasitics -placement
  set clock_latency_pin [list [sta::db_to_sta_pin $clock_pin]]
  set was [clock_latency $clock_latency_pin core_clk $scene]
  set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin [$buffer findITerm A]]] core_clk $scene]}]
  set target [expr {$core_latency - $bank_advance}]
  set taps [concat [list $tree_net] [clock_tap_candidates core_clk $scene $delay $target 4]]
  set tap [tap_clock [list [$buffer findITerm A]] $taps $clock_latency_pin core_clk $scene $target]
  puts [format "Bank clock: %s %.3f ns, was %.3f, core flops %.3f, on %s" [$inst getName] \
    [clock_latency $clock_latency_pin core_clk $scene] $was $core_latency [$tap getName]]
}
remove_idle_clock_cells

# TEST CLOCK INPUTS
# Each clock mux takes the core clock from the leaf of the core tree that
# clocks the nearest ungated core flop and has a free load, so that shift
# mode sees the core latency at the mux without a long wire from the pin.
set leaves {}
foreach flop [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $flop]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [[$clock getNet] getITerms]] > $::clock_fanout_limit} continue
  lappend leaves [list {*}[$inst getLocation] [$clock getNet]]
}
foreach input $::test_clock_inputs {
  lassign $input mux_name pin_name
  set mux [$block findInst $mux_name]
  lassign [$mux getLocation] mux_x mux_y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf x y net
    if {[llength [$net getITerms]] > $::clock_fanout_limit} continue
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  [$mux findITerm $pin_name] connect $nearest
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
