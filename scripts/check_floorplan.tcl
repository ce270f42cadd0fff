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
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_IOPad* $name] || [string match sg13g2_Corner* $name] || [string match sg13g2_Filler* $name] || [string match bondpad* $name]} {
    lappend pads $inst
  } elseif {$name eq "garfish_chan"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match spare_g* [$inst getName]]} {
    lappend spares $inst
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
# A routed layout, such as an ECO's, also holds the clock tree and the
# routed repair's cells, which the bound does not cover; its figure is
# printed and not judged. Spare cells are no part of the function that
# sized the outline, so the bound judges the function's cells, and the
# figure with the spares is printed beside it.
set figure [format "%.1f%% (62%% planned, 66%% allowed after repair), %.0f um2 of cells and macros" $utilization $used]
if {[llength $spares]} {
  set spare_area [area_of $spares]
  append figure [format "; with %d spare cells (%.0f um2) %.1f%%" [llength $spares] $spare_area \
    [expr {$utilization * ($used + $spare_area) / $used}]]
}
if {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)} {
  puts "note  utilization: $figure, routed, not judged"
} else {
  check utilization [expr {$utilization <= 66.0}] $figure
}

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
# behind up to three levels of buffers (repair may buffer a scan net), or
# behind a pair of inverters, which repair also uses.
proc chain_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc chain_sink {net {depth 0} {limit 3} {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ([string match *dllrq* $master] && $pin eq "D") ||
          ($master eq "garfish_chan" && $pin eq "scan_in")} {
        return [$iterm getInst]
      }
    }
  }
  if {$depth >= $limit} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [chain_sink [[$cell findITerm X] getNet] [expr {$depth + 1}] $limit $inverted]
    } elseif {[string match sg13g2_inv* $master]} {
      set found [chain_sink [[$cell findITerm Y] getNet] [expr {$depth + 1}] $limit [expr {!$inverted}]]
    } else {
      continue
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# The cell that an input pin's net starts from, through buffers, inverters
# and clock gates, and whether it arrives inverted.
proc source_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list [$driver getName] $inverted]
    }
  }
  return [list "" $inverted]
}

# A synchroniser's first stage sits directly ahead of its second stage, the
# scan flop whose D it drives (through buffers at most), so that its output
# reaches no other chain flop. Returns the number of first stages in a
# chain's elements and the names of those that are not so placed.
proc first_stage_order {elements} {
  set stages 0
  set misplaced {}
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set element [lindex $elements $i]
    if {![string match *first_stage* [$element getName]]} continue
    incr stages
    set ok 0
    if {$i + 1 < $count} {
      set next [lindex $elements [expr {$i + 1}]]
      if {[string match *sdf* [[$next getMaster] getName]]} {
        set ok [expr {[source_of [$next findITerm D]] eq [list [$element getName] 0]}]
      }
    }
    if {!$ok} {
      lappend misplaced [$element getName]
    }
  }
  return [list $stages $misplaced]
}

