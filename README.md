# Garfish-PPC

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter in IHP SG13G2. Four 10-bit I/Q converter lanes enter
four hardened channel partitions (`garfish_chan`), which dechirp each pulse and
transform it with a 256-point block-floating-point FFT. The padded top
(`garfish_top`) broadcasts the replica, holds the transpose buffer and runs an
8-point spatial FFT, so that every pulse gives each channel's delay and phase
and the angle of arrival. A 4-bit register ring carries configuration and
results from chip to chip.

<img src="doc/images/garfish_top_release.png" width="320" alt="release 1.4: the routed chip, four partitions around the top's core">

## Release 1.4

Release 1.4 is one new layout of both levels from its own sources (runs
79 to 100, `runs/25-release-layout.rst` and
`runs/26-trigger-wrapper-signoff.rst`): release 1.3's with three mends at
the top, and with groups of spare cells at both levels for later
metal-only changes (41 a partition, 59 at the top in run 96; *Garfish-PPC
floorplan*, Spare cells). The partition's sources are release 1.3's. The
mends:

- The top refuses `TIMEOUT` and `REP_DATA_LO` writes while the ring sees
  the core in reset, where release 1.3 took them on a toggle that the
  core's reset held still and lost them when an even number came
  (`eco/release_1_4.patch`; *Garfish-PPC interface*, Resets and the
  handshake).
- The trigger's synchroniser (a `sync_2ff` whose reset input is held
  inactive) and the edge history behind it (a flop without reset) follow
  the pad while the core is held in reset, so a trigger held high through
  `rst_n` is no edge and is no longer counted in `EVENT_COUNT.ignored`,
  and one that rises just after `rst_n` rises is seen
  (`release/release_1_4_crossings.patch`; *Garfish-PPC specification*,
  Pulse sequencing and Resets).
- The four lane enables still cross on a two-flop synchroniser a bit, and
  the core takes a new set only when two successive samples agree, with the
  bits' wires bounded to 3 ns, so that no acceptance takes a mixed set
  (same patch; *Garfish-PPC specification*, Crossings).

`make` applies the patches to a copy of the sources under `build/release/src`
(`flow/release.mk`) and builds both levels with spares in `build/spare`
(`flow/spare.mk`). The same write refusal was first made as a metal-only
ECO on a top with release 1.3's sources and spare cells; its rules
(`flow/writes.mk`, `eco/spare_eco.tcl`, `eco/top_writes_eco.tcl`,
`signoff/garfish_top_writes.toml`) stay in the tree, run at commit
`98f9769`, and are no longer built (runs record, `runs/24-spare-eco.rst`).
Releases 1.2 and 1.3 stay buildable: `make eco` and `make power` rebuild
their layouts, `make signoff-eco` and `make signoff-power` their sign-offs.

Release 1.4 is signed off at both levels by one run: from a clean checkout
of commit `09531b4`, `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`
(run 98) built both levels to GDS and the hand-off, ran the sign-off
command on the partition and then on the top, and ran every own check on
the same layouts. The partition gave SIGNOFF PASS with 29 checks and the
top SIGNOFF PASS with 30 (the record check is not applicable in a
`--record` run), every own check passed, the grid's current density on
both sign-off runs among them (partition 0.425, top 0.844 of the limit),
and the run ended with status 0 after
94 minutes. Later commits change documents and records alone.
The partition's `--release` run, SIGNOFF PASS with 30 checks (run 92), was
made on a partition layout that equals run 98's byte for byte (DEF and
netlist). The top was not run with `--release`, as the die stays open.
`runs/signoff.csv` holds run 98's figures: run 98 recorded them in its
clone, and the file in the tree was written by a `--record` sign-off of
the same top layout (run 99), whose figures equal run 98's, beside the
partition's figures of run 87, which equal them too.

