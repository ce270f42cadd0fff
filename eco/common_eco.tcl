# PATCH NETLIST
# Reads the synthesized patch: its ports, in order, and its cells with their
# pin connections. Names lose the escape and trailing space of Verilog.
proc read_patch {file} {
  set text [read [set channel [open $file]]]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set ports {}
  set cells {}
  foreach {line direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
    foreach name [split [string map {" " ""} $names] ,] {
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]" $direction
        }
      } else {
        lappend ports $name $direction
      }
    }
  }
  set pattern {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);}
  foreach {whole master name body} [regexp -all -inline $pattern $text] {
    set pins {}
    foreach {item pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)} $body] {
      lappend pins $pin [string trim [string trimleft $net \\]]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  if {[llength $ports] == 0 || [llength $cells] == 0} {
    utl::error FLW 970 "ECO: no ports or cells read from $file"
  }
  return [list $ports $cells]
}

# DATABASE HELPERS
# Registers are found under their RTL names, without the escapes and the
# mapping suffix that their instance names carry.
proc register_name {name} {
  regsub {\$_.*$} [string map {\\ ""} $name] "" name
  return $name
}

proc eco_inst {name} {
  global eco_registers
  if {![info exists eco_registers]} {
    set eco_registers {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set eco_registers [register_name [$inst getName]] $inst
    }
  }
  if {![dict exists $eco_registers $name]} {
    utl::error FLW 971 "ECO: no instance $name"
  }
  return [dict get $eco_registers $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 972 "ECO: no pin $pin on $name"
  }
  return $iterm
}

proc pin_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 973 "ECO: $name/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet [db_name $name]] ne "NULL"} {
    utl::error FLW 982 "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block [db_name $name]]
  touch_net $net
  return $net
}

proc touch_net {net} {
  global eco_touched
  dict set eco_touched [$net getName] 1
}

# Loads that reach only scan data pins through buffers stay on the scan
# path when a driver's functional loads move to a new net.
proc scan_only_load {iterm} {
  set cell [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inputs [lsearch -all -inline [lmap term [$cell getITerms] {$term isInputSignal}] 1]
  if {[llength $inputs] != 1 || ![string match "sg13g2_buf*" [[$cell getMaster] getName]]} {
    return 0
  }
  foreach term [$cell getITerms] {
    if {[$term isOutputSignal]} {
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only_load $load]} {
          return 0
        }
      }
    }
  }
  return 1
}

# The chain of one-input cells in front of a pin, walked back to the first
# cell of another kind. The net nearest the pin with the polarity of the
# chain's source is returned.
proc delayed_net {iterm} {
  set chain {}
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    lappend chain [list $net $inversions]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} break
    set inputs [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} break
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach entry $chain {
    lassign $entry candidate parity
    if {($inversions - $parity) % 2 == 0} {
      puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken from [$candidate getName], [llength $chain] nets from its source"
      return $candidate
    }
  }
  utl::error FLW 987 "ECO: no net of the source's polarity in front of [[$iterm getMTerm] getName]"
}

# PORT BINDING
# Each port of the patch is bound to a net of the released database:
#   tap INST PIN      the net on that pin
#   port NAME         the net of that port, behind its buffer
#   delayed INST PIN  the signal on that pin, taken as late as the buffers,
#                     delay cells and inverters in front of the pin allow
#                     with its own polarity, so that its hold delay serves
#                     the new loads too
#   loads INST PIN    output: takes the functional loads of the net that the
#                     pin drives; its scan loads stay
#   before INST PIN   input: the net on that load pin; output: drives the pin
#   clock REFERENCE   the nearest leaf of the reference flop's tree with a
#                     free load, chosen for each flop
#   near REFERENCE PIN  the net on that pin of the nearest flop of the
#                     reference flop's tree whose net has a free load
proc bind_ports {ports binding} {
  set block [ord::get_db_block]
  set nets {}
  foreach {port direction} $ports {
    if {![dict exists $binding $port]} {
      utl::error FLW 974 "ECO: port $port has no binding"
    }
    lassign [dict get $binding $port] kind name pin
    switch $kind {
      tap {
        dict set nets $port [pin_net $name $pin]
      }
      delayed {
        dict set nets $port [delayed_net [eco_iterm $name $pin]]
      }
      port {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        set loads [lsearch -all -inline [lmap term [$net getITerms] {$term isInputSignal}] 1]
        if {[llength $loads] == 1} {
          set buffer [[lindex [$net getITerms] 0] getInst]
          if {[string match "sg13g2_buf*" [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm X] getNet]
          }
        }
        dict set nets $port $net
      }
      loads {
        set driven [pin_net $name $pin]
        set net [new_net "eco_[string map {[ _ ] {}} $port]"]
        foreach load [$driven getITerms] {
          if {[$load isInputSignal] && ![scan_only_load $load]} {
            $load disconnect
            $load connect $net
          }
        }
        touch_net $driven
        touch_net $net
        dict set nets $port $net
      }
      before {
        set iterm [eco_iterm $name $pin]
        if {$direction eq "input"} {
          dict set nets $port [$iterm getNet]
          touch_net [$iterm getNet]
        } else {
          set net [new_net "eco_[string map {[ _ ] {}} $port]"]
          $iterm disconnect
          $iterm connect $net
          touch_net $net
          dict set nets $port $net
        }
      }
      clock {
        dict set nets $port [list clock $name]
      }
      near {
        dict set nets $port [list near $name $pin]
      }
      default {
        utl::error FLW 975 "ECO: unknown binding $kind for $port"
      }
    }
  }
  return $nets
}

