# Writes a broken copy of a placed top for the floorplan check's own test.
# Run as: openroad -no_init -exit scripts/floorplan_bad_sync.tcl, with LEFS
# (technology first), DEF and BAD_DEF in the environment, and BREAK set to
#   order: the trigger synchroniser's two stages exchanged in their chain, so
#          that the first stage drives the scan input of a flop other than
#          its second stage (the chain stays whole);
#   name:  the trigger synchroniser's first stage renamed as a plain flop of
#          the pulse sequencer, as if it stood outside the wrapper.
set lefs $::env(LEFS)
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The one scan flop whose name matches a pattern (tie cells beside it share
# its name's start).
proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match *sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "BAD COPY FAILED: [llength $found] scan flops match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

# The scan flop whose SCD a net reaches, through buffers.
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {$depth < 20 && [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
      set found [scan_load [[$cell findITerm X] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set first [one_inst {u_pulse_seq.u_trigger_sync.first_stage*}]
set second [one_inst {u_pulse_seq.u_trigger_sync.q*}]

switch $::env(BREAK) {
  order {
    set after [scan_load [[$second findITerm Q] getNet] 0]
    if {$after eq ""} {
      puts "BAD COPY FAILED: no scan flop behind [$second getName]"
      exit 1
    }
    # A -> first -> second -> after becomes A -> second -> first -> after.
    set to_first [[$first findITerm SCD] getNet]
    set to_second [[$second findITerm SCD] getNet]
    set to_after [[$after findITerm SCD] getNet]
    foreach inst [list $first $second $after] {
      [$inst findITerm SCD] disconnect
    }
    [$second findITerm SCD] connect $to_first
    [$first findITerm SCD] connect $to_after
    [$after findITerm SCD] connect $to_second
    puts "Broken copy: [$second getName] and [$first getName] exchanged ahead of [$after getName]"
  }
  name {
    set old [$first getName]
    $first rename "u_pulse_seq.trigger_first"
    puts "Broken copy: $old renamed u_pulse_seq.trigger_first"
  }
  default {
    puts "BAD COPY FAILED: BREAK must be order or name"
    exit 1
  }
}
write_def $::env(BAD_DEF)
