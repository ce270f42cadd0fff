# TOPMETAL2 SPACING ON THE ROUTED TOP
# The grid hook's own measure, on the final database. With TM2_BREAK set,
# a 10 um line is first drawn 3 um beside the first wide TopMetal2 strap
# over 100 um, which the measure must reject.
read_db $::env(TM2_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(TM2_BREAK)] && $::env(TM2_BREAK)} {
  set layer [[$block getTech] findLayer TopMetal2]
  set strap ""
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > 5 * $dbu && [$box getDX] > 100 * $dbu} {
          set strap $box
          set strap_net $net
          break
        }
      }
      if {$strap ne ""} break
    }
    if {$strap ne ""} break
  }
  if {$strap eq ""} {
    error "no wide TopMetal2 strap to break the rule beside"
  }
  set wire [odb::dbSWire_create $strap_net ROUTED]
  set y [expr {[$strap yMax] + 3 * $dbu}]
  odb::dbSBox_create $wire $layer [$strap xMin] $y [expr {[$strap xMin] + 100 * $dbu}] [expr {$y + 10 * $dbu}] STRIPE
  puts "Broken copy: a 10 um line 3 um above [$strap_net getName]'s strap at [expr {[$strap yMax] / $dbu}] um"
}

source [file join [file dirname [info script]] .. flow scripts top_tm2_spacing.tcl]
