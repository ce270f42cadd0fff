# SETTINGS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set views $::env(FLAT_VIEWS)
set sdc $::env(FLAT_SDC)
source [file join [file dirname [info script]] flat_corner.tcl]

# Problems that keep a figure from being trusted. Each report prints them
# and fails on any. A long list is cut to its first ten.
set problems {}

proc add_problems {topic items} {
  global problems
  foreach item [lrange $items 0 9] {
    lappend problems "$topic: $item"
  }
  if {[llength $items] > 10} {
    lappend problems "$topic: [expr {[llength $items] - 10}] more"
  }
}

# VIEWS
proc file_time {file} {
  if {![file exists $file]} {
    error "no view at '$file'"
  }
  return [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]
}

# A level is read from the netlist and SPEF that it comes with, or else from
# the views written from its DEF for this mode and corner.
set sources {}
foreach level {garfish_chan garfish_top} {
  set prefix FLAT_[string toupper [string map {garfish_ {}} $level]]
  set def $::env(${prefix}_DEF)
  set netlist $::env(${prefix}_NETLIST)
  set spef [string map [list % $rc_corner] $::env(${prefix}_SPEF)]
  if {$netlist eq ""} {
    set netlist $views/$level.v
    set netlist_text "netlist written from $def of [file_time $def]"
  } else {
    set netlist_text "netlist $netlist of [file_time $netlist]"
  }
  if {$spef eq ""} {
    set spef $views/${level}_${mode}_$corner.spef
    set spef_text [format "wires estimated from the placement in %s of %s, nominal RC times %.2f" $def [file_time $def] $rc_scale]
  } else {
    set spef_text "SPEF $spef of [file_time $spef], extracted at $rc_corner RC"
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "$level: no view at '$file'"
    }
  }
  dict set level_netlist $level $netlist
  dict set level_spef $level $spef
  lappend sources "$level: $netlist_text, $spef_text"
}

# LIBRARIES
foreach lib $corner_libs {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}

# FLAT DESIGN
# The partition's netlist stands in for its abstract, so that each copy is
# timed through its own gates. The hierarchy is kept, because a partition's
# SPEF is read under its instance's path.
sta::redirect_string_begin
read_verilog [dict get $level_netlist garfish_chan]
read_verilog [dict get $level_netlist garfish_top]
link_design -hier garfish_top
set link_log [sta::redirect_string_end]
set messages {}
foreach line [split $link_log "\n"] {
  # Bond pads, pad fillers and corners have no timing view.
  if {[regexp {ORD-2011\] LEF master (bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+) has} $line]} continue
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    lappend messages [string trim $line]
  }
}
add_problems netlists $messages

# Linking with the hierarchy gives each copy a module of its own name.
set partitions [get_cells -filter "ref_name =~ garfish_chan*" *]
if {[llength $partitions] != 4} {
  lappend problems "partitions: [llength $partitions] instances of garfish_chan, 4 expected"
}

# A constraint that matches nothing, or any other message, is a problem.
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
set messages {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    lappend messages [string trim $line]
  }
}
add_problems constraints $messages
set_propagated_clock [all_clocks]

# PARASITICS
sta::redirect_string_begin
read_spef [dict get $level_spef garfish_top]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] [dict get $level_spef garfish_chan]
}
set spef_log [sta::redirect_string_end]
set messages {}
foreach line [split $spef_log "\n"] {
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    lappend messages [string trim $line]
  }
}
add_problems parasitics $messages

# Every driver with loads must carry parasitics in full, other than ports,
# the pads' bond connections and nets held constant in this mode, tie cells
# among them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]
set missing {}
set kind none
foreach line [split $annotation_log "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
    set kind [expr {$partial eq "" ? "no" : "partial"}]
    continue
  }
  if {$name eq "" || [get_ports -quiet $name] ne ""} continue
  if {[regexp {/pad$} $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing "$name (not found)"
    continue
  }
  if {[sta::pin_sim_logic_value $pin] ne "X"} continue
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads > 0} {
    lappend missing "$name ($kind parasitics)"
  }
}
add_problems "drivers without parasitics" $missing
