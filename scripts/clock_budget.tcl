source [file join [file dirname [info script]] flat_load.tcl]

# BUDGETS
set insertion_limit_ns 5.9
set skew_limit_ns 0.6
set clock_name core_clk
set levels {garfish_top u_chan0 u_chan1 u_chan2 u_chan3}

# The late arrival at a pin, with transition rise or fall there, of the core
# clock from its port, less the time of the port edge that causes it.
# Returns that delay, the port edge and the path, or nothing where the clock
# does not arrive.
proc core_arrival {pin transition} {
  global clock_name
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {![[$start pin] is_top_level_port] || [get_full_name [$start pin]] ne $clock_name} continue
      set delay_ns [expr {([$path arrival] - [$start arrival]) * 1e9}]
      if {$found eq "" || $delay_ns > [lindex $found 0]} {
        set found [list $delay_ns [$start edge] $path]
      }
    }
    $paths finish
  }
  return $found
}

# SINKS
# Every register and bank clock pin that the core clock reaches. The
# arrival is that of the late rising edge at the pin, which is the active
# edge of the flops and banks and the closing edge of the lockup latches,
# taken from the pad edge that causes it.
set sinks {}
set unclocked {}
set unknown_pins {}
set tied 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set pin_name [get_property $pin lib_pin_name]
  set cell_name [get_property [$pin instance] ref_name]
  if {![regexp {^(CLK|A_CLK|B_CLK|GATE_N)$} $pin_name]} {
    lappend unknown_pins "$name ($cell_name)"
    continue
  }

  # A spare flop's clock pin is held by a tie cell until a fix uses it.
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [[lindex $drivers 0] instance] ref_name]]} {
      incr tied
      continue
    }
    lappend unclocked "$name ($cell_name)"
    continue
  }
  set arrival [core_arrival $pin rise]
  if {$arrival eq ""} continue
  set arrival_ns [lindex $arrival 0]

  set level garfish_top
  regexp {^(u_chan\d+)/} $name -> level
  set kind [expr {[string match RM_* $cell_name] ? "bank" : "register"}]
  lappend sinks [list $name $level $kind $arrival_ns $cell_name]
}

# Each level must have registers on the core clock, and every bank the core
# clock at its port clock pins. The test clocks of the banks' self-test are
# no sinks.
set bank_pins_expected 0
foreach bank [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  incr bank_pins_expected [llength [get_pins -of_objects $bank -filter "name =~ ?_CLK"]]
}
set bank_pins_found [llength [lsearch -all -index 2 $sinks bank]]
if {$bank_pins_found != $bank_pins_expected} {
  lappend problems "sinks: $bank_pins_found of $bank_pins_expected bank clock pins reached by $clock_name"
}
foreach level $levels {
  if {[lsearch -index 1 $sinks $level] < 0} {
    lappend problems "sinks: no $clock_name sink in $level"
  }
}
add_problems "register clock pins of unknown kind" $unknown_pins
add_problems "register clock pins reached by no clock" $unclocked

# REPORT
set report_path $::env(FLAT_REPORT)
set report [open $report_path w]
fconfigure $report -buffering line
puts $report "Core clock budget, $mode mode, $corner_text"
foreach source $sources {
  puts $report "View of $source"
}
puts $report "Constraints: $sdc, clocks propagated, derates as the constraints set them."
puts $report [format "Budgets: insertion at most %.2f ns from the %s pad to any sink, skew at most %.2f ns over all sinks of all levels." \
  $insertion_limit_ns $clock_name $skew_limit_ns]
puts $report "Sinks: register and bank clock pins. Arrival: the late rising edge at the pin, from the pad edge that causes it."
puts $report "Register clock pins held by a tie cell (spare flops), not sinks: $tied"
puts $report ""

if {[llength $sinks] == 0} {
  puts $report "could not time: no sink of $clock_name found"
  puts $report "result $corner: FAIL (no sink found)"
  close $report
  exit 1
}

# LEVELS
set sorted [lsort -real -index 3 $sinks]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set earliest_ns [lindex $earliest 3]
set latest_ns [lindex $latest 3]
set skew_ns [expr {$latest_ns - $earliest_ns}]

puts $report [format "%-12s %9s %9s %10s %10s %10s" level registers bank_pins earliest_ns latest_ns spread_ns]
foreach level $levels {
  set members [lsearch -all -inline -index 1 $sorted $level]
  if {[llength $members] == 0} {
    puts $report [format "%-12s %9d %9d %10s %10s %10s" $level 0 0 - - -]
    continue
  }
  set low [lindex $members 0 3]
  set high [lindex $members end 3]
  puts $report [format "%-12s %9d %9d %10.3f %10.3f %10.3f" $level \
    [llength [lsearch -all -index 2 $members register]] [llength [lsearch -all -index 2 $members bank]] \
    $low $high [expr {$high - $low}]]
}
puts $report [format "%-12s %9d %9d %10.3f %10.3f %10.3f" all \
  [llength [lsearch -all -index 2 $sorted register]] [llength [lsearch -all -index 2 $sorted bank]] \
  $earliest_ns $latest_ns $skew_ns]
