# SPARE CELL ECO
# A patch spliced into a routed, filled database with the base's spare cells
# alone: no cell is added, removed or moved, and only the nets whose pins
# change are routed again. The patch's ports are bound as for the result
# handshake ECO.
source [file join [file dirname [info script]] common_eco.tcl]

# SPARES
# A spare is free while its inputs are on its group's ties and its outputs
# drive nothing.
proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_g*" [$inst getName]] || [string match "spare_g*_tie_*" [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match "spare_g*_tie_*" [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  return $spares
}

# The centre of the released cells on a list of nets, with nets of more
# than 12 pins left out.
proc net_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    if {[llength [$net getITerms]] > 12} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Each patch cell is given a place to aim for: the centre of the released
# cells on its bound nets, or else of the patch cells that it connects to,
# once they have one. It then takes the nearest free spare of its master.
proc map_patch_cells {cells nets} {
  set aims {}
  for {set round 0} {$round < 6 && [dict size $aims] < [llength $cells]} {incr round} {
    foreach cell $cells {
      lassign $cell master name pins
      if {[dict exists $aims $name]} continue
      set bound {}
      set neighbours {}
      foreach {pin net_name} $pins {
        if {[dict exists $nets $net_name] && [lindex [dict get $nets $net_name] 0] ni {clock near}} {
          lappend bound [dict get $nets $net_name]
        }
        foreach other $cells {
          lassign $other other_master other_name other_pins
          if {$other_name ne $name && [dict exists $aims $other_name] && $net_name in [dict values $other_pins]} {
            lappend neighbours [dict get $aims $other_name]
          }
        }
      }
      set aim [net_centre $bound]
      if {$aim eq "" && [llength $neighbours]} {
        set aim [list [expr {round([tcl::mathop::+ {*}[lmap p $neighbours {lindex $p 0}]] / double([llength $neighbours]))}] \
          [expr {round([tcl::mathop::+ {*}[lmap p $neighbours {lindex $p 1}]] / double([llength $neighbours]))}]]
      }
      if {$aim ne ""} {
        dict set aims $name $aim
      }
    }
  }

  set spares [free_spares]
  set mapping {}
  foreach cell $cells {
    lassign $cell master name pins
    if {![dict exists $aims $name]} {
      utl::error FLW 963 "Spare ECO: no place to aim for $name"
    }
    lassign [dict get $aims $name] x y
    set best ""
    foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
      set cost [distance $inst $x $y]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
    if {$best eq ""} {
      utl::error FLW 964 "Spare ECO: no free spare $master for $name"
    }
    set inst [lindex $best 1]
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
    dict set mapping $name $inst
    puts [format "Spare ECO: %s (%s) on %s at %.1f %.1f um, %.1f um from its aim" $name $master [$inst getName] \
      {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}] [expr {[lindex $best 0] / 1000.0}]]
  }
  return $mapping
}

# LAYERS
# The layers that a net's routed wire uses.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

proc held_layer_used {net} {
  foreach layer [wire_layers $net] {
    if {$layer in $::env(ECO_HELD_LAYERS)} {
      return $layer
    }
  }
  return ""
}

