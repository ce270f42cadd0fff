include = "signoff/garfish_chan.limits.toml"
design = "designs/garfish_chan_power.json"

[files]
synth = "build/power/garfish_chan/synth.v"
def = "build/power/garfish_chan/final.def"
gds = "build/power/garfish_chan/final.gds"

# POWER WINDOW
# Power and drop over the workload run's eight sustained pulses, where the
# core clock runs at its full rate: from the first sustained trigger to
# eight pulse intervals (1,959 cycles of 6.45 ns each) later. make
# power-window reads these times off the testbench's own workload run and
# fails if they differ.
[power]
from_ns = 239118.625
to_ns = 340203.025

# POWER GOAL
# Release 1.2's partition drew 29.13 mW on this window (baseline record).
# The chip's power must come down by 15%, and the partitions carry four
# fifths of it, so each partition is held to 15% below its own baseline.
[[goal]]
figure = "power_mw"
max = 24.76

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

# In shift mode the tester changes the lane data 8 ns after the core clock
# pad's edge (DR-21), at least 4.5 ns after the partition's core flops see
# that edge (DR-24).
[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [4.5, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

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
# own here, which the mutant and coverage runs take. Its runs cover full
# traffic, resets in mid-traffic from four random starts, test mode, and the
# workload from a random power-up state.
#
# A register whose reset is taken away keeps its start value through the
# chip reset. The resets runs hold the reset pad high for their first 100 ns,
# and in that time a random core soft reset, abort or completed result
# usually clears such a register before the reset comes. The last run
# holds the pad low from time zero, so the start value is kept, and the
# first trigger must still be accepted. Its seed was chosen to leave
# phase_ready at 1 in the partition's mutant 92 of release 1.3's draw, which
# takes that register's reset away: the partition then stays busy and the
# trigger is ignored.
[[extra_bench]]
top = "garfish_tb"
files = [
  "build/power/src/rtl/sram_256x32.sv",
  "build/power/src/rtl/sram_2p_256x32.sv",
  "build/power/src/rtl/pad_in.sv",
  "build/power/src/rtl/pad_out.sv",
  "build/power/src/rtl/replica_bcast.sv",
  "build/power/src/rtl/transpose_buf.sv",
  "build/power/src/rtl/spatial_fft.sv",
  "build/power/src/rtl/angle_interp.sv",
  "build/power/src/rtl/pulse_seq.sv",
  "build/power/src/rtl/top_regs.sv",
  "build/power/src/rtl/garfish_top.sv",
  "build/power/src/model/garfish_model_pkg.sv",
  "build/power/src/tb/next_chip_node.sv",
  "build/power/src/tb/garfish_tb.sv",
  "tb/gate_clock_check.sv"
]
plusargs = ["+test=workload", "+test=resets +verilator+rand+reset+2 +verilator+seed+2", "+test=disabled",
  "+test=resets +verilator+rand+reset+2 +verilator+seed+3", "+test=resets +verilator+rand+reset+2 +verilator+seed+4",
  "+test=resets +verilator+rand+reset+2 +verilator+seed+5", "+test=workload +verilator+rand+reset+2 +verilator+seed+3"]

# SIMULATION
# The partition is tested where it stands, in the chip bench, whose pads need
# a two-state model.
[sim]
models = ["tb/models/sg13g2_io_sim.v"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains, open while their clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["lane_clear_state", "lane_overflow", "trigger_q", "u_ctrl.lane_clear_request", "u_ctrl.smp_in_reset", "u_ctrl.status_busy", "u_ctrl.status_first_error", "u_fifo.read_active", "u_fifo.read_gray", "u_fifo.write_active", "u_fifo.write_gray", "u_lane_rx.busy", "u_lane_state_sync.q[0]", "u_regs.lane_reset", "u_regs.result_toggle", "u_regs.toggle_previous", "u_regs.missed_gray"]
reason = "two-flop synchronisers: the FIFO's Gray pointers and active flags, the start pulse, the lane clear request and its acknowledge, status bits, the result toggle and its acknowledge, and the Gray-coded missed count"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_adc_reset_sync.first_stage", "u_adc_reset_sync.second_stage", "u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the chip reset enters each domain through its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers pass rst_n straight to every flop, and the tester holds it static through shift and capture"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "results held in the core from the toggle that the ring side synchronises before it copies them, and kept until the ring side acknowledges them"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_fifo.rd_data"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain's last flop reaches scan_out only for the tester; the top gates the pad with scan_en in functional mode"

# PIN TIMING
[[timing.offset]]
name = ["u_lane_rx.capture_q*"]
reason = "the falling-edge capture flops have their own clock branch, about 0.56 ns ahead at the slow corner, to cancel the lane clock pad's slower falling edge"
