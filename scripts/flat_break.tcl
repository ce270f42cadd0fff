# SETTINGS
set netlist $::env(FLAT_BREAK_NETLIST)
set spef_in $::env(FLAT_BREAK_SPEF)
set spef_out $::env(FLAT_BREAK_OUT)
set sinks_out $::env(FLAT_BREAK_SINKS)
set factor $::env(FLAT_BREAK_FACTOR)

# BANK CLOCK WIRE
# The wire that ends at the clock pin of the partition's first bank, and
# every clock pin on it.
foreach lef $::env(FLAT_CHAN_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design garfish_chan

set banks [lsort [lmap bank [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $bank}]]
if {[llength $banks] == 0} {
  error "no bank in $netlist"
}
set clock_pin [get_pins "[lindex $banks 0]/A_CLK"]
set net [$clock_pin net]
set net_name [get_full_name $net]
set sinks {}
foreach pin [get_pins -of_objects $net] {
  if {[get_property $pin direction] eq "input"} {
    lappend sinks [get_full_name $pin]
  }
}

# BROKEN COPY
# Every resistor of that wire is raised, as behind an open via. Names may
# stand in the name map, and both sides are compared without their escapes.
set input [open $spef_in]
set output [open $spef_out w]
set plain_name [string map {\\ {}} $net_name]
set key ""
set in_net 0
set in_resistors 0
set changed 0
while {[gets $input line] >= 0} {
  if {$key eq "" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name] && [string map {\\ {}} $name] eq $plain_name} {
    set key $index
  }
  if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    set in_net [expr {$name eq $key || [string map {\\ {}} $name] eq $plain_name}]
    set in_resistors 0
  } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line -> section]} {
    set in_resistors [expr {$in_net && $section eq "RES"}]
  } elseif {$in_resistors && [llength $line] == 4} {
    lassign $line number node_a node_b ohms
    set line "$number $node_a $node_b [expr {$ohms * $factor}]"
    incr changed
  }
  puts $output $line
}
close $input
close $output
if {$changed == 0} {
  error "no resistor of net $net_name found in $spef_in"
}

set file [open $sinks_out w]
puts $file [join $sinks "\n"]
close $file
puts "raised $changed resistors of $net_name by $factor; its sinks: [join $sinks {, }]"
