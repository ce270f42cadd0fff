source [file join [file dirname [info script]] flat_load.tcl]

# REPORT
set report_path $::env(FLAT_REPORT)
set report [open $report_path w]
puts $report "Worst paths, $mode mode, $corner_text"
foreach source $sources {
  puts $report "View of $source"
}
puts $report ""

# WORST ENDPOINTS
# The worst few endpoints of each check, passing or failing. The first of
# each is the line that comparisons read.
set worst_count 5
set worst {}
set worst_pins {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $worst_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend problems "$check: no constrained path"
    continue
  }
  puts $report "Worst $check endpoints: slack_ns launch capture startpoint -> endpoint"
  foreach end [lrange $ends 0 [expr {$worst_count - 1}]] {
    set launch [$end source_clk]
    set capture [$end target_clk]
    set line [format "%9.3f  %-8s %-8s %s -> %s" [expr {[$end slack] * 1e9}] \
      [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] \
      [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    if {![dict exists $worst $check]} {
      dict set worst $check $line
    }
    puts $report "  $line"
  }
  puts $report ""
  set worst_end [lindex $ends 0]
  dict set worst_pins $check [list [$worst_end startpoint] [$worst_end pin]]
}
foreach check [dict keys $worst] {
  puts $report "worst $check [dict get $worst $check]"
}
puts $report ""

# WORST PATHS IN FULL
close $report
foreach {check delay} {setup max hold min} {
  if {![dict exists $worst_pins $check]} continue
  lassign [dict get $worst_pins $check] start end
  report_checks -path_delay $delay -through $start -to $end -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report_path
}

# RESULT
set report [open $report_path a]
set problems [lsort -unique $problems]
foreach problem $problems {
  puts $report "could not time: $problem"
}
puts $report "result $mode $corner: [expr {[llength $problems] ? "FAIL" : "DONE"}]"
close $report
exit [expr {[llength $problems] ? 1 : 0}]
