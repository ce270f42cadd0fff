# CLOCK ARRIVAL
# Whether the clock's rising edge reaches the pin at this scene, which case
# analysis on a clock mux can prevent.
proc has_clock_arrival {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  return [regexp "\\($clock \[\\^v\]\\) r -?\[0-9.\]+:" $text]
}

# CLOCK LATENCY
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

# The clock nets from a pin up through the tree's buffers and inverters to
# the root. The tree builder may use pairs of inverters, so only the nets of
# the pin's own polarity are returned.
proc clock_path_nets {iterm} {
  set nets {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_inv*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "sg13g2_buf*" $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Puts a buffer of the given master at the location between a pin and its
# net: in front of an input pin, or behind an output pin, with the output's
# loads moved to the buffer.
proc insert_clock_buffer {iterm master name location} {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$iterm isOutputSignal]} {
    foreach load [$old_net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $net
  } else {
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $old_net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# TEST CLOCK INPUTS
# The tree builder follows a clock through the test input of a clock mux
# whatever the mux selects, so the core tree would take in the lane and ring
# domains and leave them no trees of their own. The muxes' test inputs are
# cut from the core clock while the trees are built and joined again to the
# finished core tree afterwards.
proc cut_test_clock_inputs {functional_nets core_net} {
  set ::test_clock_inputs {}
  foreach net $functional_nets {
    foreach load [$net getITerms] {
      set mux [$load getInst]
      foreach iterm [$mux getITerms] {
        if {[$iterm getNet] eq $core_net} {
          lappend ::test_clock_inputs [list [$mux getName] [[$iterm getMTerm] getName]]
          $iterm disconnect
        }
      }
    }
  }
}

# Each mux takes the core clock from the leaf of the core tree that clocks
# the nearest ungated core flop and has a free load, so that shift mode sees the
# core latency at the mux without a long wire from the root.
proc join_test_clock_inputs {fanout_limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach flop [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $flop]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [[$clock getNet] getITerms]] > $fanout_limit} continue
    set root [[lindex [clock_path_nets $clock] end] getFirstOutput]
    if {$root ne "NULL" && [[$root getMTerm] getName] eq "GCLK"} continue
    lappend leaves [list {*}[$inst getLocation] [$clock getNet]]
  }
  foreach input $::test_clock_inputs {
    lassign $input mux_name pin_name
    set mux [$block findInst $mux_name]
    lassign [$mux getLocation] mux_x mux_y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf x y net
      if {[llength [$net getITerms]] > $fanout_limit} continue
      set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "test clock inputs: no core tree leaf with a free load for $mux_name"
    }
    [$mux findITerm $pin_name] connect $nearest
  }
}
