set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_width 80
set supply_gap $::env(PAD_SUPPLY_GAP)
set edge_limit $::env(PAD_EDGE_LIMIT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# IO ROWS
# The flow's copy of the I/O library has no corner site, so one is made.
set offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name pad_corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site -offset $offset

# PAD LOOKUP
# A signal pad is the I/O cell on its port's net. A supply pad is named after
# its edge in the RTL (u_vdd_west, u_iovss_north1).
proc pad_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "No port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 912 "Port $name has no pad cell"
}

proc supply_pads {block master edge} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *_${edge}* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc lane_pin_position {pad} {
  set net [[$pad findITerm p2c] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "garfish_chan"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  utl::error FLW 913 "Pad [$pad getName] drives no partition pin"
}

# ROW SPANS
set spans {}
foreach row [$block getRows] {
  set name [$row getName]
  set box [$row getBBox]
  if {$name in {IO_SOUTH IO_NORTH}} {
    dict set spans $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  } elseif {$name in {IO_WEST IO_EAST}} {
    dict set spans $name [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# SOUTH AND NORTH
# Pads are spread evenly along the row, so that every supply pad has a filler
# on both sides. Sequences run from west to east.
set sequence(IO_SOUTH) {
  core_clk VSS ring_clk VDD ring_in[0] ring_in[1] ring_in[2] ring_in[3] ring_frame_in
  IOVSS IOVDD ring_out[0] ring_out[1] ring_out[2] ring_out[3] ring_frame_out
  IOVDD IOVSS VDD VSS trigger
}
set sequence(IO_NORTH) {
  rst_n test_mode scan_en VDD VSS
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  IOVSS IOVDD scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  IOVDD IOVSS VSS VDD
}
set supply_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

set slots {}
foreach {row edge} {IO_SOUTH south IO_NORTH north} {
  foreach {kind master} $supply_master {
    set pool($kind) [supply_pads $block $master $edge]
  }
  set names {}
  foreach item $sequence($row) {
    if {[dict exists $supply_master $item]} {
      if {![llength $pool($item)]} {
        utl::error FLW 914 "Too few $item pads named for the $edge edge"
      }
      set pool($item) [lassign $pool($item) name]
      lappend names $name
    } else {
      lappend names [[pad_of_port $block $item] getName]
    }
  }
  foreach {kind master} $supply_master {
    if {[llength $pool($kind)]} {
      utl::error FLW 915 "Supply pads left over on the $edge edge: $pool($kind)"
    }
  }
  lassign [dict get $spans $row] start end
  set pitch [expr {double($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    dict lappend slots $row [list $name [expr {round($start + $pitch * ($index + 0.5))}]]
    incr index
  }
}

# WEST AND EAST
# Each lane's eleven pads abut and are centred on its partition's lane pins,
# in the order of those pins, so that no two wires cross. VDD and VSS share
# the gap between the two lanes of an edge.
foreach {row edge lanes} {IO_WEST west {1 0} IO_EAST east {2 3}} {
  set groups {}
  foreach lane $lanes {
    set pads [list [pad_of_port $block adc${lane}_clk]]
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend pads [pad_of_port $block "adc${lane}_data\[$bit\]"]
    }
    set ordered {}
    foreach pad $pads {
      lappend ordered [list [$pad getName] [expr {double([lane_pin_position $pad]) / $dbu}]]
    }
    set ordered [lsort -real -index 1 $ordered]
    set clock_name [[lindex $pads 0] getName]
    if {[lsearch -exact -index 0 $ordered $clock_name] != 5} {
      utl::error FLW 916 "Lane $lane: the clock pin is not in the middle of the lane pins"
    }
    set centre [lindex $ordered 5 1]
    set first [expr {round($centre - 5 * $pad_width)}]
    set index 0
    foreach item $ordered {
      dict lappend slots $row [list [lindex $item 0] [expr {$first + $index * $pad_width}]]
      incr index
    }
    lappend groups [list [expr {$first - $pad_width / 2}] [expr {$first + 10 * $pad_width + $pad_width / 2}]]
  }
  set gap_low [lindex $groups 0 1]
  set gap_high [lindex $groups 1 0]
  set step [expr {double($gap_high - $gap_low) / 3}]
  set supplies [concat [supply_pads $block sg13g2_IOPadVdd $edge] [supply_pads $block sg13g2_IOPadVss $edge]]
  if {[llength $supplies] != 2} {
    utl::error FLW 917 "The $edge edge needs one VDD and one VSS pad, found: $supplies"
  }
  set index 1
  foreach name $supplies {
    dict lappend slots $row [list $name [expr {round($gap_low + $step * $index)}]]
    incr index
  }
}

# ROW CHECKS
# Pads must fit their row with at most the edge limit, never overlap, and
# keep a filler's width between a supply pad and anything beside it.
set placed 0
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  set items [lsort -integer -index 1 [dict get $slots $row]]
  lassign [dict get $spans $row] start end
  if {[llength $items] > $edge_limit} {
    utl::error FLW 918 "$row holds [llength $items] pads, more than $edge_limit"
  }
  set previous_end $start
  set previous_supply 0
  foreach item $items {
    lassign $item name centre
    set low [expr {$centre - $pad_width / 2}]
    set supply [expr {[[[$block findInst $name] getMaster] getName] in [dict values $supply_master]}]
    set need [expr {($supply || $previous_supply) ? $supply_gap : 0}]
    if {$low - $previous_end < $need} {
      utl::error FLW 919 "$row: $name starts [expr {$low - $previous_end}] um after its neighbour, needs $need"
    }
    set previous_end [expr {$centre + $pad_width / 2}]
    set previous_supply $supply
    incr placed
  }
  if {$end - $previous_end < ($previous_supply ? $supply_gap : 0)} {
    utl::error FLW 920 "$row: the last pad runs past the row"
  }
  utl::info FLW 921 "$row: [llength $items] pads over [expr {$end - $start}] um"
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count != $placed} {
  utl::error FLW 922 "$placed of $pad_count pads have a place in the ring"
}

# PLACEMENT
# A pad's location is its low edge along the row.
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  foreach item [dict get $slots $row] {
    lassign $item name centre
    place_pad -row $row -location [expr {$centre - $pad_width / 2}] $name
  }
}

place_corners sg13g2_Corner
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# BOND PADS
# Each bond pad lies against the outer edge of its I/O cell, over the cell's
# pad pin.
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

remove_io_rows
