# CLOCK TAPS
# The kit's fanout limit of 8 holds for clock nets too.
set ::clock_fanout_limit 8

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
    set counts [lmap tap $taps {format "%s %d (driven by %s)" [$tap getName] [llength [$tap getITerms]] \
      [[[[$tap getFirstOutput] getInst] getMaster] getName]]}]
    error "clock taps: no tap with room for [llength $loads] loads among [join $counts {, }]"
  }
  foreach load $loads {
    $load disconnect
    $load connect $best
  }
  estimate_parasitics -placement
  return $best
}

# Buffers and inverters left driving nothing go, with their nets. Spare
# cells drive nothing and are dont_touch, and stay.
proc remove_idle_clock_cells {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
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

# Clock buffers that drive only cells of one read flop strip join that
# strip's group and move to their loads' centre, level by level up the
# tree. A clock gate's own buffers join it but stay beside the gate. The strips are fences, and a buffer outside their group is
# legalized out of the strip, as far as 120 um from its loads.
proc join_read_flop_strips {} {
  set block [ord::get_db_block]
  set joined 1
  set total 0
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match "sg13g2_buf*" [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match "clknet*" [$net getName]])} continue
      set groups {}
      set x 0
      set y 0
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set group [[$load getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
      set groups [lsort -unique $groups]
      if {$loads == 0 || [llength $groups] != 1 || ![string match "*pins" [lindex $groups 0]]} continue
      [$block findGroup [lindex $groups 0]] addInst $inst
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
      $inst setPlacementStatus PLACED
      set joined 1
      incr total
    }
  }
  detailed_placement
  return $total
}

estimate_parasitics -placement
set scene [lindex $::env(CORNERS) 0]

# LANE CLOCK
source [file join [file dirname [info script]] chan_lane_clock.tcl]

# BANK TIE CELLS
# The flow gives each tied bank pin a tie cell of its own after the strips
# are made, so these belong to no group and were legalized out of the strip,
# up to 150 um from the pin, where the long wire broke the antenna rule.
# Each joins its bank's strip and moves in front of its pin.
set block [ord::get_db_block]
set ties 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} continue
  set bank [[lindex $loads 0] getInst]
  set strip [$block findGroup "[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]pins"]
  if {$strip eq "NULL"} continue
  $strip addInst $inst
  set box [[lindex $loads 0] getBBox]
  $inst setLocation [$box xMin] [lindex [$inst getLocation] 1]
  incr ties
}

# READ FLOP STRIPS
puts "Read flop strips: $ties bank tie cells, [join_read_flop_strips] clock buffers joined"
estimate_parasitics -placement

# GATED BRANCHES
# A clock gate's single-size output drove a long wire and a large buffer,
# which took the read flops' clock slew to 230 ps at the typical corner.
# Each gate therefore gets a small buffer beside its output, and another
# beside its clock input, which a tap of the core tree drives over the long
# wire instead of the gate. Both join the gate's read flop strip, if it has one, so that
# legalization keeps them beside it, and repair leaves them as they are.
set block [ord::get_db_block]
set ungated_pins {}
set gated_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock] || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
  if {![has_clock_arrival $pin core_clk $scene]} continue
  set root [[lindex [clock_path_nets $iterm] end] getFirstOutput]
  if {$root ne "NULL" && [[$root getMTerm] getName] eq "GCLK"} {
    dict lappend gated_pins [[$root getInst] getName] $pin
  } else {
    lappend ungated_pins $pin
  }
}
set core_latency [clock_latency $ungated_pins core_clk $scene]

# The placement's wire estimate misjudges the short taps of the banks and
# the gates against the deep core tree by up to 0.45 ns, either way. Those
# taps aim CLOCK_TAP_LEAD before the estimated mean, and the routed stage
# adds the delay that brings them to the routed mean.
set tap_latency [expr {$core_latency - $::env(CLOCK_TAP_LEAD)}]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set input_master [[ord::get_db] findMaster sg13g2_buf_8]