# CELLS
# The patch's cells enter with the prefix of the module that they belong
# to, flops under their register names. A net of the patch becomes a new net
# unless it is a bound port. Flops become scan flops of the same kind as the
# released ones, and take their clock from the nearest free tree leaf.
proc add_patch_cells {cells nets prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set created {}
  set flops {}
  foreach cell $cells {
    lassign $cell master name pins
    set scan [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
    set flop [expr {$scan ne $master}]
    set inst_name [db_name [expr {$flop ? "$prefix$name" : "${prefix}eco$name"}]]
    set inst [odb::dbInst_create $block [$db findMaster $scan] $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "ECO: $inst_name not created"
    }
    lappend created $inst
    if {$flop} {
      lappend flops $inst
    }
    foreach {pin net_name} $pins {
      if {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
        if {[lindex $net 0] eq "clock"} {
          dict set ::eco_clock $inst [lindex $net 1]
          continue
        }
        if {[lindex $net 0] eq "near"} {
          lappend ::eco_near [list $inst $pin {*}[lrange $net 1 end]]
          continue
        }
      } else {
        set net [new_net "$prefix[expr {[string match _* $net_name] ? "eco$net_name" : $net_name}]"]
        dict set nets $net_name $net
      }
      [$inst findITerm $pin] connect $net
      touch_net $net
    }
  }
  return [list $created $flops]
}

# PLACEMENT
# A new cell starts at the middle of the released cells that it connects
# to, or of the new cells, and the legalizer then moves only the new cells
# to the nearest free sites.
proc seed_locations {created} {
  set placed {}
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $created {
      if {[dict exists $placed $inst]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {[lsearch -exact $created $cell] >= 0 && ![dict exists $placed $cell]} continue
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} continue
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  foreach inst $created {
    if {![dict exists $placed $inst]} {
      utl::error FLW 977 "ECO: no place found for [$inst getName]"
    }
  }
}

proc legalize_new {created} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# CLOCK
# The leaves of a tree are the nets that its leaf buffers drive, named after
# the tree's root net. A leaf has a free load while it drives fewer sinks
# than the tree's clusters hold.
proc tree_leaves {reference} {
  set net [pin_net $reference CLK]
  if {![regexp {^clknet_leaf_(?:eco)?\d+_(.*)$} [$net getName] -> root]} {
    utl::error FLW 978 "ECO: [$net getName] on $reference is not a tree leaf"
  }
  set leaves {}
  foreach candidate [[ord::get_db_block] getNets] {
    if {[regexp "^clknet_leaf_(?:eco)?\\d+_[string map {[ \\[ ] \\]} $root]\$" [$candidate getName]]} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

proc leaf_sinks {net} {
  return [llength [lsearch -all -inline [lmap term [$net getITerms] {$term isInputSignal}] 1]]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A leaf that clocks registers alone; leaves of the banks and clock gates
# are timed to other latencies.
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Each flop goes on the nearest register leaf with a free load, if its
# buffer is no more than eco_leaf_reach further than the nearest leaf's.
# Otherwise a new leaf buffer of the nearest leaf's kind joins that leaf's
# parent net, if the parent has a free load, so that the flop sees the same
# depth of tree as its neighbours.
proc clock_new_flops {flops cluster} {
  set block [ord::get_db_block]
  set added {}
  foreach flop $flops {
    set reference [dict get $::eco_clock $flop]
    lassign [$flop getLocation] x y
    set free {}
    set full {}
    foreach leaf [tree_leaves $reference] {
      if {![register_leaf $leaf]} continue
      set driver [leaf_driver $leaf]
      if {$driver eq ""} continue
      set entry [list [distance $driver $x $y] $leaf]
      if {[leaf_sinks $leaf] < $cluster} {
        lappend free $entry
      } else {
        lappend full $entry
      }
    }
    set free [lsort -integer -index 0 $free]
    set full [lsort -integer -index 0 $full]
    set nearest_free [expr {[llength $free] ? [lindex $free 0 0] : "inf"}]
    set nearest_full [expr {[llength $full] ? [lindex $full 0 0] : "inf"}]
    if {[llength $free] && $nearest_free <= $nearest_full + $::eco_leaf_reach} {
      set leaf [lindex $free 0 1]
    } else {
      set leaf ""
      foreach entry $full {
        set sibling [leaf_driver [lindex $entry 1]]
        set parent [[lindex [lmap term [$sibling getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        if {[leaf_sinks $parent] >= $cluster} continue
        set number [llength $added]
        regexp {^clknet_leaf_(?:eco)?\d+_(.*)$} [[lindex $entry 1] getName] -> root
        set buffer [odb::dbInst_create $block [$sibling getMaster] "eco_clkbuf_${number}_$root"]
        set leaf [odb::dbNet_create $block "clknet_leaf_eco${number}_$root"]
        $leaf setSigType CLOCK
        foreach term [$buffer getITerms] {
          if {[$term isInputSignal]} {
            $term connect $parent
          } elseif {[$term isOutputSignal]} {
            $term connect $leaf
          }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch_net $parent
        touch_net $leaf
        lappend added $buffer
        puts "ECO clock: new leaf buffer [$buffer getName] on [$parent getName], beside [$sibling getName]"
        break
      }
      if {$leaf eq ""} {
        utl::error FLW 979 "ECO: no leaf with a free load for [$flop getName]"
      }
    }
    [$flop findITerm CLK] connect $leaf
    touch_net $leaf
    puts "ECO clock: [$flop getName] on [$leaf getName], [leaf_sinks $leaf] sinks, [format %.1f [expr {[distance [leaf_driver $leaf] $x $y] / 1000.0}]] um from its buffer"
  }
  return $added
}

# Pins such as resets and the scan enable take the net of the nearest
# released flop of the same tree whose net still has a free load.
proc tree_of {name} {
  regexp {^clknet_leaf_(?:eco)?\d+_(.*)$} [[pin_net $name CLK] getName] -> tree
  return $tree
}

proc nearest_free_net {inst pin reference created limit} {
  set tree [tree_of $reference]
  set pattern "^clknet_leaf_(?:eco)?\\d+_[string map {[ \\[ ] \\]} $tree]\$"
  lassign [$inst getLocation] x y
  set best ""
  foreach other [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $created $other] >= 0} continue
    if {[$other findITerm SCD] eq "NULL"} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp $pattern [$clock getName]]} continue
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [leaf_sinks $net] >= $limit} continue
    set cost [distance $other $x $y]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "ECO: no $pin net with a free load near [$inst getName]"
  }
  return [lindex $best 1]
}

proc connect_near {created limit} {
  foreach entry $::eco_near {
    lassign $entry inst pin reference reference_pin
    set net [nearest_free_net $inst $reference_pin $reference $created $limit]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
}

# SCAN
# A new flop enters the chain behind the nearest released scan flop of the
# same tree that is no synchroniser's first stage. A synchroniser's first
# stage enters together with its second, so that its output reaches only
# that flop.
proc next_scan_load {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [[$load getMTerm] getName]
    set master [[[$load getInst] getMaster] getName]
    if {$pin eq "SCD" || [string match "sg13g2_dl*" $master] || [string match "scan_out*" [[$load getInst] getName]]} {
      return $load
    }
  }
  return ""
}

proc stitch_new_flops {flops created} {
  set block [ord::get_db_block]
  set groups {}
  foreach flop $flops {
    set name [$flop getName]
    if {[string match "*first_stage*" $name]} continue
    set first ""
    regsub {\.q(\\\[\d+\\\])?\$} $name {.first_stage\1$} first_name
    if {$first_name ne $name} {
      set first [$block findInst $first_name]
      if {$first eq "NULL"} {
        utl::error FLW 980 "ECO: no first stage $first_name"
      }
    }
    lappend groups [expr {$first eq "" ? [list $flop] : [list $first $flop]}]
  }
  foreach group $groups {
    set head [lindex $group 0]
    set tail [lindex $group end]
    regexp {^clknet_leaf_(?:eco)?\d+_(.*)$} [[pin_net [dict get $::eco_clock $tail] CLK] getName] -> tree
    lassign [$head getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
      if {[lsearch -exact $created $inst] >= 0} continue
      if {[$inst findITerm SCD] eq "NULL"} continue
      if {[string match "*first_stage*" [$inst getName]]} continue
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || ![regexp "^clknet_leaf_\\d+_[string map {[ \\[ ] \\]} $tree]\$" [$clock getName]]} continue
      set out [[$inst findITerm Q] getNet]
      if {$out eq "NULL" || [next_scan_load $out] eq ""} continue
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      utl::error FLW 981 "ECO: no chain flop for [$head getName]"
    }
    set previous [lindex $best 1]
    set out [[$previous findITerm Q] getNet]
    set next [next_scan_load $out]
    $next disconnect
    [$head findITerm SCD] connect $out
    foreach flop $group {
      set enable [nearest_free_net $flop SCE [register_name [$previous getName]] $created 8]
      [$flop findITerm SCE] connect $enable
      touch_net $enable
    }
    if {[llength $group] == 2} {
      [$tail findITerm SCD] connect [[$head findITerm Q] getNet]
    }
    $next connect [[$tail findITerm Q] getNet]
    touch_net $out
    touch_net [[$tail findITerm Q] getNet]
    puts "ECO scan: [join [lmap flop $group {$flop getName}] { and }] behind [$previous getName], before [[$next getInst] getName]"
  }
}

# ECO RUN
# The released database with its fillers taken out, the patch spliced in by
# the binding, its cells placed, clocked and stitched, and the nets whose
# pins changed routed again.
proc run_eco {binding prefix} {
  global eco_touched eco_clock eco_near eco_leaf_reach
  set block [ord::get_db_block]
  set eco_touched {}
  set eco_clock {}
  set eco_near {}

  # A free leaf up to 50 um further away is taken before a new leaf buffer.
  set eco_leaf_reach 50000

  set released {}
  foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getLocation]
  }

  # The fill cells under a new cell give way to it. The others are put back
  # under their own names once the new cells are placed.
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
      lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  global_route -start_incremental

  lassign [read_patch $::env(ECO_PATCH)] ports cells

  # The released D nets are read before any D pin moves, since a bit's input
  # and output bind to the same pin.
  set inputs {}
  set outputs {}
  foreach {port direction} $ports {
    if {$direction eq "input"} {
      lappend inputs $port $direction
    } else {
      lappend outputs $port $direction
    }
  }
  set nets [bind_ports [concat $inputs $outputs] $binding]
  lassign [add_patch_cells $cells $nets $prefix] created flops
  puts "ECO: [llength $created] cells added, [llength $flops] of them flops"

  # PLACEMENT, CLOCK AND SCAN
  seed_locations $created
  connect_near $created 8
  set buffers [clock_new_flops $flops 8]
  set created [concat $created $buffers]
  legalize_new $created
  stitch_new_flops $flops $created

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict get $released $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 983 "ECO: $moved released cells moved"
  }

  # ROUTING
  # Only the nets whose pins changed lose their wires and are routed again.
  global_connect
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $eco_touched] nets to route"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }

  # TIMING AND REPAIR
  # The layout is timed on its extracted wires in both modes at both
  # corners. Only where a path misses does the router's own repair run, and
  # the stage then fails if the repair moved a released cell.
  set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
  set ::clock_tree_built 1
  source [file join $flow_scripts common_modes.tcl]
  source [file join $flow_scripts common_clock.tcl]
  read_routed_parasitics
  set misses {}
  foreach side {max min} {
    set file [file join $::env(REPORTS_DIR) eco_worst_$side.rpt]
    report_worst_slack -$side > $file
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
      utl::error FLW 985 "ECO: no worst slack in $file"
    }
    puts "ECO: worst $side slack $slack ns"
    if {$slack < 0} {
      lappend misses $side
    }
  }
  if {[llength $misses]} {
    # The repair may change only the ECO's own cells and nets: the released
    # ones are held for it, so that no released path loses slack.
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      if {![dict exists $eco_touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    source $::env(ROUTED_REPAIR_TCL)
    foreach object $held {
      $object setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict get $released $name] ne [$inst getLocation]} {
      utl::error FLW 986 "ECO: the repair moved $name"
    }
  }

  # A fill cell is put back where no cell now stands in its row: the new
  # cells, the repair's and any cell that the repair resized.
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set db [ord::get_db]
  set restored 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "ECO: [expr {[llength $fillers] - $restored}] of [llength $fillers] fill cells gave way to new cells"
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  global_connect

  set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
  puts $report "cells_added [llength $created]"
  puts $report "flops_added [llength $flops]"
  puts $report "nets_rerouted [dict size $eco_touched]"
  puts $report "cells_moved $moved"
  foreach name [lsort [dict keys $eco_touched]] {
    puts $report "net $name"
  }
  close $report

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
