# ROUTED REPAIR
# Setup, hold and limits on extracted wires, in both modes at both corners.
# Each round routes its changes again and is undone if it makes things
# worse. ROUTED_REPAIR_DESIGN = 0 leaves the limits alone; CAP_MARGIN and
# SLEW_MARGIN hold repaired nets that far under them, and ROUTED_SETUP_MARGIN
# aims setup that far above zero.
set repair_options [list -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  lappend repair_options -setup_margin $::env(ROUTED_SETUP_MARGIN)
}
if {[info exists ::env(ROUTED_REPAIR_DESIGN)] && !$::env(ROUTED_REPAIR_DESIGN)} {
  lappend repair_options -skip_design
} else {
  set design_options {}
  foreach {variable option} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend design_options $option $::env($variable)
    }
  }
  if {[llength $design_options]} {
    lappend repair_options -design_args $design_options
  }
}
repair_routed_timing {*}$repair_options
