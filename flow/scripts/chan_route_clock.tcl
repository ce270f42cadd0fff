# CLOCK TAPS ON ROUTED WIRES
# The tree stage aims the banks and the read flops' gates early, from the
# placement's wire estimate, which put them 0.1 to 0.45 ns off once routed
# (core clock skew record). Here each gated branch and each bank pin gets
# the delay that brings it to the ungated core flops' mean, as extracted
# from the routed wires, and the changed nets are routed again. Later
# rounds correct what the first one's estimate missed.
source [file join [file dirname [info script]] common_clock.tcl]
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set bank_advance $::env(BANK_CLOCK_ADVANCE)

proc clock_groups {scene} {
  set ungated {}
  set gated {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock] || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
    if {![has_clock_arrival $pin core_clk $scene]} continue
    set root [[lindex [clock_path_nets $iterm] end] getFirstOutput]
    if {$root ne "NULL" && [[$root getMTerm] getName] eq "GCLK"} {
      dict lappend gated [[$root getInst] getName] $pin
    } else {
      lappend ungated $pin
    }
  }
  return [list $ungated $gated]
}

proc sample_pins {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

proc delay_name {pin_name} {
  return "[regsub -all {[^A-Za-z0-9]+} $pin_name _]_delay"
}

# A gated branch whose flops capture long paths from the ungated flops may
# be aimed later than their mean by the settings (GATED_BRANCH_OFFSETS, gate
# name patterns with the delay to add in ns).
proc gate_offset {gate_name} {
  set offset 0.0
  if {[info exists ::env(GATED_BRANCH_OFFSETS)]} {
    foreach {pattern value} $::env(GATED_BRANCH_OFFSETS) {
      if {[string match $pattern $gate_name]} {
        set offset $value
      }
    }
  }
  return $offset
}

for {set round 0} {$round < 3} {incr round} {
  read_routed_parasitics
  lassign [clock_groups $scene] ungated gated
  set target [clock_latency $ungated core_clk $scene]
  puts [format "Routed clock round %d: ungated core flops %.3f ns over %d" $round $target [llength $ungated]]
  set changed {}

  # GATED BRANCHES
  dict for {gate_name pins} $gated {
    set clock_input [[$block findInst $gate_name] findITerm CLK]
    set sample [sample_pins $pins 40]
    set was [clock_latency $sample core_clk $scene]
    set nets [tune_clock_delay $clock_input $sample core_clk $scene [expr {$target + [gate_offset $gate_name]}] \
      [delay_name $gate_name/CLK]]
    puts [format "Gated branch: %s %.3f ns, was %.3f" $gate_name [clock_latency $sample core_clk $scene] $was]
    lappend changed {*}$nets
  }

  # BANK CLOCKS
  # The banks are listed first, since a round may take out buffers that a
  # list of every instance would still hold.
  set banks [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
  foreach inst $banks {
    set clock_pin [$inst findITerm A_CLK]
    set sample [list [sta::db_to_sta_pin $clock_pin]]
    set was [clock_latency $sample core_clk $scene]
    set nets [tune_clock_delay $clock_pin $sample core_clk $scene [expr {$target - $bank_advance}] \
      [delay_name [$inst getName]/A_CLK]]
    puts [format "Bank clock: %s %.3f ns, was %.3f" [$inst getName] [clock_latency $sample core_clk $scene] $was]
    lappend changed {*}$nets
  }
  if {![llength $changed]} break
  route_clock_changes $changed
}

# RESULT
read_routed_parasitics
lassign [clock_groups $scene] ungated gated
set target [clock_latency $ungated core_clk $scene]
puts [format "Routed clock: ungated core flops %.3f ns" $target]
dict for {gate_name pins} $gated {
  puts [format "Routed clock: %s %.3f ns" $gate_name [clock_latency $pins core_clk $scene]]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    puts [format "Routed clock: %s %.3f ns" [$inst getName] \
      [clock_latency [list [sta::db_to_sta_pin [$inst findITerm A_CLK]]] core_clk $scene]]
  }
}
