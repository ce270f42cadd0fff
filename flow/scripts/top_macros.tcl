set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# BAND
# The band runs between the north and south partitions. Its middle, between
# the two pairs, is the top's own area too.
set north [[$block findInst u_chan0] getBBox]
set south [[$block findInst u_chan1] getBBox]
set band_low [$south yMax]
set band_high [$north yMin]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($band_low + $band_high) / 2}]

# Netlist names keep the escapes of their brackets, which are dropped here.
proc bank_of_channel {block channel} {
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" &&
        [string match "*gen_bank\\\[$channel\\\]*" $name]} {
      return $inst
    }
  }
  utl::error FLW 931 "No transpose bank for channel $channel"
}

# TRANSPOSE BANKS
# Two rows across the band, each bank on the side of the partition that
# writes it, against that partition and with its pins towards the middle of
# the band. The read flops and the spatial logic fill the strip between the
# rows, so that each bin crosses from all four banks in one cycle. The
# columns leave the middle free for the replica bank, with a routing channel
# on either side of it.
set replica {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend replica $inst
  }
}
if {[llength $replica] != 1} {
  utl::error FLW 932 "Expected one replica bank, found [llength $replica]"
}
set replica_master [[lindex $replica 0] getMaster]
set replica_channel [expr {round($::env(REPLICA_CHANNEL) * $dbu)}]
set column_gap [expr {[$replica_master getWidth] + 2 * ($sram_halo + $replica_channel)}]
set partition_gap [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

set bank_master [[bank_of_channel $block 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set west_x [expr {$middle_x - $column_gap / 2 - $bank_width}]
set east_x [expr {$middle_x + $column_gap / 2}]
set upper_y [expr {$band_high - $partition_gap - $bank_height}]
set lower_y [expr {$band_low + $partition_gap}]

# Channel 0 is north-west, 3 north-east, 1 south-west and 2 south-east. The
# kit's pins are on the bottom edge, so the south row is mirrored.
set banks [list \
  0 $west_x $upper_y R0 \
  3 $east_x $upper_y R0 \
  1 $west_x $lower_y MX \
  2 $east_x $lower_y MX]
foreach {channel x y orient} $banks {
  place_macro -macro_name [[bank_of_channel $block $channel] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
}

# REPLICA BANK
# The replica feeds all four partitions, so it sits in the middle of the band
# between the columns, pins down.
set replica_x [expr {$middle_x - [$replica_master getWidth] / 2}]
set replica_y [expr {$middle_y - [$replica_master getHeight] / 2}]
place_macro -macro_name [[lindex $replica 0] getName] \
  -location [list [expr {double($replica_x) / $dbu}] [expr {double($replica_y) / $dbu}]] -orientation R0

# The read flops need at least two rows between the banks' halos.
set strip [expr {double($upper_y - ($lower_y + $bank_height)) / $dbu}]
if {$strip < 2 * $::env(SRAM_HALO) + 8.0} {
  utl::error FLW 934 [format "The band leaves %.1f um between the rows of transpose banks" $strip]
}
utl::info FLW 933 [format "A strip of %.1f um between the rows of transpose banks" $strip]
