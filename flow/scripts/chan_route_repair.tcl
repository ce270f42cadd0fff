# MODES
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]

# ROUTED REPAIR
# Setup, hold and limits on extracted wires, in both modes at both corners.
# Each round routes its changes again and is undone if it makes things
# worse.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
