# SETTINGS
set level $::env(FLAT_LEVEL)
set prefix FLAT_[string toupper [string map {garfish_ {}} $level]]
set def $::env(${prefix}_DEF)
set netlist $::env(${prefix}_NETLIST)
set spef $::env(${prefix}_SPEF)
set views $::env(FLAT_VIEWS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] flat_corner.tcl]

# A level that comes with its own netlist and SPEF needs no view.
if {$netlist ne "" && $spef ne ""} {
  puts "$level: netlist $netlist and SPEF $spef are read as they are"
  exit 0
}
if {![file exists $def]} {
  error "$level: no DEF at '$def' to write its views from"
}

# PLACED LEVEL
foreach lib $corner_libs {
  read_liberty $lib
}
foreach lef $::env(${prefix}_LEFS) {
  read_lef $lef
}
read_def $def

# NETLIST
# Bond pads, pad fillers and corners carry no signal and have no timing view.
if {$netlist eq ""} {
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $views/$level.v
}

# WIRES
# The level's own mode constraints tell clock nets from signal nets, so that
# each gets its own wire RC. Nets held constant in the mode get no estimate.
if {$spef eq ""} {
  read_sdc $::env(FLAT_VIEW_SDC)
  set_propagated_clock [all_clocks]

  set rc_file [open $::env(FLAT_RC)]
  set rc_lines [split [read $rc_file] "\n"]
  close $rc_file
  foreach line $rc_lines {
    if {![regexp {^set_(wire|layer)_rc } $line]} continue
    set command {}
    set scaled 0
    foreach word $line {
      if {$scaled} {
        set word [expr {$word * $rc_scale}]
      }
      set scaled [expr {$word in {-resistance -capacitance}}]
      lappend command $word
    }
    {*}$command
  }

  estimate_parasitics -placement -spef_file $views/${level}_${mode}_$corner.spef
}
