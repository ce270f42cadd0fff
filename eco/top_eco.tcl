# RESULT HANDSHAKE ECO, TOP
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common_eco.tcl]
load_design eco_start.odb eco_start.sdc

# BINDING
set binding {
  core_clk          {clock u_top_regs.result_toggle}
  ring_clk          {clock u_top_regs.core_toggle_seen[0]}
  core_rst_n        {near u_top_regs.result_toggle RESET_B}
  ring_rst_n        {near u_top_regs.core_toggle_seen[0] RESET_B}
  result_valid      {tap u_pulse_seq.result_valid Q}
  result_toggle     {tap u_top_regs.result_toggle Q}
  toggle_seen       {tap u_top_regs.core_toggle_seen[0] Q}
  result_load       {loads u_pulse_seq.result_valid Q}
  ring_frame_in     {delayed u_ring_node.frame_previous D}
  frame_previous_n  {tap u_ring_node.frame_previous Q}
  in_frame          {tap u_ring_node.in_frame Q}
  serve_read        {tap u_ring_node.serve_read Q}
}
foreach bit {0 1 2 3} {
  dict set binding "position\[$bit\]" [list tap "u_ring_node.position\[$bit\]" Q]
  dict set binding "reg_raddr\[$bit\]" [list tap "u_ring_node.reg_raddr\[$bit\]" Q]
  dict set binding "ring_out_next\[$bit\]" [list before "u_ring_node.ring_out\[$bit\]" D]
  dict set binding "ring_out_d\[$bit\]" [list before "u_ring_node.ring_out\[$bit\]" D]
  dict set binding "change_next\[$bit\]" [list before "u_ring_node.change\[$bit\]" D]
  dict set binding "change_d\[$bit\]" [list before "u_ring_node.change\[$bit\]" D]
}

# PATCH
run_eco $binding u_top_regs.
