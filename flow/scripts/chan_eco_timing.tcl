source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set setup_margin $::env(TIMING_ECO_SETUP_MARGIN)
set hold_margin $::env(TIMING_ECO_HOLD_MARGIN)

# LIBRARIES AND LAYOUT
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MODES AND SCENES
# The scenes stand before any wires or constraints are read, so that each
# gets its own extraction and the port delays, which count from the
# registers' mean clock arrival, are taken on extracted wires.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}
set scene_rc {slow max shift_slow max fast min shift_fast min}

# EXTRACTION
# As the flow's final stage extracts, at nominal RC, then scaled to the RC
# corner of each scene as the timing views and sign-off read it.
proc read_extraction {stem} {
  set nominal [file join $::env(OBJECTS_DIR) ${stem}_nom.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach rc {max min} {
    set scaled [file join $::env(OBJECTS_DIR) ${stem}_$rc.spef]
    exec python3 $::env(SPEF_SCALE_SCRIPT) $nominal $scaled $::env(EXTRACT_SCALE_$rc)
  }
  dict for {scene rc} $::scene_rc {
    read_spef -corner $scene [file join $::env(OBJECTS_DIR) ${stem}_$rc.spef]
  }
}

read_extraction timing_eco_before

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set_mode func

# SLACK
proc worst_slack {scenes side} {
  set paths [find_timing_paths -path_delay $side -scenes $scenes -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_path {pin scene} {
  return [lindex [find_timing_paths -path_delay max -scenes $scene -to $pin] 0]
}

# Setup misses by endpoint, worst first
proc setup_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -scenes $::setup_scenes -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $misses $name]} {
      dict set misses $name [get_property $path slack]
    }
  }
  return $misses
}

proc shortfall {} {
  set sum 0.0
  foreach slack [dict values [setup_misses]] {
    set sum [expr {$sum + $::setup_margin - $slack}]
  }
  return $sum
}

# Worst hold through a pin, every scene
proc hold_through {pin} {
  set paths [find_timing_paths -path_delay min -scenes [sta::scenes] -through $pin \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_table {} {
  set table {}
  foreach scene {slow fast shift_slow shift_fast} {
    dict set table $scene [list [worst_slack $scene max] [worst_slack $scene min]]
  }
  return $table
}

# Movable cells driving a path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells $name $pin
  }
  return $cells
}

# LAYOUT STATE
set fill_masters $::env(FILL_CELLS)

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_masters} continue
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc changed_cells {before} {
  set changed {}
  dict for {name state} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name $state
    }
  }
  return $changed
}

set cells_before [cell_state]
set slack_before [slack_table]
set misses_before [setup_misses]
puts "Timing ECO: [dict size $misses_before] setup endpoints under $setup_margin ns"

# FREE SITES
# The fill cells mark the free sites of each row. A cell that grows in place
# takes free sites beside it, so that no other cell moves. Each round takes
# the sites of the cells that stand there now off the fill's.
set fill_sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  dict lappend fill_sites [$box yMin] [list [$box xMin] [$box xMax]]
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && [lindex $merged end 1] >= $low} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc cut_span {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span span_low span_high
    if {$span_high <= $low || $span_low >= $high} {
      lappend result $span
      continue
    }
    if {$span_low < $low} {
      lappend result [list $span_low $low]
    }
    if {$span_high > $high} {
      lappend result [list $high $span_high]
    }
  }
  return $result
}

