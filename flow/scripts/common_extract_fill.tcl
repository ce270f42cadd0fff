# LAYOUT
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FILL NET
# The fill squares float on the chip. Here they are wires of one special
# ground net, which the extraction counts as ground, so a signal wire's
# capacitance to the fill goes to ground in full. Without a shape file the
# layout is extracted as it stands, for the comparison.
if {$::env(FILL_SHAPES) ne ""} {
  if {[$block findNet FILL] ne "NULL"} {
    error "the layout already has a net FILL"
  }
  set fill_net [odb::dbNet_create $block FILL]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]

  # FILL SHAPES
  set counts {}
  set shapes [open $::env(FILL_SHAPES)]
  while {[gets $shapes line] >= 0} {
    lassign $line layer_name x_low y_low x_high y_high
    if {![dict exists $counts $layer_name]} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "unknown layer '$layer_name' in $::env(FILL_SHAPES)"
      }
      dict set layers $layer_name $layer
      dict set counts $layer_name 0
    }
    odb::dbSBox_create $fill_wire [dict get $layers $layer_name] $x_low $y_low $x_high $y_high STRIPE
    dict incr counts $layer_name
  }
  close $shapes
  if {[dict size $counts] == 0} {
    error "no fill shapes in $::env(FILL_SHAPES)"
  }
  dict for {layer_name count} $counts {
    puts "fill on $layer_name: $count shapes"
  }
}

# EXTRACTION
# As the flow's final stage extracts, at nominal RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
