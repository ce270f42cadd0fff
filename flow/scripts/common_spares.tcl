# SPARE CELLS
# Groups of unused cells for later metal-only fixes, placed on a regular
# grid over the core rows after global placement, and on a finer grid over
# the register and control modules. Inputs are tied low and outputs left
# open. The gates and ties are set dont_touch so that no repair resizes or
# removes them. The flops are left free, because a dont_touch flop stops the
# tree builder, and their clock pins are tied so that they get no tree.
source $::env(SPARE_STITCH_TCL)
global rows span row_height keep_out micron site_width row_origin group_rows

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# GROUP
# Each entry is a master and a count. A tie cell drives at most eight of
# the group's inputs, the kit's fanout limit.
set group_cells {}
foreach {master count} $::env(SPARE_GROUP) {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 990 "Spares: no master $master"
  }
  lappend group_cells [list $cell $count]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_fanout 8

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set group_width 0
foreach entry $group_cells {
  lassign $entry cell count
  incr group_width [expr {[$cell getWidth] * $count}]
}

# A group stands in SPARE_GROUP_ROWS rows, which sets its span in a row.
set group_rows $::env(SPARE_GROUP_ROWS)
set span [expr {$group_width / $group_rows + 4 * [$tie_master getWidth]}]

# FREE AREA
# A place is free where the group's rows run under its span, clear of
# every macro with its halo and of every placement region.
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $micron)}]
set halo_y [expr {round($halo_y * $micron)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "PAD"} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_free {x y} {
  for {set row 0} {$row < $::group_rows} {incr row} {
    set level [expr {$y + $row * $::row_height}]
    if {![dict exists $::rows $level]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::rows $level] {
      if {$x >= [lindex $segment 0] && $x + $::span <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set top [expr {$y + $::group_rows * $::row_height}]
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $::span > $x0 && $y < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

# The nearest free place to a grid point, on the row grid, searched in
# rings of 5 um out to the given distance.
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set site_width [$site getWidth]
proc spare_place {x y reach} {
  set step [expr {5 * $::micron}]
  for {set ring 0} {$ring * $step <= $reach} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set px [expr {$px - ($px % $::site_width)}]
        set py [expr {$::row_origin + (($py - $::row_origin) / $::row_height) * $::row_height}]
        if {[spare_free $px $py]} {
          set cost [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return ""
}

# REGULAR GRID
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $micron)}]
set pitch_y [expr {round($pitch_y * $micron)}]
set places {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set place [spare_place $x $y [expr {min($pitch_x, $pitch_y) / 2}]]
    if {$place ne ""} {
      lappend places $place
    }
  }
}
set regular [llength $places]

# CONTROL MODULES
# A finer grid over each module's flops. A point is kept where one of the
# module's flops lies within half the fine pitch and no group stands within
# that distance already.
lassign $::env(SPARE_DENSE_PITCH) dense_x dense_y
set dense_x [expr {round($dense_x * $micron)}]
set dense_y [expr {round($dense_y * $micron)}]
foreach module $::env(SPARE_DENSE_MODULES) {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops [$inst getLocation]
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 991 "Spares: no flops in $module"
  }
  set xs [lmap point $flops {lindex $point 0}]
  set ys [lmap point $flops {lindex $point 1}]
  set added 0
  for {set y [expr {[tcl::mathfunc::min {*}$ys] + $dense_y / 2}]} {$y < [tcl::mathfunc::max {*}$ys] + $dense_y / 2} {incr y $dense_y} {
    for {set x [expr {[tcl::mathfunc::min {*}$xs] + $dense_x / 2}]} {$x < [tcl::mathfunc::max {*}$xs] + $dense_x / 2} {incr x $dense_x} {
      set near 0
      foreach point $flops {
        if {abs([lindex $point 0] - $x) <= $dense_x / 2 && abs([lindex $point 1] - $y) <= $dense_y / 2} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set covered 0
      foreach place $places {
        if {abs([lindex $place 0] - $x) < $dense_x / 2 && abs([lindex $place 1] - $y) < $dense_y / 2} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set place [spare_place $x $y [expr {min($dense_x, $dense_y) / 2}]]
      if {$place ne ""} {
        lappend places $place
        incr added
      }
    }
  }
  utl::info FLW 992 "Spares: $added groups over $module"
}

# CELLS
# Each group's cells stand in its rows from its place, in turn; the
# detailed placer then moves them to the nearest legal sites.
set number 0
set total_area 0
foreach place $places {
  lassign $place x0 y0
  set group [format "spare_g%03d" $number]
  for {set row 0} {$row < $group_rows} {incr row} {
    set column($row) $x0
  }
  set members {}
  set side 0
  foreach entry $group_cells {
    lassign $entry cell count
    regsub {^sg13g2_} [$cell getName] {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell "${group}_${kind}_$index"]
      $inst setLocation $column($side) [expr {$y0 + $side * $row_height}]
      $inst setPlacementStatus PLACED
      incr column($side) [$cell getWidth]
      set side [expr {($side + 1) % $group_rows}]
      lappend members $inst
      set total_area [expr {$total_area + [$cell getArea]}]
    }
  }

  # Inputs to ties of their own, eight to a tie.
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${group}_tie_$tie_index"]
    set net [odb::dbNet_create $block "${group}_tie_${tie_index}_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setLocation $column($side) [expr {$y0 + $side * $row_height}]
    $tie setPlacementStatus PLACED
    incr column($side) [$tie_master getWidth]
    set side [expr {($side + 1) % $group_rows}]
    $tie setDoNotTouch 1
    set total_area [expr {$total_area + [$tie_master getArea]}]
    incr tie_index
  }

  foreach inst $members {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  incr number
}
utl::info FLW 993 [format "Spares: %d groups (%d on the regular grid), %.0f um2" \
  $number $regular [expr {$total_area / double($micron * $micron)}]]
