# MODES
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]

# ROUTED CLOCK
if {[info exists ::env(ROUTED_CLOCK_TCL)] && $::env(ROUTED_CLOCK_TCL) ne ""} {
  source $::env(ROUTED_CLOCK_TCL)
}

# LIMIT HEADROOM
# Sign-off's own extraction read a repair buffer's load at 312.8 fF, and a
# bank input's slew at 0.391 ns, over the limits of 300 fF and 0.38 ns that
# the flow's extraction had kept (runs 52 and 56). Before the repair, the nets
# are repaired on the extracted wires to ROUTED_LIMIT_MARGIN percent under
# their limits, and the cells that this adds, resizes or moves have their
# nets routed again. Done after the repair instead, it undid hold (run 57).
if {[info exists ::env(ROUTED_LIMIT_MARGIN)] && $::env(ROUTED_LIMIT_MARGIN) ne ""} {
  source [file join [file dirname [info script]] common_clock.tcl]
  set block [ord::get_db_block]
  read_routed_parasitics
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  # The banks' read data nets keep their own limit, since a buffer there
  # would lengthen the read path.
  set bank_nets {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        lappend bank_nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  repair_design -cap_margin $::env(ROUTED_LIMIT_MARGIN) -slew_margin $::env(ROUTED_LIMIT_MARGIN)
  foreach net $bank_nets {
    $net setDoNotTouch 0
  }
  global_route -start_incremental
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Limit headroom: [llength $nets] nets routed again"

}

# ROUTED REPAIR
# Setup, hold and limits on extracted wires, in both modes at both corners,
# by the router's own repair (see tools/). With PARTITION_INPUTS_HELD set,
# the nets into the partitions' inputs are held for it: the edge diodes of
# the global route stage stand on those nets, and a buffer that the repair
# put in front of a partition input left the diode behind it, and the wire
# from the buffer to the pin over the antenna ratio (326.9 against 200,
# first sign-off of release 1.4's base).
set held_inputs {}
if {[info exists ::env(PARTITION_INPUTS_HELD)] && $::env(PARTITION_INPUTS_HELD)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "garfish_chan"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_inputs $net
      }
    }
  }
}
source $::env(ROUTED_REPAIR_TCL)
foreach net $held_inputs {
  $net setDoNotTouch 0
}

# ANTENNAS
# The repair's new routes can break the antenna rule again, so diodes are
# added and their nets routed until the check passes, three rounds at most.
# Sign-off read one bank pin's net at a ratio of 215 against 200 where this
# check passed (run 41), so a first round keeps every net 15% below the
# limit.
repair_antennas -ratio_margin 15
detailed_route {*}$::all_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
