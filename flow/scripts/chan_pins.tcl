# OPEN EDGES
# Pins go to the stretches of edge that the banks leave open: the lane on the
# west edge between the south and west banks, the band pins on the south
# edge east of the south bank, and the ring on the east edge below the east
# bank.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set west_low 0.0
set west_high $die_height
set south_low 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [expr {double([$box xMin]) / $micron}]
  set x_high [expr {double([$box xMax]) / $micron}]
  set y_low [expr {double([$box yMin]) / $micron}]
  set y_high [expr {double([$box yMax]) / $micron}]
  if {$x_low == 0.0 && $y_low == 0.0} {
    set west_low [expr {$y_high + $halo_y}]
    set south_low [expr {$x_high + $halo_x}]
  } elseif {$x_low == 0.0} {
    set west_high [expr {$y_low - $halo_y}]
  }
}

# Places the ports in order, one step apart, along an edge at x (a column)
# or at y (a row).
proc place_row {ports layer axis fixed start step} {
  set position $start
  foreach port $ports {
    if {$axis eq "x"} {
      set location [list $fixed $position]
    } else {
      set location [list $position $fixed]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# LANE
# The clock sits in the middle of its ten data pins, at the middle of the
# open stretch, so the top's eleven wires can be matched.
set lane_step 6.3
set lane_middle [expr {round(($west_low + $west_high) / 2.0 / 0.42) * 0.42}]
set lane_ports {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend lane_ports "adc_data\[$bit\]"
}
lappend lane_ports adc_clk
for {set bit 5} {$bit < 10} {incr bit} {
  lappend lane_ports "adc_data\[$bit\]"
}
place_row $lane_ports Metal3 x 0 [expr {$lane_middle - 5 * $lane_step}] $lane_step

# TOP BAND
# Test and reset first, then the sample handshake, the replica word and the
# bin write, with the clocks last, nearest the corner that faces the middle
# of the band.
set band_ports {test_mode scan_en scan_in scan_out rst_n trigger smp_pop smp_flush smp_in_reset smp_idle}
foreach bus {smp_count rep_data bin_valid bin_exp bin_addr bin_data} {
  foreach port [lsort -dictionary [lmap bit [get_ports -quiet "$bus*"] {get_name $bit}]] {
    lappend band_ports $port
  }
}
lappend band_ports ring_clk core_clk
set band_end [expr {$die_width - 10.0}]
set band_step [expr {floor(($band_end - $south_low) / [llength $band_ports] / 0.48) * 0.48}]
place_row $band_ports Metal2 y 0 [expr {$band_end - ([llength $band_ports] - 1) * $band_step}] $band_step

# RING
# Near the band-side corner of the east edge, below the east bank.
set ring_ports {ring_in[0] ring_in[1] ring_in[2] ring_in[3] ring_frame_in
  ring_out[0] ring_out[1] ring_out[2] ring_out[3] ring_frame_out}
place_row $ring_ports Metal3 x $die_width 12.6 4.2

# CAPTURE FLOPS
# The twenty flops that take adc_data straight from the pins, and the lane
# clock's test mux, are kept in a region beside the adc_clk pin, so that
# their data and clock wires stay short and alike.
set region [odb::dbRegion_create $block lane_capture]
odb::dbBox_create $region 0 [expr {round(($lane_middle - 25.0) * $micron)}] \
  [expr {round(40.0 * $micron)}] [expr {round(($lane_middle + 25.0) * $micron)}]
set group [odb::dbGroup_create $region lane_capture]
foreach bit [get_ports {adc_data[*]}] {
  set net [$block findNet [get_name $bit]]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      $group addInst $cell
    }
  }
}
foreach iterm [[$block findNet [get_name [get_nets -of_objects [get_ports adc_clk]]]] getITerms] {
  $group addInst [$iterm getInst]
}
puts "Capture region: [llength [$group getInsts]] cells"
