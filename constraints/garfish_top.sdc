# BOARD
# Converter and tester outputs reach the input pads with a 0.5 ns edge. Each
# output pad drives a 15 pF board trace and the next chip's input.
set_input_transition 0.5 [all_inputs]
set_load 15.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
