# CLOCK TAPS ON ROUTED WIRES
# The tree stage delays the top's own sinks from the placement's wire
# estimate and a fixed partition latency, which left them 0.24 ns behind
# the partitions' flops once routed (core clock skew record). Here the
# delay in front of the top's tree, and then in front of each top bank's
# clock pin, is chosen on the extracted wires, so that the top's flops meet
# the middle of the partitions' own range of sinks, as their routed layout
# gives it, and each bank leads them by BANK_CLOCK_ADVANCE.
source [file join [file dirname [info script]] common_clock.tcl]
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set bank_advance $::env(BANK_CLOCK_ADVANCE)

set file [open $::env(PARTITION_LATENCY_FILE)]
set partition_latency [gets $file]
close $file
if {![dict exists $partition_latency earliest] || ![dict exists $partition_latency latest]} {
  error "routed clock: no range of sinks in $::env(PARTITION_LATENCY_FILE)"
}
set partition_middle [expr {([dict get $partition_latency earliest] + [dict get $partition_latency latest]) / 2}]

# The top's own sinks, flops and bank pins, behind core_clock_top.
proc top_sinks {} {
  set block [ord::get_db_block]
  set flops {}
  set banks {}
  set nets [list [$block findNet core_clock_top_net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm [expr {[string match "*inv*" [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
      } elseif {[$cell isBlock]} {
        lappend banks $iterm
      } elseif {[[$cell getMaster] isSequential]} {
        lappend flops [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return [list $flops $banks]
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "garfish_chan"} {
    lappend partition_pins [sta::db_to_sta_pin [$inst findITerm core_clk]]
  }
}

# The top's own clock gates, and the flops behind each.
proc top_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gated_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm [expr {[string match "*inv*" [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
      } elseif {![$cell isBlock] && [[$cell getMaster] isSequential]} {
        lappend flops [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $flops
}

proc delay_name {pin_name} {
  return "[regsub -all {[^A-Za-z0-9]+} $pin_name _]_delay"
}

# The four partitions are copies of one layout, so their pins should see
# one latency. The branches to the pair nearer the root came 0.05 ns early
# (core clock budget of run 69), which added that much to the skew over
# all sinks. With PARTITION_BRANCH_BALANCE set, each branch buffer's input
# is delayed towards the latest pin.
set branch_balance [expr {[info exists ::env(PARTITION_BRANCH_BALANCE)] && $::env(PARTITION_BRANCH_BALANCE)}]

for {set round 0} {$round < 3} {incr round} {
  read_routed_parasitics
  set changed {}
  if {$branch_balance} {
    set latest 0.0
    foreach pin $partition_pins {
      set latest [expr {max($latest, [clock_latency [list $pin] core_clk $scene])}]
    }
    foreach pin $partition_pins {
      set partition [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set branch [$block findInst core_clock_branch_[$partition getName]]
      set was [clock_latency [list $pin] core_clk $scene]
      lappend changed {*}[tune_clock_delay [$branch findITerm A] [list $pin] core_clk $scene $latest \
        core_clock_branch_delay_[$partition getName]]
      puts [format "Partition branch: %s %.3f ns, was %.3f, latest pin %.3f" [$partition getName] \
        [clock_latency [list $pin] core_clk $scene] $was $latest]
    }
  }
  set target [expr {[clock_latency $partition_pins core_clk $scene] + $partition_middle}]
  lassign [top_sinks] flops banks
  set sample {}
  set step [expr {max(1, [llength $flops] / 100)}]
  for {set index 0} {$index < [llength $flops]} {incr index $step} {
    lappend sample [lindex $flops $index]
  }

  # TOP TREE
  set tree_input [[$block findInst core_clock_top] findITerm A]
  set was [clock_latency $sample core_clk $scene]
  lappend changed {*}[tune_clock_delay $tree_input $sample core_clk $scene $target top_clock_delay]
  puts [format "Routed clock round %d: top flops %.3f ns, was %.3f, partition sinks' middle %.3f" \
    $round [clock_latency $sample core_clk $scene] $was $target]

  # GATED BRANCHES
  # Each clock gate's flops are brought to the same target from the gate's
  # clock input.
  foreach gate [top_gates] {
    set pins [gated_flops $gate]
    set step [expr {max(1, [llength $pins] / 40)}]
    set gate_sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend gate_sample [lindex $pins $index]
    }
    set gate_name [$gate getName]
    set was [clock_latency $gate_sample core_clk $scene]
    lappend changed {*}[tune_clock_delay [$gate findITerm CLK] $gate_sample core_clk $scene $target \
      [delay_name $gate_name/CLK]]
    puts [format "Gated branch: %s %.3f ns, was %.3f" $gate_name [clock_latency $gate_sample core_clk $scene] $was]
  }

  # BANK CLOCKS
  foreach clock_pin $banks {
    set pins [list [sta::db_to_sta_pin $clock_pin]]
    set pin_name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
    set was [clock_latency $pins core_clk $scene]
    lappend changed {*}[tune_clock_delay $clock_pin $pins core_clk $scene [expr {$target - $bank_advance}] \
      [delay_name $pin_name]]
    puts [format "Bank clock: %s %.3f ns, was %.3f" $pin_name [clock_latency $pins core_clk $scene] $was]
  }
  if {![llength $changed]} break
  route_clock_changes $changed
}

# RESULT
read_routed_parasitics
lassign [top_sinks] flops banks
puts [format "Routed clock: top flops %.3f ns, partition sinks' middle %.3f" \
  [clock_latency $flops core_clk $scene] [expr {[clock_latency $partition_pins core_clk $scene] + $partition_middle}]]
foreach clock_pin $banks {
  puts [format "Routed clock: %s/%s %.3f ns" [[$clock_pin getInst] getName] [[$clock_pin getMTerm] getName] \
    [clock_latency [list [sta::db_to_sta_pin $clock_pin]] core_clk $scene]]
}
foreach gate [top_gates] {
  puts [format "Routed clock: %s %.3f ns" [$gate getName] [clock_latency [gated_flops $gate] core_clk $scene]]
}
