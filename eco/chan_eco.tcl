# RESULT HANDSHAKE ECO, PARTITION
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common_eco.tcl]
load_design eco_start.odb eco_start.sdc

# BINDING
set binding {
  core_clk          {clock u_regs.result_toggle}
  ring_clk          {clock u_regs.toggle_previous}
  core_rst_n        {near u_regs.result_toggle RESET_B}
  ring_rst_n        {near u_regs.toggle_previous RESET_B}
  result_valid      {tap u_ctrl.result_valid Q}
  result_toggle     {tap u_regs.result_toggle Q}
  toggle_previous   {tap u_regs.toggle_previous Q}
  result_load       {loads u_ctrl.result_valid Q}
  ring_frame_in     {port ring_frame_in}
  in_frame          {tap u_ring_node.in_frame Q}
}
foreach bit {0 1 2 3} {
  dict set binding "position\[$bit\]" [list tap "u_ring_node.position\[$bit\]" Q]
  dict set binding "reg_raddr\[$bit\]" [list tap "u_ring_node.reg_raddr\[$bit\]" Q]
}
foreach bit {4 5 6 7} {
  dict set binding "read_rest_next\[$bit\]" [list before "u_ring_node.read_rest\[$bit\]" D]
  dict set binding "read_rest_d\[$bit\]" [list before "u_ring_node.read_rest\[$bit\]" D]
}

# PATCH
run_eco $binding u_regs.