proc update_free_sites {} {
  set ::free_sites {}
  dict for {row spans} $::fill_sites {
    dict set ::free_sites $row [merge_spans $spans]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_masters} continue
    set box [$inst getBBox]
    if {![dict exists $::free_sites [$box yMin]]} continue
    dict set ::free_sites [$box yMin] [cut_span [dict get $::free_sites [$box yMin]] [$box xMin] [$box xMax]]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Returns the x at which a cell of the new width covers its old place and
# free sites only, nearest its old centre, or "" if there is none.
proc place_in_row {inst width} {
  set box [$inst getBBox]
  set x [$box xMin]
  set old_width [expr {[$box xMax] - $x}]
  if {$width <= $old_width} {
    return $x
  }
  set left $x
  set right [$box xMax]
  if {[dict exists $::free_sites [$box yMin]]} {
    foreach span [dict get $::free_sites [$box yMin]] {
      lassign $span low high
      if {$high == $x} {
        set left $low
      }
      if {$low == [$box xMax]} {
        set right $high
      }
    }
  }
  set extra [expr {$width - $old_width}]
  set best ""
  for {set shift 0} {$shift <= $extra} {incr shift $::site_width} {
    if {$x - $shift < $left || $x - $shift + $width > $right} continue
    set cost [expr {abs(2 * $shift - $extra)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [expr {$x - $shift}]]
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

# Footprint moved within the free sites
proc take_sites {row old_span new_span} {
  set spans [expr {[dict exists $::free_sites $row] ? [dict get $::free_sites $row] : {}}]
  set spans [merge_spans [concat $spans [list $old_span]]]
  dict set ::free_sites $row [cut_span $spans {*}$new_span]
}

proc resize_in_place {name master x} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set row [$box yMin]
  set old_span [list [$box xMin] [$box xMax]]
  replace_cell $name $master
  $inst setLocation $x $row
  set box [$inst getBBox]
  take_sites $row $old_span [list [$box xMin] [$box xMax]]
}

# CLOCK NETWORK
# Sizing and buffering leave the clock nets, their drivers and their sinks
# alone, since the tree was balanced on its routed wires.
proc hold_clock_network {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

# HOLD DELAY TRIM
# Hold repair in the tree and global route stages put delay cells on port
# and register paths that the extracted wires at the slow corner now find
# too long. On each setup path under the margin, a delay cell is replaced by
# a faster cell of the ladder where every hold path through it keeps the
# hold margin. Of the replacements that bring the path to its margin, the
# one that leaves most hold slack is taken; otherwise the one that gains
# most setup, and the path is looked at again.
set ladder $::env(TIMING_ECO_DELAY_CELLS)

proc trim_delay_cells {} {
  global ladder setup_margin hold_margin
  set block [ord::get_db_block]
  foreach scene $::setup_scenes {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    foreach endpoint [dict keys $endpoints] {
      set end_pin [get_pins $endpoint]
      for {set step 0} {$step < [llength $ladder]} {incr step} {
        set path [worst_path $end_pin $scene]
        set slack [get_property $path slack]
        if {$slack >= $setup_margin} break

        set options {}
        dict for {name pin} [path_cells $path] {
          set inst [$block findInst $name]
          set master [[$inst getMaster] getName]
          set rung [lsearch -exact $ladder $master]
          if {$rung < 0} continue
          foreach faster [lrange $ladder [expr {$rung + 1}] end] {
            set x [place_in_row $inst [[[ord::get_db] findMaster $faster] getWidth]]
            if {$x eq ""} continue
            replace_cell $name $faster
            set setup [get_property [worst_path $end_pin $scene] slack]
            set hold [hold_through $pin]
            replace_cell $name $master
            if {$hold >= $hold_margin && $setup > $slack} {
              lappend options [list $name $master $faster $setup $hold $x]
            }
          }
        }
        if {[llength $options] == 0} break

        set meeting [lmap option $options {
          expr {[lindex $option 3] >= $setup_margin ? $option : [continue]}
        }]
        if {[llength $meeting]} {
          set choice [lindex [lsort -real -decreasing -index 4 [lsort -index 0 $meeting]] 0]
        } else {
          set choice [lindex [lsort -real -decreasing -index 3 [lsort -index 0 $options]] 0]
        }
        lassign $choice name master faster setup hold x
        resize_in_place $name $faster $x
        puts [format "Timing ECO: trim %s %s -> %s on %s (%s), setup %.4f -> %.4f ns, hold through it %.4f ns" \
          $name $master $faster $endpoint $scene $slack $setup $hold]
      }
    }
  }
}

# SIZING IN PLACE
# On the worst path that still misses, each cell is tried at the other
# drive strengths of its kind that fit in its row without moving another
# cell. The change that most reduces the setup shortfall of all endpoints
# under the margin is kept, as long as hold through the cell keeps its
# margin. A path on which no change helps is left to the repair.
set sizes {}
set dont_use [env_var_or_empty DONT_USE_CELLS]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)_(\d+)$} $name -> kind drive]} continue
    if {[get_lib_cells -quiet */$name] eq ""} continue
    if {[llength [lmap pattern $dont_use {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    dict lappend sizes $kind [list $name [$master getWidth]]
  }
}

proc size_in_place {} {
  global sizes ladder hold_margin setup_scenes
  set block [ord::get_db_block]
  set given_up {}
  set current [shortfall]
  for {set step 0} {$step < 200 && $current > 0} {incr step} {
    set endpoint ""
    dict for {name slack} [setup_misses] {
      if {![dict exists $given_up $name]} {
        set endpoint $name
        break
      }
    }
    if {$endpoint eq ""} break

    set path [lindex [find_timing_paths -path_delay max -scenes $setup_scenes -to [get_pins $endpoint] \
      -sort_by_slack] 0]
    set best ""
    dict for {name pin} [path_cells $path] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {$master in $ladder || ![regexp {^(.*)_(\d+)$} $master -> kind drive]} continue
      if {![dict exists $sizes $kind]} continue
      set hold_now [hold_through $pin]
      set x_now [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      foreach option [dict get $sizes $kind] {
        lassign $option other width
        if {$other eq $master} continue
        set x [place_in_row $inst $width]
        if {$x eq ""} continue
        replace_cell $name $other
        $inst setLocation $x $y
        set after [shortfall]
        set hold [hold_through $pin]
        replace_cell $name $master
        $inst setLocation $x_now $y
        if {$hold < min($hold_margin, $hold_now) || $after > $current - 0.0005} continue
        if {$best eq "" || $after < [lindex $best 0]} {
          set best [list $after $name $master $other $x]
        }
      }
    }
    if {$best eq ""} {
      dict set given_up $endpoint 1
      continue
    }
    lassign $best after name master other x
    resize_in_place $name $other $x
    puts [format "Timing ECO: size %s %s -> %s on %s, shortfall %.4f -> %.4f ns" \
      $name $master $other $endpoint $current $after]
    set current $after
  }
}

# CLOCK SLEW
# A clock buffer whose load stands across a detour can leave that pin over
# the kit's slew limit, as a lockup latch's leaf buffer did with 490 um of
# wire once the banks moved. Where TIMING_ECO_CLOCK_SLEW is set (ns, at the
# first setup scene), the driver of each clock net with a pin over it takes
# the least stronger drive of its kind that brings the pins under it, in its
# row where it fits, else where the legalisation of the changed cells puts
# it.
proc net_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc clock_slew_misses {} {
  if {![env_var_exists_and_non_empty TIMING_ECO_CLOCK_SLEW]} {
    return {}
  }
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} continue
    set worst [net_clock_slew $net]
    if {$worst > $::env(TIMING_ECO_CLOCK_SLEW)} {
      dict set misses [$net getName] $worst
    }
  }
  return $misses
}

