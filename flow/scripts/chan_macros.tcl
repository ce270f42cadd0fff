# FFT BANKS
# The four banks stand around the butterflies as a pinwheel, each flush with
# one edge and with its pin edge towards the middle. Set A lies on the north
# and south edges, set B on the west and east edges, so each set faces itself
# across the logic. The south end of the west edge and the east end of the
# south edge stay open for the lane and the top band.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_set\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> set bank]} continue
  set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
  set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
  switch "$set$bank" {
    00 {
      set orientation R0
      set location [list [expr {$die_width - $width}] [expr {$die_height - $height}]]
    }
    01 {
      set orientation MX
      set location {0 0}
    }
    10 {
      set orientation R90
      set location [list 0 [expr {$die_height - $width}]]
    }
    11 {
      set orientation R270
      set location [list [expr {$die_width - $height}] [expr {$die_height - $height - $halo_y - $width}]]
    }
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ROUTING OVER THE BANKS
# Only Metal2 and Metal4 may cross a bank, so that the router keeps off the
# bank's own Metal1 and Metal3 wiring.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {Metal1 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
