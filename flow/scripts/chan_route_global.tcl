# LAYERS
source $::env(FASTROUTE_TCL)

# MODES
# The repairs at global routing see the shift constraints as well, with
# port delays from the built tree's mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
