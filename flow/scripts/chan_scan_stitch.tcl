# SCAN CHAIN
# One chain threads the partition: the falling-edge lane flops first, then
# the other lane flops, the core flops and the ring flops. Within each
# domain the flops are taken in rows of 18.9 um from south to north, in turn
# east and west. A lockup latch, open while its clock is low, stands where
# the clock changes. Each synchroniser's first stage goes right before the
# flop that it feeds, so that its output reaches no other flop and no chain
# ends on it.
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
      error "scan: no flop found behind [$first getName]"
    }
    set order [linsert $order $at $first]
  }
  return $order
}

# The register query follows each clock through the test clock muxes too,
# so a lane or ring flop also shows under the core clock: each flop goes to
# the first domain that claims it.
set claimed {}
foreach {name edge clock} {
  lane_fall -fall_clock adc_clk
  lane_rise -rise_clock adc_clk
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
  adc [chain_order $domain_cells(lane_fall) $band] \
  adc [chain_order $domain_cells(lane_rise) $band] \
  core [chain_order $domain_cells(core) $band] \
  ring [chain_order $domain_cells(ring) $band]]

# Every scan flop must be on the chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
foreach {domain segment} $segments {
  incr chained [llength $segment]
}
if {$chained != $scan_flops} {
  error "scan: $chained of $scan_flops scan flops fall in a clock domain"
}

# STITCH
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set previous [[$block findBTerm scan_in] getNet]
set previous_domain ""
set lockups 0
foreach {domain segment} $segments {
  if {[llength $segment] == 0} continue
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
  foreach flop $segment {
    [$flop findITerm SCD] connect $previous
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm Q] connect $output
    }
    set previous $output
    set last $flop
  }
  set previous_domain $domain
}

# SCAN PORTS
# The RTL ties scan_out low until the chain exists; the tie goes. Both scan
# pins get a buffer of their own, as every switching port has one, because
# the flow buffered the ports before the chain was there.
set port [$block findBTerm scan_out]
set tied [$port getNet]
foreach iterm [$tied getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  odb::dbInst_destroy $tie
}
set port_buffer [$db findMaster sg13g2_buf_2]
set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm X] connect $tied
$buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMax]
$buffer setPlacementStatus PLACED

set port [$block findBTerm scan_in]
set input [$port getNet]
set buffered [odb::dbNet_create $block scan_in_buffered]
foreach iterm [$input getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer]
[$buffer findITerm A] connect $input
[$buffer findITerm X] connect $buffered
$buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMax]
$buffer setPlacementStatus PLACED

# Later repair steps take a buffer between two pins for a spare one, so both
# port buffers are kept.
foreach name {scan_in_buffer scan_out_buffer} {
  [$block findInst $name] setDoNotTouch 1
}

# TEST MODE FANOUT
# test_mode is held constant in both modes, so repair sees no slew on its net
# and left it too weak for the clock gates' and muxes' limits. It is freed
# for one repair here and held again by the next stage's constraints.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

puts "Scan chain: $chained flops, $lockups lockup latches"
