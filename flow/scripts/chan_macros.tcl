# FFT BANKS
# A bank's own view blocks Metal1 to Metal4 over its whole area with its
# wiring and supply pins, so no signal of the partition crosses a bank and
# every bank needs rows in front of its pins. Banks of equal parity share one
# write data and mask register, so bank 0 of both sets stands on the north
# edge and bank 1 on the south edge. Set B lies flush with the edge and set
# A, which the load writes and the read-out reads as well, inside it, with
# the pins of both facing the middle of the partition. The outer bank's pins
# face a channel between the two, and the inner bank is centred so that the
# channel opens at both ends. The middle of the west edge stays open for the
# lane and the east end of the south edge for the band pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The channel holds the outer bank's read flops and tie cells and carries
# its signals to both ends on Metal3. Both of its edges fall on row
# boundaries.
set channel_rows $::env(BANK_CHANNEL_ROWS)

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_set\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> set bank]} continue
  set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
  set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
  set middle [expr {floor(($die_width - $width) / 2.0 / 0.48) * 0.48}]
  switch "$set$bank" {
    10 {
      set orientation R0
      set location [list 0 [expr {$die_height - $height}]]
    }
    00 {
      set orientation R0
      set channel_top [expr {floor(($die_height - $height - $halo_y) / $row_height + 1e-6) * $row_height}]
      set location [list $middle [expr {$channel_top - $channel_rows * $row_height - $halo_y - $height}]]
    }
    11 {
      set orientation MX
      set location {0 0}
    }
    01 {
      set orientation MX
      set channel_bottom [expr {ceil(($height + $halo_y) / $row_height - 1e-6) * $row_height}]
      set location [list $middle [expr {$channel_bottom + $channel_rows * $row_height + $halo_y}]]
    }
  }
  set location [lmap value $location {format %.3f $value}]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ROUTING OVER THE BANKS
# Metal1 and Metal3 are blocked over each bank as well, so that the router
# keeps off the bank's own wiring.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {Metal1 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# READ FLOPS
# A read takes about 5.2 ns of the 6.45 ns period, so each bank's output
# flops, their clock gate and the tie cells on its unused test pins are kept
# in a strip of whole rows just beyond the halo of its pin edge. For the
# outer bank that strip is the channel.
proc keep_at_pins {bank depth} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo_y [expr {round($halo_y * $micron)}]
  set depth [expr {round($depth * $micron)}]
  set box [$bank getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  if {[$bank getOrient] eq "R0"} {
    set y_high [expr {(($y_low - $halo_y) / $row_height) * $row_height}]
    set y_low [expr {$y_high - $depth}]
  } else {
    set y_low [expr {(($y_high + $halo_y + $row_height - 1) / $row_height) * $row_height}]
    set y_high [expr {$y_low + $depth}]
  }
  set name "[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]pins"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]

  set members {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $bank} continue
      if {[$iterm isOutputSignal] && [[$cell getMaster] isSequential]} {
        lappend members $cell
        set driver [[[$cell findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match "sg13g2_slgcp*" [[[$driver getInst] getMaster] getName]]} {
          lappend members [$driver getInst]
        }
      } elseif {[string match "sg13g2_tie*" [[$cell getMaster] getName]]} {
        lappend members $cell
      }
    }
  }
  set members [lsort -unique $members]
  foreach cell $members {
    $group addInst $cell
  }
  return [llength $members]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    set depth [expr {$channel_rows * $row_height}]
  } else {
    set depth [expr {4 * $row_height}]
  }
  puts "Read flop strip of [$inst getName]: [keep_at_pins $inst $depth] cells"
}

# CORRIDORS
# The outer bank's wires leave its channel at both ends and pass the inner
# bank to reach the logic, and the band pins' wires pass the south stack at
# its east end. These stretches beside the inner banks, and the corners
# beyond the channels' east ends, carry wires only, so that no logic settles
# where all of its wires would have to squeeze past a bank.
set halo [expr {round($halo_x * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    set outer([$inst getOrient]) $box
  } else {
    set inner([$inst getOrient]) $box
  }
}
foreach orientation {R0 MX} {
  set box $inner($orientation)
  set outer_box $outer($orientation)
  set y_low [expr {[$box yMin] - $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $block 0 $y_low [expr {[$box xMin] - $halo}] $y_high
  odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] $y_low [$die xMax] $y_high
  if {$orientation eq "R0"} {
    odb::dbBlockage_create $block [expr {[$outer_box xMax] + $halo}] $y_high [$die xMax] [$die yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$outer_box xMax] + $halo}] [$die yMin] [$die xMax] $y_low
  }
}

# MASK FANOUT
# One mask register drives 32 mask pins of each bank of its parity, and the
# floorplan's repair, which knows no locations yet, strings its buffers in a
# chain. That chain is taken out here. Each run of eight neighbouring pins
# gets a buffer of its own in the bank's strip, kept through the repairs, so
# that the register drives eight buffers.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set removed {}
set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins_of {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend removed [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    dict lappend pins_of [$net getName] $iterm
  }
  set group [[$block findRegion "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]pins"] getGroups]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  dict for {net_name iterms} $pins_of {
    if {[llength $iterms] <= 8} continue
    set net [$block findNet $net_name]
    set placed {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend placed [list [$box xMin] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
      set run [lrange $placed $first [expr {$first + 7}]]
      set buffer [odb::dbInst_create $block $buffer_master "bank_mask_buffer_$buffers"]
      set output [odb::dbNet_create $block "bank_mask_$buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $run {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $output
      }
      set middle [lindex $run [expr {[llength $run] / 2}] 0]
      $buffer setLocation $middle [$strip yMin]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $group addInst $buffer
      incr buffers
    }
  }
}

# Buffers of the old chain that now drive nothing go.
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach name [lsort -unique $removed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [lsearch -all -inline [lmap term [$output getITerms] {$term isInputSignal}] 1]] > 0} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set unloaded 1
  }
}
puts "Mask buffers: $buffers"
