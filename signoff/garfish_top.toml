include = "signoff/garfish_top.limits.toml"
design = "designs/garfish_top.json"

[files]
synth = "build/garfish_top/synth.v"
def = "build/garfish_top/final.def"
gds = "build/garfish_top/final.gds"

# CORNERS
# The pads' own timing views join the kit's cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "garfish_chan"
lef = "build/garfish_chan/garfish_chan.lef"
gds = "build/garfish_chan/final.gds"
lib = { slow = "build/garfish_chan/garfish_chan_slow.lib", typical = "build/garfish_chan/garfish_chan_typ.lib", fast = "build/garfish_chan/garfish_chan_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SIMULATION
# The kit's pad model has an inout pad, which two-state simulation rejects
# where a chip input drives it.
[sim]
models = ["tests/fixtures/sg13g2_io_sim.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/garfish_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garfish_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT LOADS AND SHIFT BUDGETS
# Every output pad drives a board load of 15 pF. In scan shift the tester
# times every data pad as the ring is timed.
[[timing.port]]
name = "*"
modes = ["func"]
load_ff = 15000

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [-2.0, 20.0]
load_ff = 15000

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains, open while their clock is low"
