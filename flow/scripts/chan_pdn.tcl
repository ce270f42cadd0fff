# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails fed from upright TopMetal1 straps, which are the partition's
# supply pins and which the top joins from TopMetal2. The VDD straps stand
# symmetrically about the middle, at half the width left over by the strap
# pitch, so that one lies over the array supply of each turned bank.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set strap_pitch 50.4
set strap_offset [expr {fmod($die_width, $strap_pitch) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANKS ACROSS THE STRAPS
# The banks on the north and south edges have upright Metal4 supply pins,
# VDD! near the pin edge and VDDARRAY! beyond it, which Metal5 straps cross
# every 12.6 um.
define_pdn_grid -name banks_across -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -orient {R0 MX MY R180} -grid_over_pg_pins
add_pdn_stripe -grid banks_across -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid banks_across -layers {Metal4 Metal5}
add_pdn_connect -grid banks_across -layers {Metal5 TopMetal1}

# BANKS ALONG THE STRAPS
# The banks on the west and east edges are turned, so their supply pins run
# along the rows and the TopMetal1 straps cross them.
define_pdn_grid -name banks_along -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -orient {R90 R270 MXR90 MYR90} -grid_over_pg_pins
add_pdn_connect -grid banks_along -layers {Metal4 TopMetal1}