puts $report ""

# HISTOGRAM
# Sinks of each level by arrival, in eight bins from the earliest sink to
# the latest.
set bins 8
set width [expr {max($skew_ns / $bins, 0.001)}]
puts $report "Sinks by arrival"
puts $report [format "%-17s %11s %8s %8s %8s %8s" arrival_ns {*}$levels]
for {set bin 0} {$bin < $bins} {incr bin} {
  set low [expr {$earliest_ns + $bin * $width}]
  set counts {}
  foreach level $levels {
    set count 0
    foreach sink [lsearch -all -inline -index 1 $sorted $level] {
      set index [expr {min(int(([lindex $sink 3] - $earliest_ns) / $width), $bins - 1)}]
      if {$index == $bin} {
        incr count
      }
    }
    lappend counts $count
  }
  puts $report [format "%7.3f to %7.3f %11d %8d %8d %8d %8d" $low [expr {$low + $width}] {*}$counts]
}
puts $report ""

# EXTREME SINKS
# The clock path to each, with the fanout and slew of every stage, shows
# where the time goes. A stage at the top that drives hundreds of pins
# means the top has no clock tree there.
foreach {label sink} [list latest $latest earliest $earliest] {
  lassign $sink name level kind arrival_ns cell_name
  puts $report [format "%s sink: %s (%s, %s) at %.3f ns" $label $name $cell_name $level $arrival_ns]
  puts $report [format "  %-70s %-22s %7s %9s %10s" pin cell fanout slew_ns arrival_ns]
  set path [lindex [core_arrival [get_pins $name] rise] 2]
  set sink_edge [lindex [core_arrival [get_pins $name] rise] 1]
  set steps {}
  foreach step [lreverse [$path pins]] {
    set step_name [get_full_name $step]
    set step_cell [expr {[$step is_top_level_port] ? "port" : [get_property [$step instance] ref_name]}]
    set fanout ""
    if {[$step is_driver]} {
      set fanout 0
      set connected [$step connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load]} {
          incr fanout
        }
      }
      $connected finish
    }

    # The step's own transition is the one that the sink's port edge causes.
    foreach transition {rise fall} {
      set arrival [core_arrival $step $transition]
      if {[lindex $arrival 1] eq $sink_edge} break
    }
    set slew_ns [get_property $step slew_max_$transition]
    lappend steps [list $step_name $step_cell $fanout $slew_ns [lindex $arrival 0]]
    puts $report [format "  %-70s %-22s %7s %9.3f %10.3f" $step_name $step_cell $fanout $slew_ns [lindex $arrival 0]]
  }

  # The top's widest stage, with the slew at the pin that it drives next,
  # and the number of buffers and inverters that the top puts on the path.
  if {$label eq "latest"} {
    set widest_fanout 0
    set top_buffers 0
    for {set index 0} {$index < [llength $steps] - 1} {incr index} {
      lassign [lindex $steps $index] step_name step_cell fanout
      if {$fanout eq "" || [string match u_chan* $step_name]} continue
      if {$step_cell ne "port"} {
        set library_cell [get_lib_cells -quiet */$step_cell]
        if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
          incr top_buffers
        }
      }
      if {$fanout > $widest_fanout} {
        set widest_fanout $fanout
        set top_stage [list $step_name $fanout [lindex $steps [expr {$index + 1}] 3]]
      }
    }
  }
  puts $report ""
}

# RESULT
set insertion_ok [expr {$latest_ns <= $insertion_limit_ns}]
set skew_ok [expr {$skew_ns <= $skew_limit_ns}]
puts $report [format "insertion %s: %.3f ns %s (at most %.2f), at %s" $corner $latest_ns \
  [expr {$insertion_ok ? "pass" : "FAIL"}] $insertion_limit_ns [lindex $latest 0]]
puts $report [format "skew %s: %.3f ns %s (at most %.2f), from %s to %s" $corner $skew_ns \
  [expr {$skew_ok ? "pass" : "FAIL"}] $skew_limit_ns [lindex $earliest 0] [lindex $latest 0]]
if {[info exists top_stage]} {
  lassign $top_stage driver fanout slew_ns
  puts $report [format "top stages to the latest sink: %d buffers or inverters, the widest %s driving %d pins with %.3f ns slew at the next pin" \
    $top_buffers $driver $fanout $slew_ns]
  if {$top_buffers == 0} {
    puts $report "top stages to the latest sink: no buffer or inverter, so the top has no clock tree on this path"
  }
}
set problems [lsort -unique $problems]
foreach problem $problems {
  puts $report "could not time: $problem"
}
set passed [expr {$insertion_ok && $skew_ok && [llength $problems] == 0}]
puts $report [format "result %s: %s (insertion %.3f ns, skew %.3f ns over %d sinks, %d items could not be read)" \
  $corner [expr {$passed ? "PASS" : "FAIL"}] $latest_ns $skew_ns [llength $sinks] [llength $problems]]
close $report
exit [expr {$passed ? 0 : 1}]
