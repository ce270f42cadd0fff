# SCAN ORDER
# Flops that a register output reaches through buffers and inverters only.
proc next_flops {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[$cell findITerm SCD] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend found $cell
        }
      } elseif {[llength [lsearch -all -inline [lmap term [$cell getITerms] {$term isInputSignal}] 1]] == 1} {
        foreach term [$cell getITerms] {
          if {[$term isOutputSignal]} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

# Orders the scan flops of one domain in rows of 18.9 um from south to north,
# in turn east and west. Each first stage of a synchroniser goes right before
# the flop that it feeds, so that its output reaches no other flop and no
# chain ends on it.
proc chain_order {cells} {
  set band [expr {round(18.9 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set first_stages {}
  set placed {}
  foreach cell $cells {
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm SCD] eq "NULL"} continue
    if {[string match "*first_stage*" [$flop getName]]} {
      lappend first_stages $flop
      continue
    }
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]
  foreach first $first_stages {
    set second [lindex [next_flops $first] 0]
    set at [lsearch -exact $order $second]
    if {$at < 0} {
      utl::error FLW 961 "Scan: no flop of the same domain found behind [$first getName]"
    }
    set order [linsert $order $at $first]
  }
  return $order
}

# The scan flops as pairs of clock and flop, domain after domain in the
# given sequence. Each flop goes to the first domain (name, edge, clock) that
# claims it, because the register query also follows a clock through the test
# clock muxes.
proc scan_order {domains sequence} {
  set claimed {}
  foreach {name edge clock} $domains {
    set cells {}
    foreach cell [all_registers $edge [get_clocks $clock] -edge_triggered -cells] {
      if {![dict exists $claimed [get_full_name $cell]]} {
        dict set claimed [get_full_name $cell] $name
        lappend cells $cell
      }
    }
    set domain_clock($name) $clock
    set domain_cells($name) $cells
  }

  set order {}
  foreach name $sequence {
    foreach flop [chain_order $domain_cells($name)] {
      lappend order [list $domain_clock($name) $flop]
    }
  }

  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  if {[llength $order] != $scan_flops} {
    utl::error FLW 963 "Scan: [llength $order] of $scan_flops scan flops fall in a clock domain"
  }
  return $order
}

# STITCH
# Threads the flops of an order from the given net, and gives the net behind
# the last one and the count of lockup latches so far. A lockup latch, open
# while its clock is low, stands behind the last flop of a clock where the
# next flop has another.
proc stitch_chain {previous order lockups} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_high [$db findMaster sg13g2_tiehi]
  set lockup [$db findMaster sg13g2_dllrq_1]
  set previous_clock ""
  foreach member $order {
    lassign $member clock flop
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_out_$lockups"]
      [$latch findITerm Q] connect $previous
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm Q] connect $output
    }
    set previous $output
    set last $flop
    set previous_clock $clock
  }
  return [list $previous $lockups]
}
