set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PARTITIONS
# Each partition takes a corner of the core with its lane edge on the west or
# east side and its band edge towards the middle. Mirroring keeps one view:
# u_chan0 north-west R0, u_chan3 north-east MY, u_chan1 south-west MX and
# u_chan2 south-east R180.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "garfish_chan"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
  utl::error FLW 901 "Expected partitions u_chan0 to u_chan3, found: $partitions"
}

set master [[$block findInst u_chan0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# North partitions sit on whole rows below the core's top edge.
set north_y [expr {$core_ly + (($core_uy - $height - $core_ly) / $row_height) * $row_height}]
set east_x [expr {$core_ux - $width}]

set placement [list \
  u_chan0 $core_lx $north_y R0 \
  u_chan3 $east_x  $north_y MY \
  u_chan1 $core_lx $core_ly MX \
  u_chan2 $east_x  $core_ly R180]
foreach {name x y orient} $placement {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
}

# CHANNELS
# A gap of the channel width or less between two partitions is a plain
# channel: top cells stay out, wires pass.
set gap_x [expr {$east_x - ($core_lx + $width)}]
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
if {$gap_x <= $channel} {
  odb::dbBlockage_create $block [expr {$core_lx + $width}] $north_y $east_x $core_uy
  odb::dbBlockage_create $block [expr {$core_lx + $width}] $core_ly $east_x [expr {$core_ly + $height}]
}
set band_height [expr {double($north_y - $core_ly - $height) / $dbu}]
utl::info FLW 902 [format "Band %.1f um high, %.1f um between the partitions of a pair" \
  $band_height [expr {double($gap_x) / $dbu}]]

source [file join [file dirname [info script]] top_pads.tcl]
