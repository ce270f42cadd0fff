# SCAN FLOPS
# The top's own flops become their scan twins of the same drive, under their
# own names, as in the partition. The partitions' flops sit inside their
# views and are not touched. The scan enable comes from the core side of its
# pad; the scan data pins are stitched by location after global placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 951 "The scan_en pad drives no net"
}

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
utl::info FLW 952 "Scan flops at the top: [llength $flop_names]"
