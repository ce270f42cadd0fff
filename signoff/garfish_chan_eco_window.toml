include = "signoff/garfish_chan_eco.toml"
name = "garfish_chan_eco_window"

# POWER WINDOW
# Release 1.2's layout, with power and drop taken over the workload run's
# eight sustained pulses, where the core clock runs at its full rate: from
# the first sustained trigger to eight pulse intervals (1,959 cycles of
# 6.45 ns each) later. make power-window reads these times off the
# testbench's own workload run and fails if they differ.
[power]
from_ns = 239118.625
to_ns = 340203.025
