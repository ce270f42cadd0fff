# ROUTED REPAIR
source [file join [file dirname [info script]] common_route_repair.tcl]

# NETS ROUTED AGAIN
# Each net that ROUTED_AGAIN_NETS names loses its wires and is routed again
# alone. Two paths of the router's wires of spare_g042_tie_2_net ended at one
# point with nothing starting there, which a DEF path cannot join, so the
# extraction from the DEF read the net in two pieces where LVS found it
# whole (sign-off of run 86's top, parasitics).
if {[info exists ::env(ROUTED_AGAIN_NETS)] && $::env(ROUTED_AGAIN_NETS) ne ""} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $::env(ROUTED_AGAIN_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 992 "ROUTED_AGAIN_NETS names $name, which the design does not have"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Routed again: $::env(ROUTED_AGAIN_NETS)"
}
