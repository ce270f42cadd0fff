# CORE RESET WRITE ECO, TOP
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spare_eco.tcl]
load_design eco_start.odb eco_start.sdc

# BINDING
set binding {
  ring_clk        {clock u_top_regs.core_toggle_seen[0]}
  ring_rst_n      {near u_top_regs.core_toggle_seen[0] RESET_B}
  core_rst_n      {near u_top_regs.result_toggle RESET_B}
  reg_write       {tap u_ring_node.reg_write Q}
  reg_write_taken {loads u_ring_node.reg_write Q}
}
foreach bit {0 1 2 3} {
  dict set binding "reg_waddr\[$bit\]" [list tap "u_ring_node.reg_raddr\[$bit\]" Q]
}

# PATCH
run_spare_eco $binding u_top_regs.
