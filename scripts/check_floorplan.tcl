# Holds a placed level to the floorplan, pin and scan rules of the plan.
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL
# (garfish_chan or garfish_top), DEF and LEFS (technology first) in the
# environment, and CONFIG naming the level's flow settings.

set level $::env(LEVEL)
set lefs $::env(LEFS)
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    incr failures
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# Width of the gap between two boxes, 0 where they overlap.
proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [um [expr {max($dx, $dy)}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# INSTANCES BY KIND
set macros {}
set partitions {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_IOPad* $name] || [string match sg13g2_Corner* $name] || [string match sg13g2_Filler* $name] || [string match bondpad* $name]} {
    lappend pads $inst
  } elseif {$name eq "garfish_chan"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
    lappend cells $inst
  }
}

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $total
}

# ROUTING LAYERS
set config [read [open $::env(CONFIG)]]
set top_layer [expr {$level eq "garfish_chan" ? "Metal4" : "Metal5"}]
check routing_layer [regexp "MAX_ROUTING_LAYER\\s*\\??=\\s*$top_layer\\M" $config] \
  "MAX_ROUTING_LAYER is $top_layer"

# HALOS
# A bank's halo is 10 to 20 um and no cell may stand in it.
set closest 1e9
foreach macro $macros {
  set box [$macro getBBox]
  foreach cell $cells {
    set gap [box_gap $box [$cell getBBox]]
    if {$gap < $closest} {
      set closest $gap
    }
  }
}
check halo [expr {[llength $macros] == 0 || $closest >= 9.99}] \
  [format "closest cell %.2f um from a bank" $closest]

