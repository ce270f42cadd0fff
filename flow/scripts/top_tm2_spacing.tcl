set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer TopMetal2]
set wide [expr {5.0 * $dbu}]
set space [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]

# TOPMETAL2 SHAPES
# The grid's wires and the pins of every cell on TopMetal2 (pads, bond pads,
# macros), as rectangles in die coordinates.
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    }
  }
}
foreach inst [$block getInsts] {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "[$inst getName]/[$mterm getName]"]
      }
    }
  }
}

# SIDE BY SIDE RULE
# A line wider than 5 um keeps 5 um to any other line that runs beside it for
# more than 50 um (the kit's TM2.bR). Shapes that touch are one line.
set shapes [lsort -integer -index 0 $shapes]
set count [llength $shapes]
set faults 0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 aname
  set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1 bname
    if {$bx0 >= $ax1 + $space} break
    if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x > 0 && $gap_y > 0} continue
    if {$gap_x >= $space || $gap_y >= $space} continue
    if {$gap_x <= 0 && $gap_y <= 0} continue
    if {$gap_x > 0} {
      set beside [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } else {
      set beside [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    }
    if {$beside <= $run} continue
    incr faults
    if {$faults <= 20} {
      utl::warn FLW 941 [format "TopMetal2 %s and %s: %.2f um apart over %.1f um" $aname $bname \
        [expr {double(max($gap_x, $gap_y)) / $dbu}] [expr {double($beside) / $dbu}]]
    }
  }
}
if {$faults} {
  utl::error FLW 942 "$faults pairs of TopMetal2 lines break the side-by-side spacing of 5 um"
}
utl::info FLW 943 "TopMetal2 side-by-side spacing holds over $count shapes"