| figure | release 1.3 (run 69) | release 1.4 (runs 96 and 98) |
|---|---|---|
| chip power on the sustained-pulse window | 105.74 mW | 106.13 mW (goal at most 125.19) |
| partition power | 21.91 mW | 21.97 mW |
| static IR drop, partition / top | 0.066% / 0.529% | 0.046% / 0.531% |
| core clock skew, every sink of both levels, slow / fast | 0.577 / 0.257 ns | 0.534 / 0.321 ns |
| core clock insertion, slow / fast | 3.75 / 1.60 ns | 3.819 / 1.679 ns |
| lanes, both corners | every lane within budget | every lane within budget |
| partition setup / hold, func, slow | +0.068 / +0.284 ns | +0.051 / +0.265 ns |
| partition hold, func, fast | +0.062 ns | +0.048 ns |
| partition view's least period for `core_clk`, slow | 6.383 ns | 6.361 ns |
| top setup / hold, func, slow | +0.271 / +0.265 ns | +0.314 / +0.310 ns (hold at fast +0.049 ns) |
| flat timing, func: setup slow; hold slow / fast | +0.067; +0.265 / +0.057 ns | +0.137; +0.265 / +0.048 ns |
| spare groups, partition / top | none | 41 / 59 (2.5% / 4.2% of the cells' area) |
| partition outline | 929,593 um2 | 929,593 um2 |
| coverage, partition / top (lines / branches) | 99.79 / 99.75%, 99.60 / 98.89% | 99.79 / 99.75%, 99.61 / 98.89% |
| mutants, partition / top (all / control) | 93.3 / 90%, 86.7 / 95% | 93.3 / 95%, 86.7 / 95% |

Closed in this release:

- The partition view's minimum period: 6.361 ns at the slow corner (run
  85; 6.462 in run 75). It follows the banks' read paths alone, where the
  banks came 0.29 ns behind their read flops; the read flops, the
  dechirp's product and sum stages are now aimed 0.10 ns after the
  ungated flops' mean, and the banks keep their 0.1 ns lead (runs record).
- A trigger held high through `rst_n` no longer counts as ignored, and a
  trigger that rises just after `rst_n` rises is seen (DR-51).
- The lane enables are taken as a set (DR-52).
- The trigger's synchroniser is a `sync_2ff` again, so the flow's scan
  order, chain split and checks take its first stage as they take every
  other (DR-55). The floorplan and scan check holds the flop that takes
  the `trigger` pad to be a synchroniser's first stage, and each first
  stage on a chain to sit directly ahead of the scan flop that it feeds;
  it fails release 1.4's earlier placed top on the first of these, and
  two broken copies of the new one each on its own item (runs record,
  `runs/26-trigger-wrapper-signoff.rst`). The top's routed repair aims
  hold at 0.1 ns, which the extraction's min-RC scaling needs at the fast
  corner (run 96).
- `rst_n` has an input delay at the top in both modes, so its bounds are
  timed; flat timing has no unconstrained endpoint in any mode (DR-53).
- An own check that fails now fails `make signoff` and the landing checks:
  no row of `tb/pending` passes a check.
- The bench `tb/trigger_lane_tb.sv` (`make trigger-lane-check`,
  `trigger-lane-gates`): a trigger held high through `rst_n` and through
  the core soft reset for 50 to 400 cycles, triggers rising 0 to 12 cycles
  after `rst_n`, and the switch from lanes 0 and 1 to 2 and 3 with each
  lane enable bit held one cycle late, the trigger swept over 13 core
  edges. It fails on the sources and on a netlist before the mends on
  exactly the two faults (9 errors) and passes on release 1.4's sources and
  routed top; the write bench likewise fails on release 1.3's sources and
  top and passes on release 1.4's.
  Both are the top configuration's extra benches.
- The partition's timing ECO sizes a clock driver whose pin is over
  0.25 ns of slew at the slow corner (a lockup latch's leaf in run 80).
- The interface, specification and integration notes give the outcomes
  that a reader could not work out: partition `STATUS.busy`, the first
  trigger after a pulse, `late_lanes` after a lane reset abort, the ring
  edge at which a write acts, the trigger's low time, each clock's allowed
  range and the converter clocks' 0.8% mismatch with its derivation,
  when capture drops a replica write, when `aborted` clears, a replica
  write meeting a read while `core_clk` is stopped, when a kept `MEM_ADDR`
  is read, and writes while `core_clk` is stopped; the documents state
  the present design alone.

Open, with its figure and cause:

- The die is 8.50 mm2 against 7 mm2 (`tb/pending`), as in release 1.3.
- By the design file's own bench alone, which is what a `--release` run
  counts, the top's all-modules mutant figure is 83.3% against 85%, as in
  release 1.3; the extra benches, which reach inside the design, bring it to
  86.7% (*Garfish-PPC mutant survivors*). The top was not run with
  `--release`, which the die alone would fail.

Weaknesses that pass but are thin or untested:

- The late-bit cases of the trigger and lane bench reach the RTL's
  synchroniser through a probe bound into `top_regs`, and the netlists'
  flops by name; the flattened copy that the mutant runs simulate has
  neither, so there the bench runs its trigger cases alone and says so.
  The sweep covers one direction of change (lanes 0x3 to 0xC) and one bit
  late by one cycle; two late bits and a change during a pulse are not run.
- The converter clocks' allowed mismatch and the clocks' lower limits are
  derived, not simulated at the bounds' edges with delays (integration
  notes, Clock limits).
