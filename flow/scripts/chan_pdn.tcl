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
# supply pins and which the top joins from TopMetal2. The first strap is
# centred a quarter pitch in from the west edge, so that none runs along an
# edge.
set strap_pitch 50.4

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANKS
# Every bank lies along the rows, with upright Metal4 supply pins, VDD! near
# the pin edge and VDDARRAY! beyond it. Metal5 straps cross them every 12.6 um
# and meet the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -orient {R0 MX MY R180} -grid_over_pg_pins
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