# EARLY TAPS
# The core_clk port's own net is the earliest tap. With fourteen gates it
# took seven gate inputs beside the tree's root, and their wires slowed the
# root by 0.9 ns (release 1.3's tree stage). Where the settings ask for it,
# the gates and banks take the earliest clock from buffers of their own
# beside the root instead, eight loads each.
set port_net [[$block findBTerm core_clk] getNet]
set early_taps [list $port_net]
set root_delay [expr {[info exists ::env(GATED_ROOT_DELAY)] && $::env(GATED_ROOT_DELAY)}]
if {$root_delay} {
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[string match "clkbuf_*" [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "early taps: no tree root on the core_clk port's net"
  }
  set early_master [[ord::get_db] findMaster sg13g2_buf_16]
  set early_taps {}
  set banks [llength [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]]
  for {set index 0} {$index < ([dict size $gated_pins] + $banks + 7) / 8} {incr index} {
    set buffer [odb::dbInst_create $block $early_master core_clock_early_$index]
    set net [odb::dbNet_create $block core_clock_early_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    lappend early_taps $net
  }
  estimate_parasitics -placement
}

set gates 0
set gate_samples {}
dict for {gate_name pins} $gated_pins {
  set gate [$block findInst $gate_name]
  set location [$gate getLocation]
  set output_buffer [insert_clock_buffer [$gate findITerm GCLK] $output_master gate_output_buffer_$gates $location]
  set input_buffer [insert_clock_buffer [$gate findITerm CLK] $input_master gate_input_buffer_$gates $location]
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $output_buffer
    [$gate getGroup] addInst $input_buffer
  }
  incr gates
  estimate_parasitics -placement

  set step [expr {max(1, [llength $pins] / 40)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  set clock_input [$input_buffer findITerm A]
  set was [clock_latency $sample core_clk $scene]
  set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin $clock_input]] core_clk $scene]}]
  # The port's own net is the earliest tap, which the far outer banks need.
  set target $tap_latency
  set taps [concat [list [$clock_input getNet]] [clock_tap_candidates core_clk $scene $delay $target 8] \
    $early_taps]
  set tap [tap_clock [list $clock_input] $taps $sample core_clk $scene $target]
  set_dont_touch [get_cells "gate_output_buffer_[expr {$gates - 1}] gate_input_buffer_[expr {$gates - 1}]"]
  puts [format "Gated branch: %s %.3f ns, was %.3f, ungated flops %.3f, on %s" $gate_name \
    [clock_latency $sample core_clk $scene] $was $core_latency [$tap getName]]
  dict set gate_samples $gate_name [list $clock_input $sample]
}

# ROOT DELAY
# A gate with a large tree behind it can trail the ungated flops even from
# the earliest tap, and the routed stage can only add delay. Where the
# settings ask for it, buffers go in front of the ungated tree's root until
# its flops trail the latest gated branch by CLOCK_TAP_LEAD, and each gate
# that is still late takes its tap again against the new target.
if {$root_delay && [dict size $gate_samples]} {
  set latest 0.0
  dict for {gate_name entry} $gate_samples {
    set latest [expr {max($latest, [clock_latency [lindex $entry 1] core_clk $scene])}]
  }
  set core_latency [clock_latency $ungated_pins core_clk $scene]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
  set stages 0
  while {$core_latency - $::env(CLOCK_TAP_LEAD) < $latest} {
    if {$stages == 20} {
      error "root delay: 20 buffers leave the ungated flops at $core_latency ns, short of $latest ns"
    }
    insert_clock_buffer [$root findITerm A] $delay_master core_clock_root_delay_$stages [$root getLocation]
    incr stages
    estimate_parasitics -placement
    set core_latency [clock_latency $ungated_pins core_clk $scene]
  }
  set tap_latency [expr {$core_latency - $::env(CLOCK_TAP_LEAD)}]
  puts [format "Root delay: %d buffers, ungated flops %.3f ns, latest gated branch %.3f ns" \
    $stages $core_latency $latest]

  dict for {gate_name entry} $gate_samples {
    lassign $entry clock_input sample
    if {[clock_latency $sample core_clk $scene] <= $tap_latency} continue
    set buffer_names [list [[$clock_input getInst] getName] [regsub input [[$clock_input getInst] getName] output]]
    unset_dont_touch [get_cells $buffer_names]
    set was [clock_latency $sample core_clk $scene]
    set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin $clock_input]] core_clk $scene]}]
    set taps [concat [list [$clock_input getNet]] [clock_tap_candidates core_clk $scene $delay $tap_latency 8] \
      $early_taps]
    set tap [tap_clock [list $clock_input] $taps $sample core_clk $scene $tap_latency]
    set_dont_touch [get_cells $buffer_names]
    puts [format "Gated branch: %s %.3f ns, was %.3f, ungated flops %.3f, on %s" $gate_name \
      [clock_latency $sample core_clk $scene] $was $core_latency [$tap getName]]
  }
}
set early_tap_names [lmap net $early_taps {$net getName}]
remove_idle_clock_cells
# An early tap that lost all its loads went with the idle cells.
set early_taps {}
foreach name $early_tap_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend early_taps $net
  }
}
puts "Read flop strips: [join_read_flop_strips] more clock buffers joined"

