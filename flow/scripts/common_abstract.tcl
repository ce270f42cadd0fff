# ABSTRACT
# A block's LEF and one corner's timing view, written in a session with that
# corner alone: with several loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The constraints leave out the driving cells, which the model would count
# into every arc from a clock pin.
set source [open $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc]
set constraints [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block is timed from its wires extracted at the corner's own RC
# and its built tree, a placed one from wires estimated by placement with
# ideal clocks.
if {[string match "6_*" $::env(ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_LIB)
# Blocking each layer in use over the whole outline shut the pins in, so
# that the top's router found no access to them. The shapes within 10 um of
# the edge stay as they are and the rest is closed.
write_abstract_lef -edge_detail 10 $::env(ABSTRACT_LEF)
