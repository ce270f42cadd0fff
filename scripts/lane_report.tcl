source [file join [file dirname [info script]] flat_load.tcl]

# REPORT
set report_path $::env(FLAT_REPORT)
set report [open $report_path w]
fconfigure $report -buffering line
puts $report "Lane skew report, $corner_text, $mode mode"
puts $report "Flat timing of both levels, clocks propagated."
foreach source $sources {
  puts $report "View of $source"
}
puts $report "Not included: crosstalk, bond wires and package."
puts $report "Constraints: $sdc, with the lane data delays set from the pad window."
puts $report ""

# PAD BUDGET
# The SDC widens the lane delays by the 0.5 ns least slack. Here the pad's
# own window applies (data valid 3.5 ns either side of each edge), and the
# slack is held to 0.5 ns instead. Each edge launches the word that the
# other edge captures, which settles half a period less the window after its
# launching edge, while the word before it holds for the window after it.
set valid_ns 3.5
set least_slack_ns 0.5
set insertion_limit_ns 3.5
set spread_limit_ns 1.0
set lanes {0 1 2 3}
foreach lane $lanes {
  set clock [get_clocks adc${lane}_clk]
  set data [get_ports "adc${lane}_data\[*\]"]
  set late [expr {[get_property $clock period] / 2 - $valid_ns}]
  unset_input_delay -clock $clock $data
  unset_input_delay -clock $clock -clock_fall $data
  set_input_delay -clock $clock -max $late $data
  set_input_delay -clock $clock -min $valid_ns $data
  set_input_delay -clock $clock -clock_fall -max $late -add_delay $data
  set_input_delay -clock $clock -clock_fall -min $valid_ns -add_delay $data
}
puts $report [format "Budgets: insertion at most %.2f ns, data-to-clock spread at most %.2f ns, setup and hold slack at least %.2f ns with data valid %.2f ns either side of each edge." \
  $insertion_limit_ns $spread_limit_ns $least_slack_ns $valid_ns]
puts $report ""

# BREAKDOWN
# The late data path splits at the pad's output and at the first pin inside
# the partition into the pad, the top's wiring and the partition's own part.
# Path points and pin properties give nanoseconds, path objects seconds.
proc path_parts {end partition} {
  set pad_in ""
  set pad_out ""
  set inside ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[string match "*/p2c" $name]} {
      set pad_out $arrival
    } elseif {[string match "u_pad_*/pad" $name]} {
      set pad_in $arrival
    } elseif {$inside eq "" && [string match "$partition/*" $name]} {
      set inside $arrival
    }
    set last $arrival
  }
  if {$pad_in eq "" || $pad_out eq "" || $inside eq ""} {
    return ""
  }
  return [list [expr {$pad_out - $pad_in}] [expr {$inside - $pad_out}] [expr {$last - $inside}]]
}

# The clock's late arrival at a pin on one edge of the pad's clock, counted
# from that edge.
proc clock_arrival {pin edge half_period} {
  if {$edge eq "rise"} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {[get_property $pin arrival_max_fall] - $half_period}]
}

