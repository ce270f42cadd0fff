# OPEN EDGES
# The banks leave the middle of the west edge open for the lane, the east end
# of the south edge for the band pins and the east edge for the ring.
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
  if {$y_low == 0.0} {
    set south_low [expr {max($south_low, $x_high + $halo_x)}]
  }
  if {$x_low != 0.0} continue
  if {$y_high < $die_height / 2.0} {
    set west_low [expr {max($west_low, $y_high + $halo_y)}]
  } else {
    set west_high [expr {min($west_high, $y_low - $halo_y)}]
  }
}

# Places the ports in order at the given positions along an edge, at x (a
# column) or at y (a row).
proc place_row {ports layer axis fixed positions} {
  foreach port $ports position $positions {
    if {$axis eq "x"} {
      set location [list $fixed $position]
    } else {
      set location [list $position $fixed]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# LANE
# The clock sits in the middle of its ten data pins, at the middle of the
# edge, so that the lane's eleven pads can be centred on it. The pins step
# as near to the 80 um pad pitch as the open stretch between the outer
# banks' halos allows, so that every pad faces its pin across the core ring
# and the top's wires stay short and alike.
set lane_middle [expr {round($die_height / 2.0 / 0.42) * 0.42}]
set lane_reach [expr {min($lane_middle - $west_low, $west_high - $lane_middle) / 5.0}]
set lane_step [expr {floor(min(80.0, $lane_reach) / 0.42) * 0.42}]
if {$lane_step < 6.3} {
  error "lane pins: the middle of the west edge is not open"
}
puts [format "Lane pins: %.2f um apart" $lane_step]
set lane_ports {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend lane_ports "adc_data\[$bit\]"
}
lappend lane_ports adc_clk
for {set bit 5} {$bit < 10} {incr bit} {
  lappend lane_ports "adc_data\[$bit\]"
}
place_row $lane_ports Metal3 x 0 [lmap slot {-5 -4 -3 -2 -1 0 1 2 3 4 5} {expr {$lane_middle + $slot * $lane_step}}]

# TOP BAND
# No wire crosses a bank, so these pins keep to the stretch of the south edge
# east of the south banks, spread evenly over its Metal2 tracks. Test and
# reset come first, then the sample handshake, the replica word and the bin
# write, with ring_clk last. core_clk takes the track nearest the south-east
# corner, the corner that faces the middle of the band in every placement of
# the partition, where the top's clock root stands.
set band_ports {test_mode scan_en scan_in scan_out rst_n trigger smp_pop smp_flush smp_in_reset smp_idle}
foreach bus {smp_count rep_data bin_valid bin_exp bin_addr bin_data} {
  foreach port [lsort -dictionary [lmap bit [get_ports -quiet "$bus*"] {get_name $bit}]] {
    lappend band_ports $port
  }
}
lappend band_ports ring_clk

# The supply straps reach the rails at the edge with via stacks, so the pins
# keep 2.5 um clear of every TopMetal1 strap. The grid lays the straps every
# 25.2 um from 12.6 um.
set tracks {}
for {set track [expr {ceil(($south_low + 1.0) / 0.48) * 0.48}]} {$track <= $die_width - 1.0} {set track [expr {$track + 0.48}]} {
  if {abs(fmod($track, 25.2) - 12.6) >= 2.5} {
    lappend tracks $track
  }
}
set count [llength $band_ports]
if {[llength $tracks] < $count + 2} {
  error "band pins: $count pins do not fit the south edge beside the banks"
}

# core_clk takes the last track, with a free track between it and the rest.
place_row core_clk Metal2 y 0 [lindex $tracks end]
set tracks [lrange $tracks 0 end-2]
set positions {}
for {set slot 0} {$slot < $count} {incr slot} {
  lappend positions [lindex $tracks [expr {round($slot * ([llength $tracks] - 1) / double($count - 1))}]]
}
place_row $band_ports Metal2 y 0 $positions

# RING
# Near the band end of the east edge.
set ring_ports {ring_in[0] ring_in[1] ring_in[2] ring_in[3] ring_frame_in
  ring_out[0] ring_out[1] ring_out[2] ring_out[3] ring_frame_out}
place_row $ring_ports Metal3 x $die_width [lmap slot {0 1 2 3 4 5 6 7 8 9} {expr {12.6 + $slot * 4.2}}]

# CAPTURE FLOPS
# The twenty flops that take adc_data from the pins through the edge trims,
# and the lane clock's test mux behind its own trim, are kept in a region
# just past the trims' rows beside the adc_clk pin, so that their data and
# clock wires stay short and alike.
proc past_trims {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^sg13g2_(buf|nand4|nor4)_} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend cells $iterm
      }
    }
  }
  return $cells
}

set region [odb::dbRegion_create $block lane_capture]
odb::dbBox_create $region [expr {round(80.0 * $micron)}] [expr {round(($lane_middle - 25.0) * $micron)}] \
  [expr {round(120.0 * $micron)}] [expr {round(($lane_middle + 25.0) * $micron)}]
set group [odb::dbGroup_create $region lane_capture]
foreach bit [get_ports {adc_data[*]}] {
  foreach iterm [past_trims [$block findNet [get_name $bit]]] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      $group addInst $cell
    }
  }
}
foreach iterm [past_trims [$block findNet [get_name [get_nets -of_objects [get_ports adc_clk]]]]] {
  $group addInst [$iterm getInst]
}
# The trims' nets to the capture flops and the mux get no repair either,
# once the scan flops are in. Hold repair had put delay cells on some of
# them, with hold slack over 2 ns left once routed.
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match "*_trim*/u_driver" [[$driver getInst] getName]]} {
      $net setDoNotTouch 1
    }
  }
}
if {[llength [$group getInsts]] != 21} {
  error "capture region: [llength [$group getInsts]] cells, 20 flops and the clock mux expected"
}
