# MODES
# The extracted wires are read again, so that the shift scenes time them
# too.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef

# SLACK BY MODE AND CORNER
set report $::env(REPORTS_DIR)/6_modes.rpt
file delete $report
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach side {max min} {
    set file [open $report a]
    puts $file "\n$scene, [expr {$side eq "max" ? "setup" : "hold"}]"
    close $file
    report_checks -path_delay $side -scene $scene -format slack_only >> $report
  }
}
set file [open $report a]
puts $file "\nAll scenes"
close $file
report_tns -max >> $report
report_tns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.log
