# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

proc define_top_grid {} {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # CORE GRID
  # Ring and mesh on TopMetal1 (upright) and TopMetal2 (across), fed from the
  # core supply pads on all four edges. TopMetal2 lines wider than 5 um need
  # 5 um to any line that runs beside them for over 50 um, so the two rings
  # stand 5 um apart and the straps of the two nets 40 um apart.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads

  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 48.0 \
    -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 \
    -extend_to_core_ring

  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # SRAM GRID
  # The kit's SRAMs bring their supplies up on Metal4. Metal5 straps cross
  # them and meet the core's TopMetal1 straps.
  define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  # PARTITION GRID
  # The partitions' supply pins are TopMetal1 straps. The core's TopMetal2
  # straps cross them, so only the vias are added here.
  define_pdn_grid -name partition -macro -cells garfish_chan -voltage_domains CORE
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

# BAND FEEDS
# In the band between the partitions, the core's TopMetal2 straps end at the
# outermost TopMetal1 straps, because the pad connections leave them no room
# where they would meet the ring. The band's east and west ends then draw
# their current from the ring along the Metal1 rails, and in run 64 the
# 10-cut stacks under the east strap carried 1.26 times the via limit of the
# technology LEF. Release 1.3 adds TopMetal2 feeds from the ring to those
# straps over the top's own cells, wherever a feed keeps 5 um to every other
# TopMetal2 shape.
#
# The room is measured on a trial build of the grid, which is then taken
# out. The feeds are drawn before the grid is built again, so that pdngen
# puts its TopVia2 cuts on them where they cross the ring and the straps.
if {[info exists ::env(BAND_FEEDS)] && $::env(BAND_FEEDS)} {
  set block [ord::get_db_block]
  set supply_nets [list [$block findNet VDD] [$block findNet VSS]]
  set kept_wires {}
  foreach net $supply_nets { lappend kept_wires {*}[$net getSWires] }

  define_top_grid
  pdngen -dont_add_pins

  set dbu [$block getDbUnitsPerMicron]
  set tech [$block getTech]
  set top_metal1 [$tech findLayer TopMetal1]
  set top_metal2 [$tech findLayer TopMetal2]
  set feed_net [$block findNet VDD]
  set feed_width [expr {round(10.0 * $dbu)}]
  set clearance [expr {round(5.0 * $dbu)}]

  # Band between the partitions
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set band_bottom ""
  set band_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "garfish_chan"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
      if {$band_bottom eq "" || [$box yMax] > $band_bottom} { set band_bottom [$box yMax] }
    } elseif {$band_top eq "" || [$box yMin] < $band_top} {
      set band_top [$box yMin]
    }
  }
  if {$band_bottom eq "" || $band_top eq ""} {
    utl::error FLW 945 "No band between partitions found for the grid's feeds"
  }

  # TopMetal2 shapes and the feed net's TopMetal1 ring and band straps
  set obstacles {}
  set rings {}
  set straps {}
  set feed_net_tm2 {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $top_metal2} {
          lappend obstacles $rect
          if {$net eq $feed_net} { lappend feed_net_tm2 $rect }
        } elseif {$net eq $feed_net && [$box getTechLayer] eq $top_metal1 \
            && [$box yMin] < $band_top && [$box yMax] > $band_bottom} {
          if {[$box getWireShapeType] eq "RING"} {
            lappend rings $rect
          } elseif {[$box getWireShapeType] eq "STRIPE"} {
            lappend straps $rect
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne $top_metal2} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend obstacles [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {[llength $rings] < 2 || [llength $straps] < 2} {
    utl::error FLW 945 "No ring sides or band straps of [$feed_net getName] on TopMetal1 for the grid's feeds"
  }

  # Corridor from each ring side to the outermost band strap
  set rings [lsort -integer -index 0 $rings]
  set straps [lsort -integer -index 0 $straps]
  set west_ring [lindex $rings 0]
  set east_ring [lindex $rings end]
  set west_strap [lindex $straps 0]
  set east_strap [lindex $straps end]
  set corridors [list \
    west [lindex $west_ring 0] [lindex $west_strap 2] \
    east [lindex $east_strap 0] [lindex $east_ring 2]]

  set feeds {}
  foreach {side left right} $corridors {
    set joined 0
    foreach rect $feed_net_tm2 {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right && $y0 >= $band_bottom && $y1 <= $band_top} { set joined 1 }
    }
    if {$joined} continue

    # Free spans across the band, at 5 um from every TopMetal2 shape
    set blocked {}
    foreach rect $obstacles {
      lassign $rect x0 y0 x1 y1
      if {$x1 + $clearance <= $left || $x0 - $clearance >= $right} continue
      if {$y1 + $clearance <= $band_bottom || $y0 - $clearance >= $band_top} continue
      lappend blocked [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
    }
    set free_from $band_bottom
    set spans {}
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$low > $free_from} { lappend spans [list $free_from [expr {min($low, $band_top)}]] }
      if {$high > $free_from} { set free_from $high }
    }
    if {$band_top > $free_from} { lappend spans [list $free_from $band_top] }

    set count 0
    foreach span $spans {
      lassign $span low high
      set bottom [expr {$low + ($high - $low - $feed_width) / 2}]
      set bottom [expr {(($bottom + 9) / 10) * 10}]
      if {$bottom + $feed_width > $high} continue
      lappend feeds [list $left $bottom $right [expr {$bottom + $feed_width}]]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 945 "No room for a TopMetal2 feed at the band's $side end"
    }
    utl::info FLW 944 [format "%d TopMetal2 feeds at the band's %s end, %.2f to %.2f um" $count $side \
      [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }

  # The trial grid goes, but not the supply pins, which pdngen -ripup
  # would take with it.
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      if {$swire ni $kept_wires} { odb::dbSWire_destroy $swire }
    }
  }
  pdngen -reset

  set swire [odb::dbSWire_create $feed_net ROUTED]
  foreach feed $feeds {
    odb::dbSBox_create $swire $top_metal2 {*}$feed STRIPE
  }
}

define_top_grid
