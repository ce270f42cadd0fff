# CELL AREA WITH SCAN
# The outline is sized for the netlist as it will be placed, so each flop
# counts with the area of the scan flop that replaces it after the floorplan.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set bank_width 0.0
set bank_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_width [expr {max($bank_width, double([$master getWidth]) / $micron)}]
    set bank_height [expr {max($bank_height, double([$master getHeight]) / $micron)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# At the target utilization, in whole sites and rows, wider than high by
# OUTLINE_ASPECT: four partitions and the band between the pairs then fill a
# square core, with the band tall enough for two rows of transpose banks. Core and
# die are one, because the partition has no ring and its outer banks lie
# flush with its edges.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set outline_area [expr {($cell_area + $macro_area) / $utilization}]

# The south edge needs a bank, its halo and the band pins on every Metal2
# track, and the west edge two stacks of two banks with their channels and
# the lane's 80 um between them.
set side_ports {adc_clk adc_data* ring_in* ring_out* ring_frame_in ring_frame_out}
set band_count [llength [get_ports -quiet *]]
foreach pattern $side_ports {
  incr band_count -[llength [get_ports -quiet $pattern]]
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set least_width [expr {$bank_width + $halo_x + $band_count * 0.48 + 10.0}]
set least_height [expr {4 * ($bank_height + $halo_y) + 2 * ($halo_y + $::env(BANK_CHANNEL_ROWS) * $row_height) + 80.0}]
set width [expr {ceil(max(sqrt($outline_area * $::env(OUTLINE_ASPECT)), $least_width) / $site_width) * $site_width}]
set height [expr {ceil(max($outline_area / $width, $least_height) / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# LANE TRIMS
# The edge trims behind the lane pins are sized for their own load, so no
# buffer removal, repair or resizing may touch their cells or inner nets.
set trim_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_adc_clk_trim/*" [$inst getName]] || [string match "gen_adc_trim*" [$inst getName]]} {
    lappend trim_cells $inst
  }
}
if {[llength $trim_cells] != 143} {
  error "lane trims: [llength $trim_cells] cells, 143 expected"
}
# Each lane pin gets a 1x buffer of its own, the one small input that its
# pad drives, and its nets are held too: hold repair had put delay cells on
# some pins' nets with over 2 ns of hold slack left once routed.
set input_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach bterm [$block getBTerms] {
  if {![regexp {^adc_(clk|data\[\d+\])$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $input_master lane_input_$name]
  set inner [odb::dbNet_create $block lane_input_${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
}
foreach inst $trim_cells {
  $inst setDoNotTouch 1
  if {[string match "*u_driver" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
