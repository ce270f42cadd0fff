# SCAN CHAINS
# Chains 4 and 5 thread the top's own flops, from the scan_in[4] and
# scan_in[5] pads to scan_out[4] and scan_out[5]. The flops are ordered by
# domain, falling-edge flops first, then the core flops and the ring flops.
# Chain 4 takes the first half of that order and chain 5 the rest, and the
# cut never falls behind the first stage of a synchroniser, so that no chain
# ends on it.
source [file join [file dirname [info script]] common_scan_order.tcl]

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
# The ring domains claim their flops before the core ones, in case the
# register query follows a clock through the ring clock's test mux as well.
set order [scan_order {
  core_fall -fall_clock core_clk
  ring_fall -fall_clock ring_clk
  ring -rise_clock ring_clk
  core -rise_clock core_clk
} {core_fall ring_fall core ring}]

# SPLIT
set cut [expr {([llength $order] + 1) / 2}]
if {[string match "*first_stage*" [[lindex $order [expr {$cut - 1}] 1] getName]]} {
  incr cut -1
}
set chains [list \
  4 [lrange $order 0 [expr {$cut - 1}]] \
  5 [lrange $order $cut end]]

# STITCH
set block [ord::get_db_block]
set db [ord::get_db]
set and_gate [$db findMaster sg13g2_and2_1]
set scan_enable [[pad_pin $block scan_en p2c] getNet]
set lockups 0
foreach {chain members} $chains {
  set scan_in [[pad_pin $block "scan_in\[$chain\]" p2c] getNet]
  lassign [stitch_chain $scan_in $members $lockups] previous lockups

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
utl::info FLW 966 "Scan chains at the top: [llength $order] flops, $lockups lockup latches"
