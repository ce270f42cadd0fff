read_db $::env(TOP_REPORT_ODB)
foreach lib $::env(TOP_REPORT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UTILIZATION
# The top's own cells and SRAMs over the core less the partitions and the
# channels between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set partition_area 0.0
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "garfish_chan"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[string match RM_IHPSG13_* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set channel_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set channel_area [expr {$channel_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set top_area [expr {$core_area - $partition_area - $channel_area}]
puts [format "core_um2 %.0f" $core_area]
puts [format "partitions_um2 %.0f" $partition_area]
puts [format "channels_um2 %.0f" $channel_area]
puts [format "top_area_um2 %.0f" $top_area]
puts [format "top_cells_um2 %.0f" $cell_area]
puts [format "top_srams_um2 %.0f" $sram_area]
puts [format "top_utilization_pct %.1f" [expr {100.0 * ($cell_area + $sram_area) / $top_area}]]

# TIMING AT THE SLOW CORNER
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