proc span {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# TABLE
puts $report [format "%-4s %-13s %-4s %-4s %9s %9s %9s %9s %9s" \
  lane flop edge data insertion d2c_late d2c_early setup hold]
set scene [lindex [sta::scenes] 0]
set summaries {}
set breakdowns {}
set failed_lanes 0
foreach lane $lanes {
  set clock_name adc${lane}_clk
  set partition u_chan$lane

  # CAPTURE FLOPS
  # The lane's flops are the endpoints of its data pads, and each must sit in
  # its own partition's lane receiver.
  set flops {}
  foreach pin [get_fanout -from [get_ports "adc${lane}_data\[*\]"] -endpoints_only -flat] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    # Bond pads and antenna diodes carry no logic.
    if {[get_property [get_cells $name] ref_name] in {bondpad_70x70 sg13g2_antennanp}} continue
    if {![regexp {^(u_chan\d+)/u_lane_rx\.(capture_([iq])\[(\d+)\])} $name -> owner flop kind bit]} {
      lappend problems "lane $lane: data pad reaches [get_full_name $pin], not a capture flop"
      continue
    }
    if {$owner ne $partition} {
      lappend problems "lane $lane: data pad reaches $name outside $partition"
      continue
    }
    lappend flops [list $kind $bit $flop $pin]
  }
  set flops [lsort -index 1 -integer $flops]
  set flops [lsort -index 0 $flops]
  set found [llength $flops]
  set rising [llength [lsearch -all -index 0 $flops i]]

  array unset parts
  foreach key {data_pad_rise data_pad_fall data_top data_chan_rise data_chan_fall clock_pad_i clock_pad_q clock_top clock_chan_i clock_chan_q} {
    set parts($key) {}
  }
  set half_period [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
  set worst_insertion -1e9
  set worst_setup 1e9
  set worst_hold 1e9
  set late_offsets {}
  set early_offsets {}
  set untimed 0
  foreach entry $flops {
    lassign $entry kind bit flop pin
    set edge [expr {$kind eq "i" ? "rise" : "fall"}]
    foreach transition {rise fall} {

      # SETUP AND HOLD
      # Setup pairs late data with the early clock, and hold the other way.
      # Path objects are read at once, since a later query frees them.
      set values {}
      foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -${transition}_to $pin]
        if {[llength $ends] != 1} {
          lappend problems "lane $lane $flop data $transition: no $delay path"
          incr untimed
          break
        }
        set end [lindex $ends 0]
        set data_path [$end path]
        set clock_path [$end target_clk_path]
        if {[get_name [$end target_clk]] ne $clock_name} {
          lappend problems "lane $lane $flop: captured by [get_name [$end target_clk]]"
        }
        set pad_edge [expr {[[$clock_path start_path] edge] eq "^" ? "rise" : "fall"}]
        if {$pad_edge ne $edge} {
          lappend problems "lane $lane $flop: captured on the $pad_edge edge"
        }

        # Every wire on the path must carry estimated parasitics. The pad's
        # own bond connection is left out.
        foreach path_pin [concat [$data_path pins] [$clock_path pins]] {
          if {[$path_pin is_driver] && [$path_pin is_leaf] && ![$path_pin is_top_level_port]} {
            if {[[$path_pin net] wire_capacitance $scene max] <= 0} {
              lappend problems "lane $lane $flop: net of [get_full_name $path_pin] has no parasitics"
            }
          }
        }

        set data_ns [expr {([$end data_arrival_time] - [[$data_path start_path] arrival]) * 1e9}]
        if {$delay eq "max"} {
          set data_parts [path_parts $end $partition]
          if {$data_parts eq ""} {
            lappend problems "lane $lane $flop data $transition: no pad or partition pin on the path"
          } else {
            lappend parts(data_pad_$transition) [lindex $data_parts 0]
            lappend parts(data_top) [lindex $data_parts 1]
            lappend parts(data_chan_$transition) [lindex $data_parts 2]
          }
        } elseif {$transition eq "rise"} {
          set pad_out ""
          set inside ""
          foreach clock_pin [lreverse [$clock_path pins]] {
            set name [get_full_name $clock_pin]
            if {[string match "*/p2c" $name]} {
              set pad_out $clock_pin
            } elseif {$inside eq "" && [string match "$partition/*" $name]} {
              set inside $clock_pin
            }
          }
          if {$pad_out eq "" || $inside eq ""} {
            lappend problems "lane $lane $flop: no pad or partition pin on the clock path"
          } else {
            set pad_ns [clock_arrival $pad_out $edge $half_period]
            set inside_ns [clock_arrival $inside $edge $half_period]
            lappend parts(clock_pad_$kind) $pad_ns
            lappend parts(clock_top) [expr {$inside_ns - $pad_ns}]
            lappend parts(clock_chan_$kind) [expr {[$end target_clk_delay] * 1e9 - $inside_ns}]
          }
        }
        dict set values $delay [list [expr {[$end slack] * 1e9}] $data_ns [expr {[$end target_clk_delay] * 1e9}]]
      }
      if {[dict size $values] != 2} continue

      lassign [dict get $values max] setup data_late clock_early
      lassign [dict get $values min] hold data_early clock_late
      set insertion $clock_late
      set offset_late [expr {$data_late - $clock_late}]
      set offset_early [expr {$data_early - $clock_early}]
      lappend late_offsets $offset_late
      lappend early_offsets $offset_early
      set worst_insertion [expr {max($worst_insertion, $insertion)}]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      puts $report [format "%-4s %-13s %-4s %-4s %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $lane $flop $edge $transition $insertion $offset_late $offset_early $setup $hold]
    }
  }

  # LANE SUMMARY
  # The spread compares offsets taken on one side of the variation, late data
  # against the late clock and early against early, because the crossed
  # pairing is already held to the slack limits.
  set flops_ok [expr {$found == 20 && $rising == 10 && $untimed == 0}]
  if {[llength $late_offsets]} {
    set spread [expr {max([tcl::mathfunc::max {*}$late_offsets] - [tcl::mathfunc::min {*}$late_offsets], \
      [tcl::mathfunc::max {*}$early_offsets] - [tcl::mathfunc::min {*}$early_offsets])}]
  } else {
    set spread 1e9
  }
  set checks [list \
    flops [format "%d of 20 (%d rising)" $found $rising] $flops_ok \
    insertion [format "%.3f" $worst_insertion] [expr {$worst_insertion <= $insertion_limit_ns}] \
    spread [format "%.3f" $spread] [expr {$spread <= $spread_limit_ns}] \
    setup [format "%.3f" $worst_setup] [expr {$worst_setup >= $least_slack_ns}] \
    hold [format "%.3f" $worst_hold] [expr {$worst_hold >= $least_slack_ns}]]
  set line "lane $lane $corner:"
  set lane_ok 1
  foreach {name figure ok} $checks {
    if {!$flops_ok && $name ne "flops"} {
      set ok 0
    }
    append line " $name $figure [expr {$ok ? "pass" : "FAIL"}],"
    set lane_ok [expr {$lane_ok && $ok}]
  }
  if {!$lane_ok} {
    incr failed_lanes
  }
  lappend summaries [string trimright $line ,]

  # LANE BREAKDOWN
  set pad_difference [expr {[mean $parts(data_pad_fall)] - [mean $parts(data_pad_rise)]}]
  set edge_difference [expr {[mean [concat $parts(clock_pad_q)]] + [mean $parts(clock_chan_q)] \
    - [mean $parts(clock_pad_i)] - [mean $parts(clock_chan_i)]}]
  lappend breakdowns "lane $lane $corner parts (late, ns):"
  lappend breakdowns [format "  data pads: rise %s, fall %s, fall later by %.3f" \
    [span $parts(data_pad_rise)] [span $parts(data_pad_fall)] $pad_difference]
  lappend breakdowns [format "  clock pad: rise %s, fall %s" [span $parts(clock_pad_i)] [span $parts(clock_pad_q)]]
  lappend breakdowns [format "  top wiring, pad to partition: data %s, clock %s" \
    [span $parts(data_top)] [span $parts(clock_top)]]
  lappend breakdowns [format "  partition data: rise %s, fall %s" \
    [span $parts(data_chan_rise)] [span $parts(data_chan_fall)]]
  lappend breakdowns [format "  partition clock: I flops %s, Q flops %s" \
    [span $parts(clock_chan_i)] [span $parts(clock_chan_q)]]
  lappend breakdowns [format "  clock edges: Q flops clocked later than I flops by %.3f" $edge_difference]
}

# RESULT
set problems [lsort -unique $problems]
puts $report ""
foreach summary $summaries {
  puts $report $summary
}
puts $report ""
foreach line $breakdowns {
  puts $report $line
}
puts $report ""
foreach problem $problems {
  puts $report "could not time: $problem"
}
set result [expr {$failed_lanes == 0 && [llength $problems] == 0 ? "PASS" : "FAIL"}]
puts $report "result $corner: $result ($failed_lanes of [llength $lanes] lanes miss a budget, [llength $problems] items could not be read or timed)"
close $report
exit [expr {$result eq "PASS" ? 0 : 1}]
