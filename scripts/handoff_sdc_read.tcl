# SETTINGS
set folder $::env(HANDOFF_READ_FOLDER)
set sdc $::env(HANDOFF_READ_SDC)
set level $::env(HANDOFF_READ_LEVEL)
set corner $::env(HANDOFF_READ_CORNER)
set rc $::env(HANDOFF_READ_RC)

# Messages that keep the constraints from being read as written. The session
# prints them all and fails on any.
set problems {}

proc add_problems {topic log} {
  global problems
  foreach line [split $log "\n"] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
      lappend problems "$topic: [string trim $line]"
    }
  }
}

# Reads a file with a command, and keeps its messages and any error.
proc read_view {topic command file args} {
  puts "$topic $file"
  if {![file exists $file]} {
    add_problems $topic "Error: no file $file"
    return
  }
  sta::redirect_string_begin
  set failed [catch {$command {*}$args $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  add_problems $topic $log
  if {$failed} {
    global problems
    lappend problems "$topic: $message"
  }
}

# HAND-OFF VIEWS
# The kit's libraries come from the make file. The partition is its Liberty
# view at the top, and its netlist under each instance when both levels are
# read flat.
set chan $folder/garfish_chan
set top $folder/garfish_top
set libs $::env(HANDOFF_READ_LIBS)
switch $level {
  garfish_chan {
    set netlists [list $chan/final.v]
    set spef $chan/garfish_chan_$rc.spef
  }
  garfish_top {
    lappend libs $chan/garfish_chan_$corner.lib
    set netlists [list $top/final.v]
    set spef $top/garfish_top_$rc.spef
  }
  flat {
    set netlists [list $chan/final.v $top/final.v]
    set spef $top/garfish_top_$rc.spef
  }
  default {
    error "unknown level $level"
  }
}
puts "Hand-off constraints $sdc, $level, $corner corner"

foreach lib $libs {
  read_view liberty read_liberty $lib
}
foreach netlist $netlists {
  read_view netlist read_verilog $netlist
}

# Linking from Liberty alone is expected, so only its errors count.
set design [expr {$level eq "garfish_chan" ? "garfish_chan" : "garfish_top"}]
sta::redirect_string_begin
set failed [catch {link_design {*}[expr {$level eq "flat" ? "-hier" : ""}] $design} message]
set log [sta::redirect_string_end]
puts -nonewline $log
foreach line [split $log "\n"] {
  if {[regexp {Error|ERROR} $line]} {
    lappend problems "link: [string trim $line]"
  }
}
if {$failed} {
  lappend problems "link: $message"
}

# Bond pads, pad fillers and corners have no timing view. Every other cell
# must have one.
set unlinked {}
if {!$failed} {
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ni {"" NULL}} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$} $master]} continue
    dict incr unlinked $master
  }
}
dict for {master count} $unlinked {
  lappend problems "link: $count instances of $master without a timing view"
}

# CONSTRAINTS
# Read before the parasitics, as the flow reads them.
read_view constraints read_sdc $sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "constraints: [llength $clocks] clocks ([join $clocks {, }])"

# PARASITICS
read_view parasitics read_spef $spef
if {$level eq "flat"} {
  foreach partition [get_cells -filter "ref_name =~ garfish_chan*" *] {
    read_view parasitics read_spef $chan/garfish_chan_$rc.spef -path [get_full_name $partition]
  }
}

# RESULT
set problems [lsort -unique $problems]
foreach problem $problems {
  puts "could not read: $problem"
}
set count [llength $problems]
puts "result [file tail $sdc]: [expr {$count ? "FAIL" : "PASS"}] ($count [expr {$count == 1 ? "problem" : "problems"}])"
exit [expr {$count ? 1 : 0}]
