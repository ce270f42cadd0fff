include = "signoff/garfish_top.limits.toml"
design = "designs/garfish_top_release.json"

[files]
synth = "build/spare/garfish_top/synth.v"
def = "build/spare/garfish_top/final.def"
gds = "build/spare/garfish_top/final.gds"

# POWER WINDOW
# Power and drop over the workload run's eight sustained pulses, where the
# core clock runs at its full rate: from the first sustained trigger to
# eight pulse intervals (1,959 cycles of 6.45 ns each) later. make
# power-window reads these times off the testbench's own workload run and
# fails if they differ. Each partition counts with its own run's power on
# the same window.
[power]
from_ns = 239118.625
to_ns = 340203.025

# POWER GOAL
# The chip, partitions included, drew 147.28 mW on this window in release
# 1.2 (baseline record). Release 1.3 is to take that down by 15%.
[[goal]]
figure = "power_mw"
max = 125.19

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

# PLATFORM
# The pad ring's cells join the kit's cells, from the views the flow placed.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# MACROS
[[macro]]
name = "garfish_chan"
lef = "build/spare/garfish_chan/garfish_chan.lef"
gds = "build/spare/garfish_chan/final.gds"
lib = { slow = "build/spare/garfish_chan/garfish_chan_slow.lib", typical = "build/spare/garfish_chan/garfish_chan_typ.lib", fast = "build/spare/garfish_chan/garfish_chan_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The flow puts a bond pad outside each I/O cell, from the platform's views.
# Its timing view and model are our own, as it has no logic.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MUTANTS
# The lane edge trim is a delay line: its one function is to pass a rising
# edge later than a falling one, which no zero-delay run can see. It is
# simulated as written; the lane report measures its delays at the slow and
# fast corners, and the equivalence check compares its gates with the RTL.
[[mutants.keep]]
module = "edge_trim"
reason = "a delay line, whose delays are its function: the lane report measures them at both corners, and the equivalence check compares its gates with the RTL"

# CLOCK GATE CHECK
# The chip bench again, with the check that each clock gate pulses only while
# the specification's table lets it open. The check reaches inside the
# design, which the design file's own bench may not, so it is a bench of its
# own here, which the mutant and coverage runs take. Three runs cover full
# traffic, resets in mid-traffic from a random start, and test mode.
[[extra_bench]]
top = "garfish_tb"
files = [
  "build/release/src/model/garfish_model_pkg.sv",
  "build/release/src/tb/next_chip_node.sv",
  "build/release/src/tb/garfish_tb.sv",
  "tb/gate_clock_check.sv"
]
plusargs = ["+test=workload", "+test=resets +verilator+rand+reset+2 +verilator+seed+2", "+test=disabled"]

# RELEASE 1.4 CASES
# Writes with the core held in reset, a trigger held high through a reset,
# and a lane enable set that resolves a bit at a time, each in a bench of
# its own beside the locked one.
[[extra_bench]]
top = "reset_write_tb"
files = ["tb/reset_write_tb.sv"]
plusargs = ["+period_ns=6.45"]

[[extra_bench]]
top = "trigger_lane_tb"
files = ["tb/trigger_lane_tb.sv"]
plusargs = ["+period_ns=6.45"]

# SIMULATION
# The kit's pad model has an inout pad, which two-state simulation rejects
# where a chip input drives it.
[sim]
models = ["tb/models/sg13g2_io_sim.v"]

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
# times every data pad as the ring is timed, but changes the converter data
# pads only 8 ns after the clock edge, as they reach the lane capture flops.
[[timing.port]]
name = "*"
modes = ["func"]
load_ff = 15000

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 2.0]

[[timing.port]]
name = "adc*_data*"
modes = ["shift"]
input_ns = [8.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [-2.0, 20.0]
load_ff = 15000

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
to = ["u_pulse_seq.u_trigger_sync.first_stage"]
reason = "the asynchronous trigger pad enters the pulse sequencer through a two-flop synchroniser whose reset is held inactive, so that it follows the pad while the core is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pulse_seq.busy", "u_top_regs.control_core_reset", "u_top_regs.control_lane_enable", "u_top_regs.event_acknowledge", "u_top_regs.event_request", "u_top_regs.memory_done_toggle", "u_top_regs.memory_toggle", "u_top_regs.replica_toggle", "u_top_regs.result_toggle", "u_top_regs.timeout_toggle", "u_top_regs.core_toggle_seen", "u_top_regs.missed_gray"]
reason = "two-flop synchronisers between the ring and core domains: the soft reset, lane enables, busy, the event handshake, the toggles of the held words, the result acknowledge and the Gray-coded missed count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.*"]
to = ["u_top_regs.u_core_running_sync.first_stage"]
reason = "the ring side takes the core's reset through a two-flop synchroniser on ring_clk, and refuses TIMEOUT and replica word writes while it is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the chip reset enters each of the top's domains through its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_chan*.rst_n"]
modes = ["func"]
reason = "each partition takes the chip reset at its pin and releases it through a reset synchroniser in each of its domains, which its own crossings check covers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers pass rst_n straight to every flop, and the tester holds it static through shift and capture"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.timeout_value", "u_top_regs.replica_data_hi", "u_top_regs.replica_data_lo", "u_top_regs.replica_held_address", "u_top_regs.memory_address"]
reason = "ring-side words held from a toggle that the core side synchronises before it copies them"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.held_*", "u_top_regs.memory_data_core", "u_top_regs.event_snapshot"]
reason = "core-side results, memory data and the event snapshot, held from a toggle that the ring side synchronises before it copies them"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_ring_out.gen_bit*.u_cell/pad", "u_pad_ring_frame_out.gen_bit*.u_cell/pad", "u_pad_scan_out.gen_bit*.u_cell/pad"]
reason = "each output pad drives the 15 pF board load, inside its own tables (to 30 pF) but far over its Liberty limits of 2.1 pF and 1.2 ns, which no pad of the kit meets"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains, open while their clock is low"
