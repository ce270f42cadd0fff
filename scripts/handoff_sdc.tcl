# SETTINGS
set source_sdc $::env(HANDOFF_SDC_SOURCE)
set output_sdc $::env(HANDOFF_SDC_OUT)
set corner $::env(HANDOFF_SDC_CORNER)
set corner_texts {
  slow "slow corner (1.08 V, 125 C)"
  typ "typical corner (1.20 V, 25 C)"
  fast "fast corner (1.32 V, -40 C)"
}

# SOURCES
# A file that the constraints source from the checkout is written in its
# place. One from outside it is left out, and every use of its procedures must
# be resolved below.
proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  return $lines
}

proc expand {file} {
  global sources
  lappend sources $file
  set lines {}
  foreach line [read_lines $file] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] eq "relative"} {
        lappend lines "" {*}[expand $sourced] ""
      }
      continue
    }
    lappend lines $line
  }
  return $lines
}

set sources {}
set lines [expand $source_sdc]

# CLOCK ARRIVALS
# The port delays that count from a clock's mean arrival at the registers are
# set from a variable that holds that clock. A copy with each such variable
# holding the clock alone gives the mode's clocks and case analysis for the
# measurement.
set arrival_clocks {}
set measured_lines {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set arrival_clocks $variable $clock
    set line "set $variable \[list -clock $clock\]"
  }
  lappend measured_lines $line
}

set arrivals {}
if {[dict size $arrival_clocks]} {
  if {![dict exists $corner_texts $corner]} {
    error "$source_sdc needs clock arrivals, and '$corner' is no corner"
  }
  foreach lib $::env(HANDOFF_SDC_LIBS) {
    puts "liberty $lib"
    read_liberty $lib
  }
  puts "netlist $::env(HANDOFF_SDC_NETLIST)"
  read_verilog $::env(HANDOFF_SDC_NETLIST)
  link_design $::env(HANDOFF_SDC_DESIGN)

  set measure_sdc [file rootname $output_sdc].measure.sdc
  set handle [open $measure_sdc w]
  puts $handle [join $measured_lines "\n"]
  close $handle
  puts "constraints $measure_sdc, from [join $sources {, }]"
  read_sdc $measure_sdc
  puts "parasitics $::env(HANDOFF_SDC_SPEF)"
  read_spef $::env(HANDOFF_SDC_SPEF)
  set_propagated_clock [all_clocks]

  # A register's arrival is taken midway between its early and late one, and
  # the delays count from the register nearest the mean, as in the flow's
  # own sessions.
  foreach clock [lsort -unique [dict values $arrival_clocks]] {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      # The registers behind a clock mux are listed under every clock of
      # the mux, also where case analysis stops one of them.
      set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
      if {$clock ni $pin_clocks} continue
      if {[llength $pin_clocks] > 1} {
        error "[get_full_name $pin] has the clocks $pin_clocks, and no arrival of its own for $clock"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lappend registers [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
    }
    if {![llength $registers]} {
      error "$clock reaches no rising-edge register"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 3}]] / [llength $registers]}]
    set ranked [lmap register $registers {list [expr {abs([lindex $register 3] - $mean)}] {*}$register}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] -> pin early late
    dict set arrivals $clock [dict create count [llength $registers] mean $mean pin $pin early $early late $late]
    puts [format "%s: %d registers, mean %.3f ns, %s early %.3f ns, late %.3f ns" \
      $clock [llength $registers] $mean $pin $early $late]
  }
}

# PORT DELAYS
# Inputs add the reference register's late arrival to -max and its early one
# to -min. Outputs take its early arrival off -max and its late one off -min,
# as the register would capture them. The delays then count from the clock's
# source edge.
proc resolve {line} {
  global arrival_clocks arrivals
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
        $line -> indent command variable side value rest] || ![dict exists $arrival_clocks $variable]} {
    error "cannot resolve '$line'"
  }
  set clock [dict get $arrival_clocks $variable]
  set arrival [dict get $arrivals $clock [expr {($command eq "set_input_delay") == ($side eq "max") ? "late" : "early"}]]
  set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  return [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $rest]
}

set body {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set figures [dict get $arrivals $clock]
    lappend body "# $clock reaches [dict get $figures count] rising-edge registers at [format %.3f [dict get $figures mean]] ns on average."
    lappend body "# The delays count from [dict get $figures pin], the register nearest"
    lappend body "# that mean, which it reaches at [format %.3f [dict get $figures early]] ns early and [format %.3f [dict get $figures late]] ns late."
    continue
  }
  if {[regexp {\{\*\}\$} $line]} {
    set line [resolve $line]
  }
  if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "cannot resolve '$line'"
  }
  if {$line eq "" && [lindex $body end] eq ""} continue
  lappend body $line
}

# OUTPUT
set header [list \
  "# Generated by scripts/handoff_sdc.tcl in make handoff. Do not edit: change" \
  "# $source_sdc and run make handoff again." \
  "# Sources: [join $sources {, }]."]
if {[dict size $arrivals]} {
  set spef $::env(HANDOFF_SDC_SPEF)
  lappend header \
    "# Port delays measured on $::env(HANDOFF_SDC_NETLIST) with" \
    "# $spef at the [dict get $corner_texts $corner]." \
    "# Time the level with the same corner's libraries and [file tail $spef]."
} else {
  lappend header "# No figure in it depends on the layout, so it serves every corner."
}
set handle [open $output_sdc w]
puts $handle [join [concat $header [list ""] $body] "\n"]
close $handle
puts "wrote $output_sdc"