# BANK CLOCKS
# A bank's read data goes straight into a flop, with the access taking 80%
# of the period, so each bank's clock pin leads the core flops' mean by
# BANK_CLOCK_ADVANCE. The pin gets a buffer of its own in front of the bank,
# which also keeps the long tree wire off the pin's antenna. The buffer
# joins the bank's read flop strip, and goes to the tap that comes nearest
# that lead.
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
  set strip [$block findGroup "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]pins"]
  if {$strip ne "NULL"} {
    $strip addInst $buffer
  }
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr banks

  estimate_parasitics -placement
  set clock_latency_pin [list [sta::db_to_sta_pin $clock_pin]]
  set was [clock_latency $clock_latency_pin core_clk $scene]
  set delay [expr {$was - [clock_latency [list [sta::db_to_sta_pin [$buffer findITerm A]]] core_clk $scene]}]
  set target [expr {$tap_latency - $bank_advance}]
  set taps [concat [list $tree_net] [clock_tap_candidates core_clk $scene $delay $target 8] \
    [expr {$root_delay ? $early_taps : {}}]]
  set tap [tap_clock [list [$buffer findITerm A]] $taps $clock_latency_pin core_clk $scene $target]
  puts [format "Bank clock: %s %.3f ns, was %.3f, core flops %.3f, on %s" [$inst getName] \
    [clock_latency $clock_latency_pin core_clk $scene] $was $core_latency [$tap getName]]
}
remove_idle_clock_cells

# TEST CLOCK INPUTS
join_test_clock_inputs $::clock_fanout_limit

# TEST MODE FANOUT
# The stitch's repair of the test_mode net (see there) did not hold to the
# end: seven gate and mux select pins read 2.9 ns of slew against 2.5 after
# routing. It is repaired again here.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Sizing for area before detailed routing sees no timing on the held net
# and took its driver down to an inv_1 again, so the net's buffers and
# inverters are kept as repaired. With TEST_MODE_DRIVE set, a buffer or
# inverter of the net that drives more than four pins is first given at
# least that drive: the repair judged an inv_1 with eight clock gate test
# enables by the placement's wires, and routed it read 3.7 ns of slew
# against 2.5 (first sign-off of release 1.4's base).
set test_drive [expr {[info exists ::env(TEST_MODE_DRIVE)] ? $::env(TEST_MODE_DRIVE) : 0}]
set nets [list [[$block findBTerm test_mode] getNet]]
set resized 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$cell getMaster] getName] -> kind drive]} continue
    set output [$cell findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    if {$test_drive && $drive < $test_drive && [llength [[$output getNet] getITerms]] > 5} {
      replace_cell [$cell getName] sg13g2_${kind}_$test_drive
      incr resized
    }
    $cell setDoNotTouch 1
    lappend nets [$output getNet]
  }
}
if {$resized} {
  detailed_placement
  puts "Test mode drivers: $resized given drive $test_drive"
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
