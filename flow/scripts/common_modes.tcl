# MODES
# The functional constraints are read again under a mode of their own, and
# the shift constraints join them at both corners, so that every repair sees
# shift and capture paths as well. Commands go back to the functional mode,
# whose constraints the flow writes out.
read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode func
