# SCAN FLOPS
# Every flop becomes its scan twin of the same drive, under its own name.
# The twin has two more pins, so it is a new instance that takes over the
# old one's nets. The scan enable joins
# now, and the scan data pins are stitched by location after global
# placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet [get_name [get_nets -of_objects [get_ports scan_en]]]]

# The flops are found first and then replaced one by one, because a
# destroyed instance's handle can be taken by the next one created.
set flop_names {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flop_names [$inst getName]
  }
}

foreach flop_name $flop_names {
  set inst [$block findInst $flop_name]
  set name [[$inst getMaster] getName]
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "${flop_name}_scan"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$flop findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $flop_name
}
puts "Scan flops: [llength $flop_names]"
