# LAYERS
source $::env(FASTROUTE_TCL)

# PARTITION EDGE DIODES
# The partition's abstract carries no antenna areas, so a top wire into one
# of its inputs, or from one of its outputs to a top gate, can break the
# antenna rule in the merged layout while the router's own check passes. A
# diode goes beside each partition input and beside each top gate that a
# partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  upvar diodes diodes diode_master diode_master block block
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "garfish_chan"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "Partition edge diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# PAD OUTPUTS
# The output pads' Liberty limits (2.1 pF, 1.2 ns) lie far below the 15 pF
# board load, which their tables reach, and no repair can meet them. The
# nets from the pads to the ports are left as they are.
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT"} {
    [$port getNet] setDoNotTouch 1
  }
}

# CHIP PORTS
# The flow puts each signal port on the bond pad's TopMetal2 opening, above
# the top's last signal layer. The bond pad's stack holds every metal, so the
# ports go on its Metal5 instead, at the same place.
set metal5 [[$block getTech] findLayer Metal5]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $metal5 {*}$rect
    }
  }
}

# MODES
# The repairs at global routing see the shift constraints as well, with
# port delays from the built tree's mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common_modes.tcl]