# BANK ORIENTATION
# Pins lie on a bank's bottom edge in R0, so a bank above the logic is R0
# and one below it MX (MY and R180 in a mirrored band are the same faces).
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach macro $macros {
  set box [$macro getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set orientation [$macro getOrient]
  if {$level eq "garfish_chan"} {
    set wanted [expr {$centre > $middle_y ? {R0 MY} : {MX R180}}]
    check orientation/[$macro getName] [expr {$orientation in $wanted}] \
      "$orientation, pins towards the logic"
  } else {
    check orientation/[$macro getName] [expr {$orientation in {R0 MX MY R180}}] \
      "$orientation, pins along a long edge"
  }
}

# UTILIZATION
# The outline is set at 62% of the netlist with scan; the tree and repair
# buffers of placement may add up to four points.
if {$level eq "garfish_chan"} {
  set used [expr {[area_of $cells] + [area_of $macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
} else {
  set partition_area [area_of $partitions]
  set free [expr {$core_area - $partition_area}]
  set boxes [lmap p $partitions {$p getBBox}]
  set channel 0.0
  foreach a $boxes {
    foreach b $boxes {
      if {$a eq $b} continue
      set gap [box_gap $a $b]
      if {$gap > 0 && $gap <= 40.0 && [$a xMax] <= [$b xMin]} {
        set overlap [um [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]]
        if {$overlap > 0} {
          set channel [expr {$channel + $gap * $overlap}]
        }
      }
    }
  }
  set used [expr {[area_of $cells] + [area_of $macros]}]
  set utilization [expr {100.0 * $used / ($free - $channel)}]
}
check utilization [expr {$utilization <= 66.0}] [format "%.1f%% (62%% planned, 66%% allowed after repair), %.0f um2 of cells and macros" $utilization $used]

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}

if {$level eq "garfish_chan"} {
  set lane_ok 1
  set other_ok 1
  set bad {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {$box eq ""} {
      lappend bad "$name unplaced"
      continue
    }
    if {[string match adc_* $name]} {
      if {[$box xMin] != [$die xMin]} {
        set lane_ok 0
        lappend bad "$name not on the west edge"
      }
    } elseif {[string match ring_* $name] && $name ne "ring_clk"} {
      if {[$box xMax] != [$die xMax]} {
        set other_ok 0
        lappend bad "$name not on the east edge"
      }
    } elseif {[$box yMin] != [$die yMin]} {
      set other_ok 0
      lappend bad "$name not on the south edge"
    }
  }
  set clock [pin_box adc_clk]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set offset [expr {$clock eq "" ? 1e9 : [um [expr {abs(([$clock yMin] + [$clock yMax]) / 2.0 - $middle)}]]}]
  check lane_pins [expr {$lane_ok && $offset <= 10.0}] \
    [format "lane on the west edge, adc_clk %.1f um from its middle" $offset]
  check band_pins $other_ok "ring pins on the east edge, every other signal pin on the south edge [lrange $bad 0 3]"
}

# PADS
# At most 25 pads on an edge, each lane's eleven on its own side, and
# core_clk first from the south-west corner.
if {$level eq "garfish_top"} {
  foreach edge {north south east west} {
    set count($edge) 0
    set order($edge) {}
  }
  set die_x [um [$die dx]]
  set die_y [um [$die dy]]
  foreach pad $pads {
    set master [[$pad getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$pad getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set distances [list [expr {$die_y - $y}] $y [expr {$die_x - $x}] $x]
    set nearest [lindex {north south east west} [lsearch $distances [tcl::mathfunc::min {*}$distances]]]
    incr count($nearest)
    set along [expr {$nearest in {north south} ? $x : $y}]
    lappend order($nearest) [list $along [$pad getName]]
  }
  foreach edge {north south east west} {
    check pads/$edge [expr {$count($edge) <= 25}] "$count($edge) pads"
  }
  set south [lsort -real -index 0 $order(south)]
  check core_clk_pad [string match *core_clk* [lindex $south 0 1]] \
    "first pad from the south-west corner is [lindex $south 0 1]"
  foreach {edge lanes} {west {0 1} east {2 3}} {
    set names [join [lmap item $order($edge) {lindex $item 1}]]
    set ok 1
    foreach lane $lanes {
      if {![string match "*adc${lane}_clk*" $names]} {
        set ok 0
      }
    }
    check lanes/$edge $ok "lanes $lanes on the $edge edge"
  }

  # PARTITIONS
  set wanted [dict create u_chan0 R0 u_chan1 MX u_chan2 R180 u_chan3 MY]
  foreach partition $partitions {
    set name [$partition getName]
    check partition/$name [expr {[dict exists $wanted $name] && [dict get $wanted $name] eq [$partition getOrient]}] \
      "[$partition getOrient]"
  }
  check partitions [expr {[llength $partitions] == 4}] "[llength $partitions] placed"
}

# SCAN CHAIN
# Follows scan_in through each scan flop's SI and Q (and lockup latches and
# buffers) to scan_out, for the partition's single chain.
# The buffers that a net drives, and the next chain element on a net or
# behind up to three levels of buffers (repair may buffer a scan net).
proc chain_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc chain_sink {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ([string match *dllrq* $master] && $pin eq "D")} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 3} {
    return ""
  }
  foreach buffer [chain_buffers $net] {
    set found [chain_sink [[$buffer findITerm X] getNet] [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

if {$level eq "garfish_chan"} {
  set net [[$block findBTerm scan_in] getNet]
  set visited 0
  set flops {}
  set ended 0
  while {$visited < 100000} {
    incr visited
    set next [chain_sink $net]
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out"} {
          set ended 1
        }
      }
      if {!$ended} {
        foreach buffer [chain_buffers $net] {
          foreach bterm [[[$buffer findITerm X] getNet] getBTerms] {
            if {[$bterm getName] eq "scan_out"} {
              set ended 1
            }
          }
        }
      }
      break
    }
    if {[string match *sdf* [[$next getMaster] getName]]} {
      lappend flops [$next getName]
    }
    set out ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
        break
      }
    }
    if {$out eq ""} break
    set net $out
  }
  set all_scan 0
  foreach inst [$block getInsts] {
    if {[string match *sdf* [[$inst getMaster] getName]]} {
      incr all_scan
    }
  }
  check chain/complete [expr {$ended && [llength $flops] == $all_scan}] \
    "[llength $flops] of $all_scan scan flops from scan_in to scan_out"
  set leading [lrange $flops 0 9]
  set falling [llength [lsearch -all $leading *capture_q*]]
  check chain/falling_first [expr {$falling == 10}] "$falling of the first 10 flops are falling-edge capture flops"
  check chain/last [expr {[llength $flops] > 0 && ![string match *first_stage* [lindex $flops end]]}] \
    "chain ends on [lindex $flops end]"
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
