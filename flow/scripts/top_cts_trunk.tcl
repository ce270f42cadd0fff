# CLOCK PADS
source [file join [file dirname [info script]] common_clock.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_output_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  error "clock trunk: no input pad on $port"
}
set core_net [pad_output_net core_clk]
set ring_net [pad_output_net ring_clk]

# BAND
# The band lies between the south partitions' top edge and the north
# partitions' bottom edge, and the partitions' core_clk pins meet at its
# middle.
set partitions {}
set band_low 0
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "garfish_chan"} continue
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set pin_x 0
foreach inst $partitions {
  set box [[$inst findITerm core_clk] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {$pin_x / [llength $partitions]}]
set root_y [expr {($band_low + $band_high) / 2}]

# The replica bank takes the middle of the band, so the root and the trunk
# stand just below its halo.
set clearance [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] eq "garfish_chan"} continue
  set box [$inst getBBox]
  if {$root_x > [$box xMin] && $root_x < [$box xMax] && $root_y > [$box yMin] - $clearance \
      && $root_y < [$box yMax] + $clearance} {
    set root_y [expr {[$box yMin] - $clearance}]
  }
}

# CORE CLOCK TRUNK
# The pad's wire climbs the west edge over the south-west partition to the
# band, where the trunk's first buffer stands, and the trunk runs east
# along the band to the root, with a buffer every 300 um at most.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set start_x [expr {[[$block getCoreArea] xMin] + 10 * $dbu}]
set spacing [expr {300 * $dbu}]
set stages [expr {int(ceil(double($root_x - $start_x) / $spacing))}]
set trunk_net $core_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set name [expr {$stage == $stages ? "core_clock_root" : "core_clock_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $net
  set x [expr {$start_x + ($root_x - $start_x) * $stage / $stages}]
  $buffer setLocation $x $root_y
  $buffer setPlacementStatus PLACED
  if {$stage == 0} {
    set first_input [$buffer findITerm A]
  }
  set trunk_net $net
}
set root_net $trunk_net

# PARTITION BRANCHES
# Each partition's pin gets a buffer of its own beside it, driven from the
# root, so that the four pins see matched branches.
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach [expr {10 * $dbu}]
foreach partition $partitions {
  set pin [$partition findITerm core_clk]
  set box [$pin getBBox]
  set name core_clock_branch_[$partition getName]
  set buffer [odb::dbInst_create $block $branch_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $root_net
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$pin_y < $root_y ? $pin_y + $reach : $pin_y - $reach}]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
}

# RING CLOCK MUX
# The partitions' core_clk pins are on their branches by now, so only the
# top's ring clock mux has an input on both clocks.
cut_test_clock_inputs [list $ring_net] $core_net

# TOP SINKS
# The top's own sinks hang on a tree of their own behind the root, which
# the step after the tree delays until they meet the partitions' flops.
set buffer [odb::dbInst_create $block $branch_master core_clock_top]
set top_net [odb::dbNet_create $block core_clock_top_net]
$top_net setSigType CLOCK
[$buffer findITerm A] connect $root_net
[$buffer findITerm X] connect $top_net
$buffer setLocation $root_x [expr {$root_y - $reach}]
$buffer setPlacementStatus PLACED
foreach load [$core_net getITerms] {
  if {[$load isOutputSignal] || $load eq $first_input} continue
  $load disconnect
  $load connect $top_net
}
puts [format "Core clock trunk: %d buffers, root at %.1f %.1f um" [expr {$stages + 1}] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# TREES
# Trees are built for the top's core sinks, from the ring pad to the five
# ring nodes, and behind the top's ring clock mux.
set ring_mux_nets {}
foreach load [$ring_net getITerms] {
  set output [[$load getInst] findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend ring_mux_nets [[$output getNet] getName]
  }
}

# Each clock gate on the top's tree gets a tree of its own behind it.
set gated_nets {}
foreach load [$top_net getITerms] {
  set output [[$load getInst] findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gated_nets [[$output getNet] getName]
  }
}
set tree_nets [concat [$top_net getName] [$ring_net getName] $ring_mux_nets $gated_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "Clock tree nets: $tree_nets"
