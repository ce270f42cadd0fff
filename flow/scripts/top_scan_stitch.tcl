# SCAN CHAINS
# Chains 4 and 5 thread the top's own flops, from the scan_in[4] and
# scan_in[5] pads to scan_out[4] and scan_out[5]. The flops are ordered by
# domain, falling-edge flops first, then the core flops and the ring flops,
# and within each domain in rows of 18.9 um from south to north, in turn east
# and west. Chain 4 takes the first half of that order and chain 5 the rest.
# A lockup latch, open while its clock is low, stands where the clock
# changes. Each synchroniser's first stage goes right before the flop that it
# feeds, and the cut between the chains never falls behind one, so that no
# chain ends on it.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set band [expr {round(18.9 * $micron)}]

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

# Orders the scan flops of one domain by location, each first stage of a
# synchroniser right before the flop that it feeds.
proc chain_order {cells band} {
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

# The core-side pin of the pad cell on a port.
proc pad_pin {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 962 "Port $port has no pad cell"
}

# DOMAINS
# Each flop goes to the first domain that claims it, in case the register
# query follows a clock through the ring clock's test mux as well.
set claimed {}
foreach {name edge clock} {
  core_fall -fall_clock core_clk
  ring_fall -fall_clock ring_clk
  ring -rise_clock ring_clk
  core -rise_clock core_clk
} {
  set cells {}
  foreach cell [all_registers $edge [get_clocks $clock] -edge_triggered -cells] {
    if {![dict exists $claimed [get_full_name $cell]]} {
      dict set claimed [get_full_name $cell] $name
      lappend cells $cell
    }
  }
  set domain_cells($name) $cells
}
set segments [list \
  core_clk [chain_order $domain_cells(core_fall) $band] \
  ring_clk [chain_order $domain_cells(ring_fall) $band] \
  core_clk [chain_order $domain_cells(core) $band] \
  ring_clk [chain_order $domain_cells(ring) $band]]

set order {}
foreach {domain segment} $segments {
  foreach flop $segment {
    lappend order [list $domain $flop]
  }
}

# Every scan flop of the top must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {[llength $order] != $scan_flops} {
  utl::error FLW 963 "Scan: [llength $order] of $scan_flops scan flops fall in a clock domain"
}

# SPLIT
set cut [expr {([llength $order] + 1) / 2}]
if {[string match "*first_stage*" [[lindex $order [expr {$cut - 1}] 1] getName]]} {
  incr cut -1
}
set chains [list \
  4 [lrange $order 0 [expr {$cut - 1}]] \
  5 [lrange $order $cut end]]

# STITCH
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set and_gate [$db findMaster sg13g2_and2_1]
set scan_enable [[pad_pin $block scan_en p2c] getNet]
set lockups 0
foreach {chain members} $chains {
  set previous [[pad_pin $block "scan_in\[$chain\]" p2c] getNet]
  set previous_domain ""
  foreach member $members {
    lassign $member domain flop
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # A lockup latch behind the last flop of the domain before.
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
    set previous_domain $domain
  }

  # SCAN OUTPUT
  # The RTL ties chain_out[4] and [5] low until the chains exist, and the
  # flow has given each pad a tie cell of its own. The tie goes, and the
  # chain reaches its pad through an AND with scan_en, as chains 0 to 3 do.
  set pad_input [pad_pin $block "scan_out\[$chain\]" c2p]
  set tied [$pad_input getNet]
  set ties {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    }
  }
  if {[llength $ties] != 1 || ![string match sg13g2_tielo* [[[lindex $ties 0] getMaster] getName]]} {
    utl::error FLW 964 "Scan: scan_out\[$chain\] is not driven by a tie cell alone"
  }
  $pad_input disconnect
  if {[llength [lsearch -all -inline [lmap iterm [$tied getITerms] {$iterm isInputSignal}] 1]] == 0} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block $and_gate "scan_out_gate_$chain"]
  set gate_output [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gate_output
  $pad_input connect $gate_output

  # In functional mode the gate's output is constant and gets no repair, so
  # the gate stands on the top's row nearest to the pad's pin. The wire from
  # the last flop to the gate is repaired with the other placed nets.
  set pin_box [$pad_input getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x [expr {max([$row_box xMin], min($pin_x, [$row_box xMax] - [[$gate getMaster] getWidth]))}]
    set y [$row_box yMin]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  $gate setLocation [lindex $nearest 1] [lindex $nearest 2]
  $gate setPlacementStatus PLACED

  utl::info FLW 965 "Scan chain $chain: [llength $members] flops"
}
utl::info FLW 966 "Scan chains at the top: $scan_flops flops, $lockups lockup latches"
