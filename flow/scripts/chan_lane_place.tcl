# LANE INPUT CELLS
# The cells that each lane pin drives alone, its port buffer and the edge
# trim behind it, are put in a line on the row of the pin, from the west
# edge, so that every pad sees the same short wire and one small input. The
# detailed placer then only legalizes them.
set block [ord::get_db_block]

proc lane_chain {block net} {
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isSequential] || ![regexp {^sg13g2_(buf|nand4|nor4)_} $master]} break
    lappend chain $cell
    set outputs [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} break
  }
  return $chain
}

set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^adc_(clk|data\[\d+\])$} [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == 0 && [$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "lane cells: no row at the west edge beside [$bterm getName]"
  }
  set x 0
  set y [[$row_found getBBox] yMin]
  # Each cell's tie cells follow it in the line.
  set line {}
  foreach cell [lane_chain $block [$bterm getNet]] {
    lappend line $cell
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          lappend line [$driver getInst]
        }
      }
    }
  }
  foreach cell $line {
    $cell setOrient [$row_found getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    incr placed
  }
}
puts "Lane input cells: $placed placed at their pins"
