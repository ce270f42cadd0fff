source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# The top drives every pin from a buffer of the kit, and a partition pin sees
# about 100 um of top wiring and one cell input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BANK READ DATA
# The kit's bank views limit these pins to 6.4e-14 pF, a unit slip for the
# 0.064 pF that their own tables reach. They are held to 0.064 pF here.
set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $bank_outputs