proc repair_clock_slew {} {
  global sizes
  set block [ord::get_db_block]
  dict for {name slew} [clock_slew_misses] {
    set net [$block findNet $name]
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> kind drive] || ![dict exists $sizes $kind]} {
      puts [format "Timing ECO: clock slew %.4f ns on %s, driver %s has no other size" $slew $name $master]
      continue
    }
    set options {}
    foreach option [dict get $sizes $kind] {
      regexp {_(\d+)$} [lindex $option 0] -> other_drive
      if {$other_drive > $drive} {
        lappend options [list {*}$option $other_drive]
      }
    }
    set best ""
    foreach option [lsort -integer -index 2 $options] {
      lassign $option other width
      set x [place_in_row $inst $width]
      replace_cell [$inst getName] $other
      set after [net_clock_slew $net]
      replace_cell [$inst getName] $master
      set best [list $other $x $after]
      if {$after <= $::env(TIMING_ECO_CLOCK_SLEW)} break
    }
    if {$best eq ""} {
      puts [format "Timing ECO: clock slew %.4f ns on %s, driver %s has no stronger size" $slew $name $master]
      continue
    }
    lassign $best other x after
    if {$x ne ""} {
      resize_in_place [$inst getName] $other $x
    } else {
      replace_cell [$inst getName] $other
    }
    puts [format "Timing ECO: clock slew %s %s -> %s on %s, %.4f -> %.4f ns%s" \
      [$inst getName] $master $other $name $slew $after [expr {$x eq "" ? ", to be legalised" : ""}]]
  }
}

