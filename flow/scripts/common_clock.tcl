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

# ROUTED PARASITICS
# The routed layout is extracted and read back, so that the clock's
# latencies come from its wires as routed.
proc read_routed_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) clock_tune.spef]
  write_spef $spef
  read_spef $spef
}

# DELAY TUNING
# One step at a time, the delay in front of the input pin changes by the
# step that brings the sample's mean latency nearest the target: a buffer
# of one of three sizes put in, or one that an earlier round put in taken
# out. A new buffer stands beside the net's driver, which is beside the pin,
# and joins the driver's fence group. Nets without extracted wires read as
# short, so a later round, on routed wires again, mends the estimate.
# Returns the names of the nets whose pins changed.
proc tune_clock_delay {iterm sample clock scene target name} {
  set block [ord::get_db_block]
  set changed {}
  for {set step 0} {$step < 10} {incr step} {
    set latency [clock_latency $sample $clock $scene]
    set best ""
    set best_miss [expr {abs($latency - $target) - 0.005}]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    foreach master_name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
      set master [[ord::get_db] findMaster $master_name]
      set buffer [insert_clock_buffer $iterm $master ${name}_trial [$driver getLocation]]
      set miss [expr {abs([clock_latency $sample $clock $scene] - $target)}]
      remove_clock_buffer $buffer
      if {$miss < $best_miss} {
        set best [list insert $master]
        set best_miss $miss
      }
    }

    # The buffers of earlier rounds stand in a chain in front of the pin.
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set upstream [[$net getFirstOutput] getInst]
      if {![string match "${name}_*" [$upstream getName]]} break
      set input_net [[$upstream findITerm A] getNet]
      set output_net [[$upstream findITerm X] getNet]
      set loads [lmap load [$output_net getITerms] {expr {[$load getInst] eq $upstream ? [continue] : $load}}]
      foreach load $loads {
        $load disconnect
        $load connect $input_net
      }
      set miss [expr {abs([clock_latency $sample $clock $scene] - $target)}]
      foreach load $loads {
        $load disconnect
        $load connect $output_net
      }
      if {$miss < $best_miss} {
        set best [list remove $upstream]
        set best_miss $miss
      }
      set net $input_net
    }

    if {$best eq ""} break
    lassign $best action object
    if {$action eq "insert"} {
      lappend changed [[$iterm getNet] getName]
      for {set index 0} {[$block findInst ${name}_$index] ne "NULL"} {incr index} {}
      set buffer [insert_clock_buffer $iterm $object ${name}_$index [$driver getLocation]]
      if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $buffer
      }
      lappend changed [[[$buffer findITerm X] getNet] getName]
    } else {
      lappend changed [[[$object findITerm A] getNet] getName]
      remove_clock_buffer $object
    }
  }
  return [lsort -unique $changed]
}

# Takes out a buffer in front of an input pin, its loads moved to its input
# net.
proc remove_clock_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# ROUTED ECO
# Legalizes the added cells and routes again every net whose pins changed or
# whose cells moved, with the rest of the routing kept.
proc route_clock_changes {changed_nets} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  set nets {}
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Clock ECO: [llength $nets] nets routed again, $moved cells placed or moved"
}
