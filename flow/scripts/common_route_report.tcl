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

# CORE CLOCK LATENCY
# The partition's core clock sinks, flops and bank pins, as extracted at
# the slow corner, counted from the loads of its core_clk pin. The pin is
# driven as the top drives it, by its branch buffer, since the constraints'
# weaker driving cell took the first stage of the tree 0.4 ns longer. The
# top's routed stage aims its own sinks at the middle of this range.
if {[info exists ::env(CORE_LATENCY_FILE)] && $::env(CORE_LATENCY_FILE) ne ""} {
  source [file join [file dirname [info script]] common_clock.tcl]
  set scene [lindex $::env(CORNERS) 0]
  set_driving_cell -lib_cell $::env(CORE_CLOCK_DRIVER) -pin X [get_ports core_clk]
  set pin_loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    lappend pin_loads [sta::db_to_sta_pin $iterm]
  }
  set pin_latency [clock_latency $pin_loads core_clk $scene]
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[has_clock_arrival $pin core_clk $scene]} {
      lappend latencies [expr {[clock_latency [list $pin] core_clk $scene] - $pin_latency}]
    }
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach latency $latencies {
    set sum [expr {$sum + $latency}]
  }
  set file [open $::env(CORE_LATENCY_FILE) w]
  puts $file [format "sinks %d mean %.4f earliest %.4f latest %.4f pin %.4f" [llength $latencies] \
    [expr {$sum / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end] $pin_latency]
  close $file
}
