# ARGUMENTS
# Words of the form name=value set the run, the other words are sources in
# reading order. lib and lef may be given several times: the first lef is
# the technology, and the macros' libraries come last.
set threads 4
set libs {}
set lefs {}
set sources {}
foreach word $argv {
  if {[regexp {^(top|sdc|netlist|reports|threads|lib|lef|only)=(.*)$} $word -> name value]} {
    if {$name in {lib lef}} {
      lappend ${name}s $value
    } else {
      set $name $value
    }
  } else {
    lappend sources $word
  }
}
file mkdir $reports

# LIBRARIES
set_thread_count $threads
read_liberty {*}$libs
read_lef -tech [lindex $lefs 0]
read_lef -library {*}[lrange $lefs 1 end]

# Pads are not logic cells, scan flops are put in by the flow, and the
# latch-only gate has no test enable.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# A spare cell patch may use only the kinds that the spare groups hold,
# given as only=CELL,CELL,...
if {[info exists only]} {
  set allowed [split $only ,]
  set_dont_use [lmap cell [get_lib_cells *] {expr {[get_property $cell name] in $allowed ? [continue] : $cell}}]
}

# REGISTERS
# Every register of the source stays, under its own name and polarity, so
# that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# At most eight registers behind a gate, the kit's fanout limit, so that the
# layout needs no tree behind it.
if {![info exists only]} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $reports/stages
write_hints $reports/hints

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt

write_netlist $netlist
