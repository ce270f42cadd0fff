# ROUTED REPAIR
# Setup, hold and limits on extracted wires, in both modes at both corners.
# Each round routes its changes again and is undone if it makes things
# worse. ROUTED_REPAIR_DESIGN = 0 leaves the limits alone.
set repair_options [list -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {[info exists ::env(ROUTED_REPAIR_DESIGN)] && !$::env(ROUTED_REPAIR_DESIGN)} {
  lappend repair_options -skip_design
}
repair_routed_timing {*}$repair_options
