include = "signoff/garfish_chan.limits.toml"
design = "designs/garfish_chan.json"

[files]
synth = "build/garfish_chan/synth.v"
def = "build/garfish_chan/final.def"
gds = "build/garfish_chan/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's banks, for the chip bench in which the partition is tested.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/garfish_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garfish_chan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS
# The partition's own share of the chip's budgets; the floorplan notes
# derive them.
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SIMULATION
# The partition is tested where it stands, in the chip bench, whose pads need
# a two-state model.
[sim]
models = ["tests/fixtures/sg13g2_io_sim.v"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains, open while their clock is low"