# The chain passes the lane domain's reset synchroniser, whose output repair
# buffers over up to five levels, so the partition's chain may pass up to
# ten buffers between two elements.
if {$level eq "garfish_chan"} {
  set net [[$block findBTerm scan_in] getNet]
  set visited 0
  set flops {}
  set elements {}
  set ended 0
  while {$visited < 100000} {
    incr visited
    set next [chain_sink $net 0 10]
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
    lappend elements $next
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
  lassign [first_stage_order $elements] stages misplaced
  check chain/first_stages [expr {$stages > 0 && [llength $misplaced] == 0}] \
    "$stages synchroniser first stages, [llength $misplaced] not directly ahead of their second stage[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
}

# TOP CHAINS
# Chains 0 to 3 run from their pads through one partition each. Chains 4 and
# 5 run from scan_in[4] and [5] through the top's own scan flops and lockup
# latches to scan_out[4] and [5], each end through an AND with scan_en. At
# the top repair buffers long scan nets, so a chain may pass up to 20
# buffers between two elements.
proc pad_of_port {name} {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a net reaches a pad's c2p pin through buffers, pairs of inverters
# and an AND whose other input comes from the scan_en pad.
proc reaches_pad {net pad depth {inverted 0}} {
  set target [$pad findITerm c2p]
  foreach iterm [$net getITerms] {
    if {!$inverted && [$iterm getId] == [$target getId]} {
      return 1
    }
  }
  if {$depth >= 20} {
    return 0
  }
  set enable [[pad_of_port scan_en] getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set output X
    set flip 0
    if {[string match sg13g2_and2_* $master]} {
      set other [$cell findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      if {$inverted || [source_of $other] ne [list $enable 0]} continue
    } elseif {[string match sg13g2_inv_* $master]} {
      set output Y
      set flip 1
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      continue
    }
    if {[reaches_pad [[$cell findITerm $output] getNet] $pad [expr {$depth + 1}] [expr {$inverted ^ $flip}]]} {
      return 1
    }
  }
  return 0
}

# The input pins that a net reaches, through buffers and delay cells, up to
# ten levels deep; the buffers themselves are not counted.
proc input_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {$depth < 10 && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
      lappend found {*}[input_loads [[$cell findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The elements of one chain in order, and whether it reached its scan_out pad.
proc trace_chain {chain} {
  set in_pad [pad_of_port "scan_in\[$chain\]"]
  set out_pad [pad_of_port "scan_out\[$chain\]"]
  if {$in_pad eq "" || $out_pad eq ""} {
    return [list {} 0]
  }
  set net [[$in_pad findITerm p2c] getNet]
  set elements {}
  while {$net ne "NULL" && [llength $elements] < 100000} {
    set next [chain_sink $net 0 20]
    if {$next eq ""} {
      return [list $elements [reaches_pad $net $out_pad 0]]
    }
    lappend elements $next
    set pin [expr {[[$next getMaster] getName] eq "garfish_chan" ? "scan_out" : "Q"}]
    set net [[$next findITerm $pin] getNet]
  }
  return [list $elements 0]
}

if {$level eq "garfish_top"} {
  foreach chain {0 1 2 3} {
    lassign [trace_chain $chain] elements ended
    set names [lmap element $elements {$element getName}]
    check chain$chain/partition [expr {$ended && $names eq "u_chan$chain"}] \
      "scan_in\[$chain\] to scan_out\[$chain\] through [expr {[llength $names] ? $names : {nothing}}]"
  }

  set top_scan {}
  foreach inst [$block getInsts] {
    if {[string match *sdf* [[$inst getMaster] getName]]} {
      dict set top_scan [$inst getName] 0
    }
  }
  set lengths {}
  foreach chain {4 5} {
    lassign [trace_chain $chain] elements ended
    set flops {}
    set latches 0
    set partitions_on 0
    set changes 0
    set unlatched 0
    set falling_after_rising 0
    set falling_count 0
    set seen_rising 0
    set previous_root ""
    set latch_root ""
    foreach element $elements {
      set master [[$element getMaster] getName]
      if {$master eq "garfish_chan"} {
        incr partitions_on
        continue
      }
      if {[string match *dllrq* $master]} {
        incr latches
        set latch_root [lindex [source_of [$element findITerm GATE_N]] 0]
        continue
      }
      lassign [source_of [$element findITerm CLK]] root inverted
      if {$previous_root ne "" && $root ne $previous_root} {
        incr changes
        if {$latch_root ne $previous_root} {
          incr unlatched
        }
      }
      if {$inverted} {
        incr falling_count
        if {$seen_rising} {
          incr falling_after_rising
        }
      } else {
        set seen_rising 1
      }
      set previous_root $root
      set latch_root ""
      lappend flops [$element getName]
      if {[dict exists $top_scan [$element getName]]} {
        dict incr top_scan [$element getName]
      }
    }
    lappend lengths [llength $flops]
    check chain$chain/complete [expr {$ended && [llength $flops] > 0 && $partitions_on == 0}] \
      "[llength $flops] scan flops and $latches lockup latches from scan_in\[$chain\] to scan_out\[$chain\]"
    check chain$chain/falling_first [expr {$falling_after_rising == 0}] \
      "$falling_count falling-edge flops, $falling_after_rising of them behind a rising-edge flop"
    check chain$chain/lockups [expr {$unlatched == 0}] \
      "$changes changes of clock, $unlatched of them without a lockup latch on the clock before"
    check chain$chain/last [expr {[llength $flops] > 0 && ![string match *first_stage* [lindex $flops end]]}] \
      "chain ends on [lindex $flops end]"
    lassign [first_stage_order $elements] stages misplaced
    check chain$chain/first_stages [expr {$stages > 0 && [llength $misplaced] == 0}] \
      "$stages synchroniser first stages, [llength $misplaced] not directly ahead of their second stage[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
  }
  # The trigger pad is asynchronous to every clock: the one flop that takes
  # it is a synchroniser's first stage, at its D, through buffers at most.
  set trigger_pad [pad_of_port trigger]
  set takers {}
  if {$trigger_pad ne ""} {
    set takers [input_loads [[$trigger_pad findITerm p2c] getNet] 0]
  }
  set names [lmap taker $takers {string cat [[$taker getInst] getName] / [[$taker getMTerm] getName]}]
  set taker_ok 0
  if {[llength $takers] == 1} {
    set taker [lindex $takers 0]
    set taker_ok [expr {[string match *first_stage* [[$taker getInst] getName]] &&
      [[$taker getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$taker getInst] getMaster] getName]]}]
  }
  check sync/trigger [expr {$trigger_pad ne "" && $taker_ok}] \
    "the trigger pad's input reaches [expr {[llength $names] ? $names : {nothing}}]"

  set missing 0
  set repeated 0
  foreach times [dict values $top_scan] {
    if {$times == 0} {
      incr missing
    } elseif {$times > 1} {
      incr repeated
    }
  }
  lassign $lengths length_4 length_5
  check chains/top_flops [expr {$missing == 0 && $repeated == 0 && abs($length_4 - $length_5) <= 2}] \
    "[dict size $top_scan] scan flops at the top, $length_4 on chain 4 and $length_5 on chain 5, $missing on neither, $repeated on more than one"
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
