# TEST CLOCK INPUTS
# Each clock mux takes the core clock from the leaf of the core tree that
# clocks the nearest ungated core flop, so that shift mode sees the core
# latency at the mux without a long wire from the pin.
set block [ord::get_db_block]
set leaves {}
foreach flop [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $flop]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
  lappend leaves [list {*}[$inst getLocation] [$clock getNet]]
}
foreach input $::test_clock_inputs {
  lassign $input mux_name pin_name
  set mux [$block findInst $mux_name]
  lassign [$mux getLocation] mux_x mux_y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  [$mux findITerm $pin_name] connect $nearest
}

# AFTER THE TREE
# Port delays now count from the registers' mean clock arrival, and the
# shift mode joins the functional one, so hold is repaired in both.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
