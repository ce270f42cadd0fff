# MODES
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]

# ROUTED CLOCK
if {[info exists ::env(ROUTED_CLOCK_TCL)] && $::env(ROUTED_CLOCK_TCL) ne ""} {
  source $::env(ROUTED_CLOCK_TCL)
}

# ROUTED REPAIR
# Setup, hold and limits on extracted wires, in both modes at both corners,
# by the router's own repair (see tools/).
source $::env(ROUTED_REPAIR_TCL)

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
