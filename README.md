# Garfish-PPC

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter in IHP SG13G2. Four 10-bit I/Q converter lanes enter
four hardened channel partitions (`garfish_chan`), which dechirp each pulse and
transform it with a 256-point block-floating-point FFT. The padded top
(`garfish_top`) broadcasts the replica, holds the transpose buffer and runs an
8-point spatial FFT, so that every pulse gives each channel's delay and phase
and the angle of arrival. A 4-bit register ring carries configuration and
results from chip to chip.

<img src="doc/images/garfish_top_power.png" width="320" alt="routed chip, release 1.3">

## Release 1.3

Release 1.3 takes the chip's power down at the same clocks, function and
targets, by gating the core clock of every unit while it waits. Power and
IR drop are now judged over the workload's eight sustained pulses, where
the core clock runs at its full rate (239,118.625 to 340,203.025 ns of the
run, the testbench's own times, which `make power-window` checks). On that
window release 1.2 drew 147.28 mW at the chip, four partitions of 29.13 mW
and the top's own 30.77 mW (baseline record, run 62); release 1.3 draws
105.41 mW, 28.4% down (run 64), against a goal of at most 125.19 mW, 15%
down, in each level's configuration.

The change is `power/release_1_3.patch` on release 1.2's sources, which
`make` applies to a copy under `build/power/src`: 18 clock gates in each
partition (12 of them new) and 6 at the top, each a `clock_gate` with
`test_mode` as its test enable, so that the shift mode still clocks every
register from the core clock pad (*Garfish-PPC specification*, Clock
gates). The largest consumers and their causes are in the baseline record:
the top's spatial transform clocked all 1,758 of its registers in every
cycle for a pipeline that holds a vector in 13.4% of them; the partitions'
peak search, dechirp, read-out, CORDIC, held results, bank ports and read
words likewise; and every leaf of the clock trees behind them. Release 1.3
is a full implementation of both levels (`flow/power.mk`, `build/power`)
with the same flow, whose clock tree stages now balance many gated branches
at both levels (floorplan notes, Clock trees), and
`make handoff` builds the hand-off from its layouts. Release 1.2 stays as
it was signed off: `make eco` rebuilds its layouts and `make signoff-eco`
its sign-off.

From a clean checkout of commit `66a1f37`, `make signoff
SIGNOFF_ARGS="--record -j 4"` at eight threads (run 64, 137 minutes,
with the landing checks sharing the machine) built both levels, the
hand-off, and ran the sign-off command and every own check on them:
the partition SIGNOFF FAIL on one item, its setup slack at the slow
corner (-0.012 ns on two endpoints of a replica port lane), with every
other check and all three goals passing (power 21.81 mW, outline 927,953
um2); the top SIGNOFF FAIL on its gate-level runs from one random start (18 of 24 runs), on its levels check, which needs the partition to pass, and on its minimum period, the partition's own setup miss as its timing view carries it, with its mutant figure open as listed and every other check and all four goals passing (power 105.41 mW). These items are now listed in `tb/pending`;
with them listed the command would give SIGNOFF OPEN at best, which was not
run again. Release 1.3 is not signed off. The partition was not run with `--release`, which allows
nothing open.

| figure, sustained-pulse window | release 1.2 (run 62) | release 1.3 (run 64) |
|---|---|---|
| chip power, the top's figure with the four partitions | 147.28 mW | 105.41 mW (28.4% down; goal at most 125.19) |
| partition power | 29.13 mW | 21.81 mW (-25.1%; goal at most 24.76) |
| partition: clock, sequential, combinational, macro | 5.26, 13.59, 4.59, 5.70 mW | 4.12, 8.73, 4.55, 4.41 mW |
| partition: internal, switching, leakage | 22.43, 6.69, 0.006 mW | 15.94, 5.87, 0.006 mW |
| top's own cells: clock, sequential, combinational, pad | 8.06, 17.34, 1.23, 3.24 mW | 4.40, 8.36, 1.27, 3.24 mW |
| top's own cells: internal, switching, leakage | 22.30, 8.47, 0.005 mW | 11.63, 6.53, 0.005 mW |
| static IR drop, partition / top | 0.062% / 1.137% | 0.060% / 0.686% |
| grid current density, worst against the LEF's limit, partition / top | 0.536 / 1.771 (fails) | 0.526 / 1.256 (fails on VDD vias, listed) |
| core clock skew, every sink of both levels, slow / fast | 0.350 / 0.148 ns (run 61) | 0.509 / 0.214 ns |
| core clock insertion, slow / fast | 3.32 / 1.35 ns (run 61) | 3.68 / 1.49 ns |
| lanes, both corners | every lane within budget (run 61) | every lane within budget |
| instances (sign-off count), partition / top | 22,011 / 15,315 (run 61) | 21,454 / 15,180 |
| partition outline | 930,823 um2 | 927,953 um2 (goal at most 931,200) |

| timing, sign-off worst slack (ns) | release 1.2 (run 61) | release 1.3 (run 64) |
|---|---|---|
| partition setup, func, slow / typical / fast | +0.199 / +1.055 / +1.367 | -0.012 / +0.727 / +1.136 |
| partition hold, func, slow / typical / fast | +0.293 / +0.134 / +0.019 | +0.284 / +0.149 / +0.062 |
| partition setup, shift, slow / typical / fast | +6.487 / +7.394 / +7.915 | +5.510 / +6.770 / +7.458 |
| top setup, func, slow / typical / fast | +0.141 / +2.512 / +2.343 | +0.231 / +2.298 / +2.273 (minimum period at the partitions' pins: -0.020) |
| top hold, func, slow / typical / fast | +0.235 / +0.171 / +0.095 | +0.326 / +0.182 / +0.092 |
| flat timing, func: setup slow; hold slow / fast | +0.136; +0.231 / +0.051 | -0.020; +0.296 / +0.080 |

The mission targets hold but for the partition's setup: 155 MHz is met at
the top and in its hold everywhere, and missed by 12 ps (partition) and
20 ps (flat) at the slow corner; every lane's budgets at both corners, the
core clock's insertion and skew over all 12,968 sinks, the IR drop, the
transform (584 cycles) and pulse interval (1,959) figures, the partition's
outline at 62% and the die are met. The partition's hold at sign-off rose
from +0.019 to +0.062 ns. Every fall of more than 50 ps is named with its
path in the release record; the falls come from the ungated tree, which
the gates leave with 265 of the partition's sinks spread over its area.

Closed in this release:

- Power is judged where the chip works hardest, and the chip's power on
  that window comes down by 28.4%, with the mission targets held but for
  the slow corner's setup (below).
- Every new gate is proved to hold its registers while closed, or to hold
  only registers that nothing reads then (`make gating-proof`, with a copy
  missing one enable term that fails); seven gates whose registers are
  read by the transform's schedule or are the registers' own load enable
  are left to the testbench, which passes unchanged.
- The grid's current density is checked at both levels against the
  technology LEF's DC limits (`make power-current-density`, with a copy of
  one segment raised to 1 A that fails).

Open, with its figure and cause:

- The partition misses setup at sign-off by 0.012 ns on the replica port
  lane `rep_data[5]`, and flat timing by 0.020 ns on the CORDIC's
  iteration path; the top's timing view of the partition carries the same
  miss as a minimum period on `core_clk` (`tb/pending`, release record).
  The replica and CORDIC registers sit on the thinned ungated tree. A
  scripted repair of these paths on the routed partition is the fix; it has
  not been run.
- The top's all-modules mutant figure is 83.3% against 85%: release 1.3's
  draw takes a clock gate's enable term held open, which no input sequence
  can tell apart, and the testbench is locked for this release
  (`tb/pending`, mutant survivors).
- The top grid's VDD via stacks near the east edge carry 1.256 times the
  technology LEF's cut limit read per unit of cut area, 0.045 of it read
  per via as the kit's process specification gives the same figure
  (`tb/pending`); release 1.2 stood at 1.771 on the same window.
- The die is 8.50 mm2 against 7 mm2 (`tb/pending`). The kit's SRAMs are
  half again as large as the requirements assumed, so a 7 mm2 die leaves
  no room for the four partitions at 62% (die area record, runs 39a to
  39d).

Weaknesses that pass but are thin or untested:

- The new gates take `test_mode` as their test enable, as release 1.1's
  gates did, so scan capture never observes their enables (DR-40).
- Seven of the new gates are not proved by the gate proof: the read word
  and twiddle gates, whose use rests on the transform's schedule, and the
  five stage gates that are their registers' only load enable; the
  testbench's results cover them.
- The core clock skew margin is 0.09 ns (0.509 against 0.6 ns at slow),
  against 0.25 ns in release 1.2.
- Current density under the kit's per-via reading is not a verdict of the
  check, only a line of its report; no derating to 125 C is applied.
- The top's SIGNOFF run of release 1.3 and the partition's `--release`
  run were not repeated with the open items listed.
- The flow's clock scripts changed for release 1.3 with their new code
  guarded off for release 1.1; release 1.1's tree stages, run again, gave
  identical databases at both levels, but its routed stages and the ECO
  were not run again to compare release 1.2's layouts.

## Earlier releases

Release 1.2 (commit `063a542`, run 61) added the result handshake to
release 1.1 as an ECO on its routed layouts, so that results are no longer
lost when the ring clock stops (DR-29). Both ECO configurations were signed
off, SIGNOFF PASS, the partition also with `--release` (ECO record,
`runs/20-result-handshake-eco.rst`). Its sign-off power, 12.0 mW and
67.3 mW, is the whole workload run's average, which release 1.3's window
replaces. Release 1.1 (commit `c62fe86`, run 59) was signed off at both
levels, SIGNOFF PASS, the partition also with `--release`
(`runs/19-release-signoff.rst`).

## Targets

The figures below come from the runs named beside them (records in `runs/`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | missed by 20 ps flat and 12 ps at the partition's sign-off (listed): flat setup -0.020 ns, hold +0.296 ns slow, +0.080 ns fast; sign-off: partition -0.012 / +0.062 ns, top +0.231 / +0.092 ns | run 64, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,959 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | 100,996 over both levels as sign-off counts them (4 x 21,454 + 15,180); synthesis 4 x 22,257 + 15,719 = 104,747 | run 64, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | die area record |
| utilization | 62% | meets: partition 61.8% at the synthesized netlist with scan, the measure that sizes the outline (63.9% placed); top 62.2% placed | run 64, floorplan check |
| lane clock insertion | at most 3.5 ns | 3.03 ns slow, 1.43 ns fast | run 64, lane report |
| lane data-to-clock spread | at most 1.0 ns | 0.65 to 0.69 ns slow, 0.47 to 0.48 ns fast | run 64, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.68 ns, hold 2.37 ns | run 64, lane report |
| core clock insertion | at most 5.9 ns | 3.68 ns slow, 1.49 ns fast | run 64, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.509 ns slow, 0.214 ns fast, over 12,968 sinks | run 64, core clock budget |
| static IR drop, on the sustained-pulse window | 1.5% a level | partition 0.060%, top 0.686% | run 64, sign-off |
| power on the sustained-pulse window | 15% below release 1.2's 147.28 mW | 105.41 mW, 28.4% down | runs 62 and 64, sign-off |
| equivalence of the routed netlists | equal to the RTL | both netlists equivalent to the patched RTL, `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 64 |
| sign-off at both levels | SIGNOFF PASS | partition SIGNOFF FAIL on its setup item alone, top SIGNOFF FAIL on its gate-level runs from one random start, its levels check and its minimum period (both SIGNOFF OPEN with the items now listed; not signed off) | run 64, `runs/signoff.csv` |

RTL freeze was declared at commit `096faff`. Release 1.1's one RTL change
since, the lane inputs' edge trim, names the failing lane report of run 40
in its commit; release 1.2's change is the ECO patch and release 1.3's the
clock gate patch.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the bit-accurate reference model |
| `tb/` | the chip testbench, its models of kit cells (`tb/models/`), the scan shift bench and the list of open items (`tb/pending`) |
| `tests/` | unit benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan, clock and extraction scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `power/` | release 1.3's clock gate patch |
| `eco/` | release 1.2's ECO patch and scripts |
| `doc/` | specification, interface, floorplan notes, design review, integration notes, test plan, mutant survivors |
| `runs/` | the table of layout runs and a record of each that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Yosys, SBY,
KLayout and the tools listed in `tools/README.rst`, which also says which
tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `scripts/landing_checks.sh` on release 1.3. Both levels are built
at full size through detailed routing to GDS (`make power-place`,
`power-route-check`, `power-gds` and so on: `make power-TARGET` runs any
flow target or own check on release 1.3), with the early sign-off run on
each placed level, the floorplan and scan check, the route check of both
levels, the TopMetal2 spacing check, equivalence of each routed netlist
with the patched RTL, the scan shift run through all six chains, flat
timing across both levels, the core clock budget, the per-lane report, the
pad order and the hand-off's negative test, each own check with its
failing copy. Beside them, in a process of its own whose log is
`build/landing/function.log`, run the lock comparison, the unit benches
and the four-state unknown-output run, the sign-off groups lock, design,
bench, coverage and mutants at both levels on release 1.3's patched
sources (`make function-power`), the power window check with its failing
copy, and the clock gate proof with its failing copy. A failing own check
passes only while `tb/pending` lists it. On a clean clone of commit
`e3edf45`, with an empty HOME, the whole run took 37 minutes 47 seconds at eight
threads, 28 steps passed and none failed, flat timing as a listed miss, with the release's clean-checkout sign-off run sharing the machine.

Of releases 1.1 and 1.2, CI still runs the unit benches and the
four-state run, which test the modules in `rtl/` as release 1.1 has them,
and the power window check of release 1.2's window configurations on its
patched sources. It no longer builds their layouts or runs their sign-off
groups: `make function` and `make function-eco` run those groups, `make
route` and `make eco` build their layouts, and `make signoff-eco` repeats
release 1.2's whole sign-off.

`make signoff` builds release 1.3 at both levels with its hand-off, runs
the sign-off command on `signoff/garfish_chan_power.toml` and
`signoff/garfish_top_power.toml`, and every own check on the same layouts,
the density check of the chip's GDS and its failing copy among them (about
half an hour each), and then the grid's current density on the sign-off
command's own drop analysis of both levels (`make
power-current-density`). `make signoff SIGNOFF_ARGS="--record -j 4"`
records the figures after a change that moves them. Other targets: `make
bench` (the chip bench in Verilator), `make bench-four-state` and `make
outputs-four-state` (four-state runs, `tools/`), `make power-chan` and
`make power-top` (release 1.3's levels), `make handoff` (the hand-off
views and their manifest under `build/handoff/`), `make power-window`,
`make gating-proof` and `make fill-timing` (flat timing with and without
the metal fill's coupling, on release 1.1's layout).

Equivalence (`make power-equivalence`) compares each routed netlist with
its RTL with `scan_en` and `test_mode` held at 0, their functional values,
so the test logic is not proved by it. The scan shift run (`make
power-scan-shift`) covers the six chains through the routed netlists
instead.

`build/` is where every result goes; a checkout may make it a link to a
cache. A stage is redone when an input's content changes, not its date.

## Notes on checks

- The chip's sign-off DRC run notes 1,019 markers of the kit's recommended
  rules Pad.fR_M2 to Pad.fR_TM2 (metal exit length at the bond pads). They
  come from the kit's bond pad and I/O cells alone, pad for pad, and none of
  our wires comes near a bond pad (floorplan notes, Pad ring).
- The metal fill is not in the SPEFs that sign-off and the flat checks
  read. `make fill-timing` extracts both levels with the fill as grounded
  metal and compares the flat timing (fill coupling record).
- Mutants that survive are listed with a test that kills them or the reason
  they are equivalent (*Garfish-PPC mutant survivors*); none is open. The
  top's release 1.2 draw has one equivalent survivor more than release
  1.1's, which lowers its control figure (Open, above). The
  lane inputs' edge trim is kept out of the draw as a delay line, and the
  lane report measures it.
- The hand-off's constraints are generated with the partition's port delays
  as numbers, since the flow's constraints call a procedure of the sign-off
  command for them; `make handoff` reads each generated file alone.