# The spare's pins that the patch uses leave their ties and join the
# patch's nets. A flop's clock is taken from the nearest register leaf of
# the reference flop's tree that has a free load and no wire on a held
# layer, with no new buffer.
proc connect_spares {cells nets mapping prefix cluster} {
  set flops {}
  foreach cell $cells {
    lassign $cell master name pins
    set inst [dict get $mapping $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        touch_net [$iterm getNet]
        $iterm disconnect
      }
      if {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
        if {[lindex $net 0] eq "clock"} {
          dict set ::eco_clock $inst [lindex $net 1]
          lappend flops $inst
          continue
        }
        if {[lindex $net 0] eq "near"} {
          lappend ::eco_near [list $inst $pin {*}[lrange $net 1 end]]
          continue
        }
      } else {
        set net [new_net "$prefix[expr {[string match _* $net_name] ? "eco$net_name" : $net_name}]"]
        dict set nets $net_name $net
      }
      $iterm connect $net
      touch_net $net
    }
  }

  set used [dict values $mapping]
  connect_near $used 8
  foreach flop $flops {
    set reference [dict get $::eco_clock $flop]
    lassign [$flop getLocation] x y
    set best ""
    foreach leaf [tree_leaves $reference] {
      if {![register_leaf $leaf] || [leaf_sinks $leaf] >= $cluster || [held_layer_used $leaf] ne ""} continue
      set driver [leaf_driver $leaf]
      if {$driver eq ""} continue
      set cost [distance $driver $x $y]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $leaf]
      }
    }
    if {$best eq ""} {
      utl::error FLW 965 "Spare ECO: no leaf with a free load for [$flop getName]"
    }
    set leaf [lindex $best 1]
    [$flop findITerm CLK] connect $leaf
    touch_net $leaf
    puts [format "Spare ECO clock: %s on %s, %.1f um from its buffer" [$flop getName] [$leaf getName] \
      [expr {[lindex $best 0] / 1000.0}]]
  }
}

# ECO RUN
proc run_spare_eco {binding prefix} {
  global eco_touched eco_clock eco_near
  set block [ord::get_db_block]
  set eco_touched {}
  set eco_clock {}
  set eco_near {}

  set released {}
  foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  lassign [read_patch $::env(ECO_PATCH)] ports cells

  # Inputs are bound before any load moves.
  set inputs {}
  set outputs {}
  foreach {port direction} $ports {
    if {$direction eq "input"} {
      lappend inputs $port $direction
    } else {
      lappend outputs $port $direction
    }
  }
  set nets [bind_ports [concat $inputs $outputs] $binding]

  set mapping [map_patch_cells $cells $nets]
  connect_spares $cells $nets $mapping $prefix 8
  puts "Spare ECO: [dict size $mapping] spares used"

  # Nothing may have been added, removed, resized or moved.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] || [dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  if {$changed || [llength [$block getInsts]] != [dict size $released]} {
    utl::error FLW 966 "Spare ECO: $changed cells added, changed or moved"
  }

  # ROUTING
  # Only the nets whose pins changed are routed again. None of them may
  # have had wire on a held layer, nor may have it once routed.
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set layer [held_layer_used $net]
    if {$layer ne ""} {
      utl::error FLW 970 "Spare ECO: $name has wire on the held layer $layer"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Spare ECO: [dict size $eco_touched] nets to route"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set layer [held_layer_used $net]
    if {$layer ne ""} {
      utl::error FLW 971 "Spare ECO: $name was routed on the held layer $layer"
    }
  }
  if {[check_antennas]} {
    utl::error FLW 967 "Spare ECO: antenna violations after routing, and no diode may be added"
  }

  # TIMING
  # Both modes at both corners on the extracted wires. No repair may run, as
  # it would add or resize cells.
  set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
  set ::clock_tree_built 1
  source [file join $flow_scripts common_modes.tcl]
  source [file join $flow_scripts common_clock.tcl]
  read_routed_parasitics
  foreach side {max min} {
    set file [file join $::env(REPORTS_DIR) eco_worst_$side.rpt]
    report_worst_slack -$side > $file
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
      utl::error FLW 968 "Spare ECO: no worst slack in $file"
    }
    puts "Spare ECO: worst $side slack $slack ns"
    if {$slack < 0} {
      utl::error FLW 969 "Spare ECO: $side slack $slack ns, and no cell may be added or sized"
    }
  }
  global_connect

  set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
  foreach name [dict keys $mapping] {
    set inst [dict get $mapping $name]
    puts $report [format "spare %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}] $name]
  }
  puts $report "nets_rerouted [dict size $eco_touched]"
  foreach name [lsort [dict keys $eco_touched]] {
    puts $report "net $name"
  }
  close $report

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