# REPAIR
# What still misses goes to the repair, with every placed cell locked where
# it stands. Left free on run 64's partition, the repair legalized the cells
# that it resized itself, one of them 93 um away, and the new wires cost more
# than the sizes gained. Locked cells leave it buffering on free sites.
proc repair_rest {} {
  global setup_margin hold_margin
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set worst_setup [worst_slack $::setup_scenes max]
  if {$worst_setup < $setup_margin} {
    puts "Timing ECO: worst setup $worst_setup ns after trim and sizing, repaired to $setup_margin ns"
    repair_timing -setup -setup_margin $setup_margin
  }
  set worst_hold [worst_slack $::hold_scenes min]
  if {$worst_hold < $hold_margin} {
    puts "Timing ECO: worst hold $worst_hold ns, repaired to $hold_margin ns"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

# LEGALISATION
proc legalise_changed {before} {
  set changed [changed_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# ROUTING
# Every net whose pins changed, or whose cells were resized or moved, loses
# its wires and is routed again, with any net that the repair left without
# wires. The rest of the routing stays. Antennas are then checked as after
# the flow's routed repair: a first round keeps every net 15% below the
# limit, then up to three rounds until the check passes.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Flow's router arguments, own report
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_timing_eco_drc.rpt] $route_args]

proc route_changes {cells_before nets_before} {
  global route_args
  set block [ord::get_db_block]
  set reroute {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  set changed [changed_cells $cells_before]
  dict for {name state} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  foreach name [unrouted_nets] {
    dict set reroute $name 1
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Timing ECO: [dict size $changed] cells changed, [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args

  repair_antennas -ratio_margin 15
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  return [dict size $reroute]
}

# ROUNDS
# Each round edits on the extraction of the last one, routes its changes and
# extracts again, until nothing misses or the rounds are spent.
set fill_removed 0
set rerouted 0
set route_violations 0
set antenna_violations 0
for {set round 1} {$round <= $::env(TIMING_ECO_ROUNDS)} {incr round} {
  set misses [setup_misses]
  set worst_hold [worst_slack $hold_scenes min]
  puts [format "Timing ECO: round %d, %d setup endpoints under %s ns, worst hold %.4f ns" \
    $round [dict size $misses] $setup_margin $worst_hold]
  set slew_misses [clock_slew_misses]
  if {[dict size $misses] == 0 && $worst_hold >= $hold_margin && [dict size $slew_misses] == 0} break

  if {!$fill_removed} {
    remove_fillers
    set fill_removed 1
  }
  set round_cells [cell_state]
  set round_nets [net_state]
  update_free_sites
  global_route -start_incremental

  repair_clock_slew
  set held [hold_clock_network]
  trim_delay_cells
  size_in_place
  repair_rest
  foreach object $held {
    $object setDoNotTouch 0
  }

  legalise_changed $round_cells
  incr rerouted [route_changes $round_cells $round_nets]

  # The router's last report, the antenna check and the wires of every net
  # must be clean before the round's layout is timed.
  set report [open $::env(REPORTS_DIR)/6_timing_eco_drc.rpt]
  set text [read $report]
  close $report
  set route_violations [regexp -all -line {^violation type} $text]
  if {$route_violations == 0 && [string trim $text] ne ""} {
    utl::error FLW 990 "Timing ECO: no violation count read from 6_timing_eco_drc.rpt"
  }
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_timing_eco_antennas.log]
  set unrouted [llength [unrouted_nets]]
  puts "Timing ECO: round $round, router violations $route_violations, antenna violations\
    $antenna_violations, nets without wires $unrouted"
  if {$route_violations || $antenna_violations || $unrouted} {
    utl::error FLW 991 "Timing ECO: round $round left $route_violations router violations,\
      $antenna_violations antenna violations and $unrouted nets without wires"
  }
  read_extraction timing_eco_round$round
}

# FILL
if {$fill_removed} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# RESULT
set slack_after [slack_table]
set changed [changed_cells $cells_before]
set lines [list [format "%-12s %12s %12s %12s %12s" "mode corner" setup_before setup_after hold_before hold_after]]
foreach {scene label} {slow "func slow" fast "func fast" shift_slow "shift slow" shift_fast "shift fast"} {
  lassign [dict get $slack_before $scene] setup_before hold_before
  lassign [dict get $slack_after $scene] setup_after hold_after
  lappend lines [format "%-12s %12.4f %12.4f %12.4f %12.4f" $label $setup_before $setup_after $hold_before $hold_after]
}
lappend lines "router_violations $route_violations" "antenna_violations $antenna_violations"
lappend lines "cells_changed [dict size $changed]" "nets_routed $rerouted"
dict for {name slack} $misses_before {
  set path [lindex [find_timing_paths -path_delay max -scenes $setup_scenes -to [get_pins $name] -sort_by_slack] 0]
  lappend lines [format "endpoint %s %.4f %.4f" $name $slack [get_property $path slack]]
}
dict for {name slack} [setup_misses] {
  if {![dict exists $misses_before $name]} {
    lappend lines [format "endpoint %s new %.4f" $name $slack]
  }
}
dict for {name state} $changed {
  set old new
  set note ""
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] old x_before y_before
    lassign $state - x y
    set distance [expr {(abs($x - $x_before) + abs($y - $y_before)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 0} {
      set note [format " moved %.2f um" $distance]
    }
  }
  lappend lines "cell $name $old [lindex $state 0]$note"
}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend lines "cell $name [lindex $state 0] removed"
  }
}
set report [open $::env(REPORTS_DIR)/6_timing_eco.rpt w]
foreach line $lines {
  puts $report $line
  puts "Timing ECO: $line"
}
close $report
puts "Timing ECO: [expr {[clock seconds] - $start_time}] s"

# The database is written only if the stage lost no setup at the slow
# scenes and kept hold at the fast ones.
set setup_before [tcl::mathfunc::min {*}[lmap scene $setup_scenes {lindex [dict get $slack_before $scene] 0}]]
set setup_after [tcl::mathfunc::min {*}[lmap scene $setup_scenes {lindex [dict get $slack_after $scene] 0}]]
set hold_before [tcl::mathfunc::min {*}[lmap scene $hold_scenes {lindex [dict get $slack_before $scene] 1}]]
set hold_after [tcl::mathfunc::min {*}[lmap scene $hold_scenes {lindex [dict get $slack_after $scene] 1}]]
if {$setup_after < $setup_before || $hold_after < min($hold_before, $hold_margin)} {
  utl::error FLW 992 [format "Timing ECO: setup %.4f -> %.4f ns, hold %.4f -> %.4f ns; the result is not written" \
    $setup_before $setup_after $hold_before $hold_after]
}
orfs_write_db $::env(TIMING_ECO_RESULT)