- The lane start detector in the partition keeps its synchroniser and
  history reset to 1: the sequencer raises a lane's start only once the
  lane's FIFO write side is active, after the synchroniser holds the
  start's own level (specification, Pulse sequencing); no bench drives a
  start in the lane's first cycles after its reset, which the design
  cannot do.
- If `core_clk` is stopped while `rst_n` is low, the trigger's flops keep
  the pad's level from before the stop, and a change of the pad meanwhile
  can count as one edge when the clock runs; the reset asks for every
  clock running.
- The weaknesses of release 1.3 that this release does not change stand:
  the gates' test enables (DR-40), the gates not proved by the gate proof,
  the FIFO checks' first cycle from one random start (DR-46), and no
  derating of the current limits to 125 C.

## Release 1.3 (signed off at `5d28c42`)

Release 1.3 takes the chip's power down at the same clocks, function and
targets, by gating the core clock of every unit while it waits. Power and
IR drop are judged over the workload's eight sustained pulses, where the
core clock runs at its full rate (239,118.625 to 340,203.025 ns of the run,
the testbench's own times, which `make power-window` checks). On that
window release 1.2 drew 147.28 mW at the chip, four partitions of 29.13 mW
and the top's own 30.77 mW (baseline record, run 62); release 1.3 draws
105.74 mW, 28.2% down (run 69), against a goal of at most 125.19 mW,
15% down, in each level's configuration.

The change is `power/release_1_3.patch` on release 1.2's sources, which
`make` applies to a copy under `build/power/src`: 18 clock gates in each
partition (12 of them new) and 6 at the top, each a `clock_gate` with
`test_mode` as its test enable, so that the shift mode still clocks every
register from the core clock pad (*Garfish-PPC specification*, Clock
gates). Each gate whose registers have an asynchronous reset is also open
while that reset is active. The largest consumers and their causes are in
the baseline record. Release 1.3 is a full implementation of both levels
(`flow/power.mk`, `build/power`) with the same flow, whose clock tree
stages balance the gated branches at both levels (floorplan notes, Clock
trees), whose partition ends in a timing ECO, and whose views and flat
timing take OpenROAD's extraction scaled as sign-off's corners are.
`make power-handoff-views` builds its hand-off. Release 1.2 stays as it
was signed off: `make eco` rebuilds its layouts and `make signoff-eco` its
sign-off.

Release 1.3 is signed off at commit `5d28c42`. From a clean checkout of
that commit, `make signoff SIGNOFF_ARGS="--record -j 4"` at eight threads
(`make signoff-power` since release 1.4)
(run 69) built both levels and the hand-off and ran the sign-off command
and every own check on them: the partition SIGNOFF PASS (29 checks), the
top SIGNOFF PASS (30 checks), and every own check passed, the grid's current density
among them. The partition's `--release` run, a run of its own after run
69's record, gave SIGNOFF PASS with 30 checks (run 70). The figures are in
`runs/signoff.csv` and the release record (`runs/23-power-signoff.rst`).
Coverage (lines / branches) is 99.79 / 99.75% at the partition and
99.60 / 98.89% at the top with the clock gate check's extra bench (99.58 / 99.00%
at the partition by the design's own bench, as `--release` counts);
mutants are 93.3 / 90% at the partition and 86.7 / 95.0% at the top (all
modules / control).

| figure, sustained-pulse window | release 1.2 (run 62) | release 1.3, run 64 | release 1.3, run 69 |
|---|---|---|---|
| chip power, the top's figure with the four partitions | 147.28 mW | 105.41 mW | 105.74 mW (28.2% down; goal at most 125.19) |
| partition power | 29.13 mW | 21.81 mW | 21.91 mW (goal at most 24.76) |
| top's own cells | 30.77 mW | 18.17 mW | 18.11 mW |
| static IR drop, partition / top | 0.062% / 1.137% | 0.060% / 0.686% | 0.066% / 0.529% |
| grid current density, worst against the LEF's limit, partition / top | 0.536 / 1.771 (fails) | 0.526 / 1.256 (fails) | 0.557 / 0.778 |
| core clock skew, every sink of both levels, slow / fast | 0.350 / 0.148 ns (run 61) | 0.509 / 0.214 ns | 0.577 / 0.257 ns |
| core clock insertion, slow / fast | 3.32 / 1.35 ns (run 61) | 3.68 / 1.49 ns | 3.75 / 1.60 ns |
| lanes, both corners | every lane within budget (run 61) | every lane within budget | every lane within budget |
| instances (sign-off count), partition / top | 22,011 / 15,315 (run 61) | 21,454 / 15,180 | 21,657 / 15,220 |
| partition outline | 930,823 um2 | 927,953 um2 | 929,593 um2 (goal at most 931,200) |

| timing, sign-off worst slack (ns) | release 1.2 (run 61) | release 1.3, run 64 | release 1.3, run 69 |
|---|---|---|---|
| partition setup, func, slow / typical / fast | +0.199 / +1.055 / +1.367 | -0.012 / +0.727 / +1.136 | +0.068 / +0.811 / +1.200 |
| partition hold, func, slow / typical / fast | +0.293 / +0.134 / +0.019 | +0.284 / +0.149 / +0.062 | +0.284 / +0.155 / +0.062 |
| partition setup, shift, slow / typical / fast | +6.487 / +7.394 / +7.915 | +5.510 / +6.770 / +7.458 | +6.039 / +7.139 / +7.746 |
| top setup, func, slow / typical / fast | +0.141 / +2.512 / +2.343 | +0.231 / +2.298 / +2.273 (minimum period at the partitions' pins: -0.020) | +0.271 / +2.375 / +2.329 |
| top hold, func, slow / typical / fast | +0.235 / +0.171 / +0.095 | +0.326 / +0.182 / +0.092 | +0.265 / +0.198 / +0.057 |
| flat timing, func: setup slow; hold slow / fast | +0.136; +0.231 / +0.051 | -0.020; +0.296 / +0.080 | +0.067; +0.265 / +0.057 |

Every mission target holds but the die area: 155 MHz is met at both
levels, in every mode and corner, and in flat timing; every lane's budgets
at both corners, the core clock's insertion and skew over all 13,024 sinks
(with 0.023 ns of the skew budget left), the IR drop, the transform (584
cycles) and pulse interval (1,959) figures and the partition's outline at
62% are met. The partition's hold at sign-off is +0.062 ns (release 1.2:
+0.019).

Closed in this release (release record, `runs/23-power-signoff.rst`):

- The top's gate-level runs from the simulator's second random start: a
  held result toggle behind a closed gate kept its start value through a
  reset that was low from time zero. Every gate whose registers have an
  asynchronous reset now opens during that reset, and `make
  power-gate-reset-check` proves it for every gate of both levels' netlists
  (it failed at the ten such gates of run 64's netlists; DR-45).
- The partition's setup and flat timing: the CORDIC's shifts select on a
  one-hot count; the views, flat timing and hand-off SPEFs come from the
  extractor that sign-off runs, scaled as its corners are, where the
  router's own extraction had read the partition 0.09 ns slower than its
  sign-off; and a timing ECO is the partition's last stage.
- The top's minimum period and levels check, which carried the partition's
  miss.
- The top's mutant survivor 3 (a gate held open): a bench check holds every
  gate's clock to the specification's table (`tb/gate_clock_check.sv`,
  `make gate-clock-check`, and an extra bench of both configurations);
  the top's figure is 86.7% with it.
- The top grid's via current density: TopMetal2 feeds from the ring to the
  band's ends, found by the grid script; the worst via now stands at
  0.778 of the technology LEF's limit.
- Release 1.2 rebuilt from this release's commit gives its ECO databases'
  DEFs byte for byte (run 71, commit `5d28c42`; also from `f93dac2` and `4949d33`).

Open, with its figure and cause:

- The die is 8.50 mm2 against 7 mm2 (`tb/pending`). The kit's SRAMs are
  half again as large as the requirements assumed, so a 7 mm2 die leaves
  no room for the four partitions at 62% (die area record, runs 39a to
  39d).

Weaknesses that pass but are thin or untested:

- The core clock skew margin is 0.023 ns (0.577 against 0.6 ns at
  slow), against 0.091 ns in run 64 and 0.25 ns in release 1.2: the
  dechirp's product stage, aimed 0.25 ns late for the paths into it, holds
  the latest sinks. Bringing it 0.05 ns earlier, which its paths allow, was
  not run (release record).
- By the design file's own bench alone, which is what a `--release` run
  counts, the top's all-modules mutant figure is 83.3% against 85%; the
  clock gate check runs as an extra bench, since the command's bench may
  not reach inside the design. The top was not run with `--release`.
- The partition's mutant 92 of run 68's draw (`phase_ready` never reset)
  survived the bench and four random starts of the extra bench; the
  control figure, 90%, met its limit with it. Release 1.4 adds a workload
  run from a random power-up state to the extra bench, which kills it
  (mutant survivors document).
- The new gates take `test_mode` as their test enable, as release 1.1's
  gates did, so scan capture never observes their enables (DR-40).
- Seven of the new gates are not proved by the gate proof: the read word
  and twiddle gates, whose use rests on the transform's schedule, and the
  five stage gates that are their registers' only load enable; the
  testbench's results and the clock gate check cover them.
- From one of ten random starts of a diagnostic run (run 66), the
  partition FIFO's own checks fire in the first clock edge, before the
  reset synchroniser's flops, which start at 1 there, are cleared; on
  silicon the synchroniser holds its output low from power-up. A
  simulation-only guard is refused by the sign-off command's design check,
  so the checks are unchanged (DR-46); the command's own starts and ten
  random starts of the chip bench's reset run pass.
- No derating of the current limits to 125 C is applied.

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

The figures below come from the runs named beside them (records in `runs/`),
for release 1.4's layout unless the row says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat setup +0.137 ns, hold +0.265 ns slow, +0.048 ns fast; partition sign-off +0.051 / +0.048 ns, its view's least period 6.361 ns (run 85); top sign-off +0.314 / +0.049 ns | run 98, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` (run 98) |
| pulse interval | at most 2,000 cycles | 1,959 | bench, `+test=workload` (run 98) |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` (run 98) |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | the partition 21,657 as sign-off counts them, spares not counted; the top 15,171, and 101,799 for both levels | run 98, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | die area record |
| utilization | 62% | partition 62% at the synthesized netlist with scan, the measure that sizes the outline (929,593 um2); 68.7% placed with spares, fill aside, as sign-off counts it | run 98, outline stage and sign-off |
| lane clock insertion | at most 3.5 ns | 3.06 to 3.09 ns slow, 1.45 to 1.46 ns fast | run 98, lane report |
| lane data-to-clock spread | at most 1.0 ns | 0.66 to 0.76 ns slow, 0.44 to 0.46 ns fast | run 98, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.68 ns, hold 2.31 ns | run 98, lane report |
| core clock insertion | at most 5.9 ns | 3.819 ns slow, 1.679 ns fast | run 98, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.534 ns slow, 0.321 ns fast, over 13,032 sinks | run 98, core clock budget |
| static IR drop, on the sustained-pulse window | 1.5% a level | partition 0.046%, top 0.531% | run 98, sign-off |
| power on the sustained-pulse window | release 1.3's goal, at most 125.19 mW, and within 2% of its 105.74 mW | the chip 106.13 mW, 0.4% over release 1.3; the partitions draw 21.97 mW each (21.91 in release 1.3) | run 98, sign-off |
| equivalence of the routed netlists | equal to the RTL | both levels' netlists equivalent to their RTL (release 1.3's partition sources, release 1.4's top), `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 98 |
| sign-off | SIGNOFF PASS | one `make signoff` run: partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), every own check passing; the partition with `--release` (30 checks, run 92, the same partition layout) | run 98, `runs/signoff.csv` |

RTL freeze was declared at commit `096faff`. Release 1.1's one RTL change
since, the lane inputs' edge trim, names the failing lane report of run 40
in its commit; release 1.2's change is the ECO patch, release 1.3's the
clock gate patch and release 1.4's the write refusal patch and the
crossing patch.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the bit-accurate reference model |
| `tb/` | the chip testbench, its models of kit cells (`tb/models/`), the scan shift bench, the clock gate check, the bench of writes with the core in reset, the bench of the trigger after a reset and the lane enable crossing, and the list of open items (`tb/pending`) |
| `tests/` | unit benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan, clock and extraction scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `power/` | release 1.3's clock gate patch |
| `eco/` | release 1.2's ECO patch and scripts; release 1.4's write refusal patch, and the spare cell ECO scripts and logic that made it as a metal-only change at commit `98f9769` |
| `release/` | release 1.4's trigger and lane enable patch |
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

It runs `scripts/landing_checks.sh` on release 1.4. Both levels are built
at full size through detailed routing to GDS (`make spare-place`,
`spare-route-check`, `spare-gds` and so on: `make spare-TARGET` runs any
flow target or own check on release 1.4), with the early sign-off run on
each placed level, the floorplan and scan check, the route check of both
levels, the TopMetal2 spacing check, the spare report, equivalence of each
routed netlist with its RTL, the scan shift run through all six chains,
the clock gate reset check, the write bench and the trigger and lane bench
on the routed netlists and on tops synthesized before each mend, flat
timing across both levels, the core clock budget and the per-lane report,
and the pad order and the hand-off's negative test follow. Each own check
has its failing copy, and each must pass. Beside them, in a process of its
own whose log is `build/landing/function.log`, run the lock comparison,
the unit benches, the four-state unknown-output run, the sign-off groups
lock, design, bench, coverage and mutants on the newest sources of each
level (`make function-release`: release 1.3's patched sources for the
partition, which release 1.4 leaves as they are, and release 1.4's for the
top), the write bench and the trigger and lane bench on the sources before
and after the mends, the power window check and the clock gate proof and
bench check, each with its failing copy. On a clean clone of commit
`4a8a904`, with an empty HOME, the whole run took 27 minutes 30 seconds at
eight threads, 42 steps passed and none failed, and its routed DEFs and
netlists equal those that were signed off byte for byte (run 100). The aim
is 30 minutes; the
sign-off groups with mutants at both levels, which run beside the layout
steps, take most of it.

Of releases 1.1 to 1.3, CI still runs the unit benches and the four-state
run, which test the modules in `rtl/` as release 1.1 has them, and the power
window check of release 1.2's and 1.3's window configurations on their
patched sources. It no longer builds their layouts or runs their sign-off
groups: `make function`, `make function-eco` and `make function-power` run
those groups, `make route`, `make eco` and `make power` build their
layouts, and `make signoff-eco` and `make signoff-power` repeat their
sign-offs.

`make signoff` builds release 1.4 at both levels with the hand-off, runs
the sign-off command on `signoff/garfish_chan_spare.toml` and then, since
the top's LVS takes the partition as clean only once it is signed off, on
`signoff/garfish_top_spare.toml`, and every own check on the same layouts
beside them, the density checks of both chip layouts and the failing copy
among them (about half an hour each), and then the grid's current density
on each sign-off run's own drop analysis (`make
release-current-density`). `make signoff SIGNOFF_ARGS=--record` records
the figures after a change that moves them. Other targets: `make bench`
(the chip bench in Verilator), `make bench-four-state` and `make
outputs-four-state` (four-state runs, `tools/`), `make spare-chan` and
`make spare-top` (release 1.4's levels), `make spare-report`, `make
reset-write-check` and `make trigger-lane-check` (the two benches on
release 1.4's sources), `make handoff` (the hand-off views and their
manifest under `build/handoff/`), `make power-window`, `make
gating-proof`, `make gate-clock-check` and `make fill-timing` (flat timing
with and without the metal fill's coupling, on release 1.1's layout).

Equivalence (`make spare-equivalence`) compares
each routed netlist with its RTL with `scan_en` and `test_mode` held at 0,
their functional values, so the test logic is not proved by it. The scan
shift run (`make spare-scan-shift`) covers the
six chains through the routed netlists instead.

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
  they are equivalent (*Garfish-PPC mutant survivors*). Release 1.3's
  partition mutant 92 is killed by the partition's extra bench from a random
  power-up state. The top's all-modules figure is 83.3% by the design
  file's own bench alone, which is what a release run counts, and 86.7%
  with the extra benches. The lane inputs' edge trim is kept out of the
  draw as a delay line, and the lane report measures it.
- The hand-off's constraints are generated with the partition's port delays
  as numbers, since the flow's constraints call a procedure of the sign-off
  command for them; `make handoff` reads each generated file alone.
