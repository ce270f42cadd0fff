# POWER AT A STAGE
# Power of a placed or clock-tree database, with wires estimated from the
# placement and the activity of a workload run on the level's netlist.
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# The workload's activity file sets each pin and input port by these two
# names, with densities a second, and the commands here take them a
# nanosecond.
namespace eval ::so {}
set_cmd_units -time ns
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(STAGE_ACTIVITY)

report_power

# By instance, as the sign-off command's table lists it.
set table [open $::env(STAGE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
