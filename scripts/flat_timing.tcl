source [file join [file dirname [info script]] flat_load.tcl]

# REPORT
set report_path $::env(FLAT_REPORT)
set report [open $report_path w]
fconfigure $report -buffering line
puts $report "Flat timing, $mode mode, $corner_text"
foreach source $sources {
  puts $report "View of $source"
}
puts $report "Constraints: $sdc, clocks propagated. The partitions' own constraints are not read."
puts $report "Partitions read through their netlist: [join [lmap partition $partitions {get_full_name $partition}]]"
puts $report ""

# ENDPOINTS
# One path to each endpoint of every group, sorted by slack. A passing design
# lists nothing here, and a failing one lists each failing endpoint once.
set path_limit 1000000
set worst_count 10
set summary {}
sta::redirect_string_begin
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set failing [llength $ends]
  set worst_ns [sta::worst_slack -$delay]
  set total_ns [sta::total_negative_slack -$delay]
  dict set summary $check [list $worst_ns $total_ns $failing]

  set groups {}
  foreach end $ends {
    set group [$end path_group_name]
    set slack_ns [expr {[$end slack] * 1e9}]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack_ns 0.0 0]
    }
    lassign [dict get $groups $group] group_worst group_total group_count
    dict set groups $group [list [expr {min($group_worst, $slack_ns)}] \
      [expr {$group_total + $slack_ns}] [expr {$group_count + 1}]]
  }
  dict set failing_groups $check $groups

  set lines {}
  foreach end [lrange $ends 0 [expr {$worst_count - 1}]] {
    set launch [$end source_clk]
    set capture [$end target_clk]
    set launch_name [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
    set capture_name [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
    lappend lines [format "%9.3f  %-8s %-8s %s -> %s" [expr {[$end slack] * 1e9}] \
      $launch_name $capture_name [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
  dict set worst_lines $check $lines

  # Path ends are freed by the next search, so only the pins are kept.
  set worst_pins {}
  if {[llength $ends]} {
    set worst_pins [list [[lindex $ends 0] startpoint] [[lindex $ends 0] pin]]
  }
  dict set worst_end $check $worst_pins
}
set search_log [sta::redirect_string_end]

# SUMMARY
puts $report [format "%-6s %10s %12s %10s" check wns_ns tns_ns failing]
foreach check {setup hold} {
  lassign [dict get $summary $check] worst_ns total_ns failing
  puts $report [format "%-6s %10.3f %12.3f %10d" $check $worst_ns $total_ns $failing]
}
puts $report ""

puts $report "Failing endpoints by path group"
puts $report [format "%-6s %-12s %10s %12s %10s" check group wns_ns tns_ns failing]
foreach check {setup hold} {
  dict for {group figures} [dict get $failing_groups $check] {
    lassign $figures group_worst group_total group_count
    puts $report [format "%-6s %-12s %10.3f %12.3f %10d" $check $group $group_worst $group_total $group_count]
  }
}
puts $report ""

foreach check {setup hold} {
  puts $report "Worst $check paths: slack_ns launch capture startpoint -> endpoint"
  set lines [dict get $worst_lines $check]
  if {[llength $lines] == 0} {
    puts $report "  none failing"
  }
  foreach line $lines {
    puts $report "  $line"
  }
  puts $report ""
}

# Warnings of the path search, such as clocks that meet with no common
# period, point at constraints that the flat design lacks.
set warnings [lsort -unique [regexp -all -inline -line {^.*(?:Warning|WARNING).*$} $search_log]]
if {[llength $warnings]} {
  puts $report "Warnings of the path search"
  foreach warning $warnings {
    puts $report "  [string trim $warning]"
  }
  puts $report ""
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_log [sta::redirect_string_end]
set unconstrained_pins [regexp -all -inline -line {^\s+\S.*$} $unconstrained_log]
set unconstrained [llength $unconstrained_pins]
if {[regexp {(\d+) unconstrained endpoints?} $unconstrained_log -> count] && $count != $unconstrained} {
  lappend problems "unconstrained endpoints: $count counted, $unconstrained listed"
}
puts $report "Unconstrained endpoints: $unconstrained"
set listed 50
foreach pin [lrange $unconstrained_pins 0 [expr {$listed - 1}]] {
  puts $report "  [string trim $pin]"
}
if {$unconstrained > $listed} {
  puts $report "  and [expr {$unconstrained - $listed}] more"
}
puts $report ""

# WORST PATHS IN FULL
close $report
foreach {check delay} {setup max hold min} {
  set pins [dict get $worst_end $check]
  if {[llength $pins] == 0} continue
  report_checks -path_delay $delay -through [lindex $pins 0] -to [lindex $pins 1] -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report_path
}
set report [open $report_path a]

# RESULT
lassign [dict get $summary setup] setup_ns
lassign [dict get $summary hold] hold_ns
set problems [lsort -unique $problems]
foreach problem $problems {
  puts $report "could not time: $problem"
}
set passed [expr {$setup_ns >= 0 && $hold_ns >= 0 && $unconstrained == 0 && [llength $problems] == 0}]
set result [expr {$passed ? "PASS" : "FAIL"}]
puts $report [format "result %s %s: %s (setup WNS %.3f ns, hold WNS %.3f ns, %d unconstrained endpoints, %d items could not be read)" \
  $mode $corner $result $setup_ns $hold_ns $unconstrained [llength $problems]]
close $report
exit [expr {$passed ? 0 : 1}]
