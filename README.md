# Garfish-PPC

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter in IHP SG13G2. Four 10-bit I/Q converter lanes enter
four hardened channel partitions (`garfish_chan`), which dechirp each pulse and
transform it with a 256-point block-floating-point FFT. The padded top
(`garfish_top`) broadcasts the replica, holds the transpose buffer and runs an
8-point spatial FFT, so that every pulse gives each channel's delay and phase
and the angle of arrival. A 4-bit register ring carries configuration and
results from chip to chip.

<img src="doc/images/garfish_top_writes.png" width="320" alt="release 1.4: the chip with its spare cell groups, the ECO's in red">

## Release 1.4

Release 1.4 makes one functional fix after the base layers, with metal
alone. Its base is release 1.3's sources and flow, implemented afresh at
both levels with groups of spare cells (`flow/spare.mk`, `build/spare`):
41 groups in each partition and 52 at the top (54 in the first build),
each of 21 cells and 259
um2, placed after global placement on a regular grid over the core rows
and on a finer grid over the register and control modules (*Garfish-PPC
floorplan*, Spare cells). The fix is `eco/release_1_4.patch`: the top
refuses `TIMEOUT` and `REP_DATA_LO` writes while the ring sees the core in
reset, where release 1.3 took them on a toggle that the core's reset held
still, and lost it when an even number came (DR-37; *Garfish-PPC interface*, Resets
and the handshake). `MEM_ADDR` needed no fix. The ECO (`flow/writes.mk`,
`eco/spare_eco.tcl`, `build/writes`) splices the change into the base's
routed and filled top on ten spares, with no cell added, removed or moved,
27 nets routed again and TopMetal1, TopMetal2 and their vias unchanged,
which the ECO configuration's frozen section proves against the base's
layout (runs record, `runs/24-spare-eco.rst`). `make handoff` builds the
hand-off from the ECO's layout. Releases 1.2 and 1.3 stay buildable: `make
eco` and `make power` rebuild their layouts, `make signoff-eco` and `make
signoff-power` their sign-offs.

Release 1.4 is not signed off. From a clean checkout of commit `660da95`,
`make signoff SIGNOFF_ARGS=--record` at eight threads built both base
levels and the ECO (run 75); a fault of the hand-off's make stopped it and
rebuilt the top flow over the ECO's folder, and after its fix (`2f4622f`,
which changes `flow/writes.mk` alone) the same clone went on from its base
layouts, which it left as they were, and remade the ECO, whose layout
equals the working build's byte for byte. The base partition is SIGNOFF
PASS with 29 checks, and with `--release` SIGNOFF PASS with 30 checks (run 76). The two top
configurations were run again after the partition, since the top's LVS
takes the partition as clean only once it is signed off, and had not ended
at this commit: the base top had passed 25 groups and failed none, the ECO
had passed 26 and failed electrical (a fanout, below). The first run of
the base top failed, among the groups it finished, only LVS, for the
order, and the minimum period that the base partition's timing view gives its
clock pin (6.462 ns against 6.45 at the slow corner, `tb/pending`), which
the ECO's configuration shares; and the core
clock's skew gives back 0.012 ns, not the 0.05 ns asked. Release 1.3's
layouts rebuilt from `2f4622f` equal run 69's byte for byte (run 77).

| figure | release 1.3 (run 69) | release 1.4 base (run 75) | release 1.4 ECO (run 75) |
|---|---|---|---|
| chip power on the sustained-pulse window | 105.74 mW | not ended at this commit | not ended at this commit |
| partition power | 21.91 mW | 21.97 mW | 21.97 mW (the base partition) |
| static IR drop, partition / top | 0.066% / 0.529% | 0.046% / not ended at this commit | 0.046% / not ended at this commit |
| core clock skew, every sink of both levels, slow / fast | 0.577 / 0.257 ns | 0.565 / 0.306 ns | 0.565 / 0.306 ns (the new flops are on the ring clock) |
| core clock insertion, slow / fast | 3.75 / 1.60 ns | 3.93 / 1.73 ns | 3.93 / 1.73 ns |
| lanes, both corners | every lane within budget | every lane within budget | every lane within budget |
| partition setup / hold, func, slow | +0.068 / +0.284 ns | +0.055 / +0.268 ns | the base's |
| partition hold, func, fast | +0.062 ns | +0.051 ns | the base's |
| top setup / hold, func, slow | +0.271 / +0.265 ns | not ended at this commit | not ended at this commit |
| flat timing, func: setup slow; hold slow / fast | +0.067; +0.265 / +0.057 ns | +0.040; +0.207 / +0.052 ns | +0.040; +0.207 / +0.052 ns (one unconstrained endpoint in shift, listed) |
| spare groups, partition / top | none | 41 / 52 (2.5% / 3.8% of the cells' area) | 10 spares used at the top |
| partition outline | 929,593 um2 | 929,593 um2 | 929,593 um2 |
| coverage, partition (lines / branches) | 99.79 / 99.75% | 99.79 / 99.75% | the base's |
| mutants, partition (all / control) | 93.3 / 90% | 93.3 / 95% | the base's |

Closed in this release:

- Spare cells at both levels, placed by a flow script after global
  placement, gates and ties dont_touch and flops free, with a report of
  each level's spares and their reach from every register that fails on a
  copy without one group (`make spare-report`, `spare-report-bad`).
- The writes lost with the core in reset (DR-37): refused and read back
  for `TIMEOUT` and `REP_DATA_LO`, taken once the core runs for
  `MEM_ADDR`; a bench of its own (`tb/reset_write_tb.sv`) fails on the
  base's sources and netlists and passes on release 1.4's; a reading of
  the fix by a reader who had no part in it found that synthesis builds the
  replica word's decode twice, so the ECO gates the write strobe (DR-47 to
  DR-50).
- The metal-only ECO on the base's routed, filled top, with its frozen
  base layers, ports, pins, outline and grid layers, equivalence with the
  patched RTL, the scan shift run, flat timing, the core clock budget and
  the lane report on its layout.
- The partition's mutant 92 (`phase_ready` never reset): a workload run
  from a random power-up state in the partition's extra bench kills it.
- Release 1.3's layouts rebuilt from this release's commit `2f4622f`:
  both levels' routed DEFs equal run 69's byte for byte (run 77).

Open, with its figure and cause:

- The minimum period of the base partition's timing view at its clock
  pin, 6.462 ns against 6.45 at the slow corner (-0.012 ns at the four
  partition pins in both top configurations), where release 1.3's view gave
  6.383 and the partition's own sign-off reads +0.055 ns of setup. A timing
  ECO aimed 0.15 ns up did not move it, and the path that sets it was not
  found (`tb/pending`, runs record).
- The core clock's skew margin is 0.035 ns (0.565 of 0.6 at slow), 0.012 ns
  more than release 1.3's, against the 0.05 ns asked. Run 73 had given back
  0.053 ns before the test_mode drivers were sized; the partitions nearer
  the core clock's root are 0.07 ns early, and the top's bank clock pins
  are now the earliest sinks (runs record).
- The ECO's flat timing has one unconstrained endpoint in shift mode, the
  new synchroniser's first stage, whose core reset test mode bypasses to
  the static `rst_n` pad (`tb/pending`).
- The ECO taps the ring node's address flops directly for its address
  compare, and `u_ring_node.reg_raddr[2]` now drives 10 pins against the
  kit's fanout limit of 8 (ECO sign-off, electrical; `tb/pending`). The
  compare should take the bit behind one of the groups' spare buffers.
- Neither top configuration is signed off, for the items above; the
  partition's `--release` run is SIGNOFF PASS (run 76).
- The die is 8.50 mm2 against 7 mm2 (`tb/pending`), as in release 1.3.

Weaknesses that pass but are thin or untested:

- The ECO's flops are spares, which join no scan chain, so the scan test
  does not cover the synchroniser and its gate (floorplan notes, Spare
  cells).
- With `core_clk` stopped after the core has left reset, two `TIMEOUT` or
  `REP_DATA_LO` writes still cancel (DR-49); the interface states it.
- The router's wires of the ECO reach Metal5 on this base, so the ECO
  changes the masks of Metal1 to Metal5 and their vias; holding Metal5 too
  was tried and given up (runs record).
- The partitions nearer the core clock's root see their sinks 0.071 ns
  earlier than the other two; the top's branch balance, on the flow's own
  extraction, read them 0.029 ns apart and added no buffer.
- The ECO configuration's frozen section cannot list the used spares
  under `except`: the sign-off command counts no change for a spare that
  keeps its cell and place, and fails an entry that matches none. They are
  named in the section's comment and in the runs record.
- The weaknesses of release 1.3 listed below that this release does not
  change stand: the gates' test enables (DR-40), the gates not proved by
  the gate proof, the FIFO checks' first cycle from one random start
  (DR-46), and no derating of the current limits to 125 C.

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
for release 1.4's base and ECO unless the row says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat setup +0.040 ns, hold +0.207 ns slow, +0.052 ns fast; partition sign-off +0.055 / +0.051 ns; top: sign-off not ended at this commit | run 75, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` (run 75) |
| pulse interval | at most 2,000 cycles | 1,959 | bench, `+test=workload` (run 75) |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` (run 75) |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | the partition 21,657 as sign-off counts them, spares not counted; the top's, not ended at this commit | run 75, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | die area record |
| utilization | 62% | partition 62% at the synthesized netlist with scan, the measure that sizes the outline (929,593 um2); 64.0% placed, 65.2% with the spares | run 75, outline stage and floorplan check |
| lane clock insertion | at most 3.5 ns | 3.06 to 3.09 ns slow, 1.45 to 1.46 ns fast | run 75, lane report (base and ECO alike) |
| lane data-to-clock spread | at most 1.0 ns | 0.62 to 0.78 ns slow, 0.44 to 0.45 ns fast | run 75, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.68 ns, hold 2.28 ns | run 75, lane report |
| core clock insertion | at most 5.9 ns | 3.93 ns slow, 1.73 ns fast | run 75, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.565 ns slow, 0.306 ns fast, over 13,024 sinks | run 75, core clock budget |
| static IR drop, on the sustained-pulse window | 1.5% a level | partition 0.046%, top not ended at this commit | run 75, sign-off |
| power on the sustained-pulse window | release 1.3's goal, at most 125.19 mW, and within 2% of its 105.74 mW | the chip's figure: sign-off not ended at this commit; the partitions draw 21.97 mW each (21.91 in release 1.3) | run 75, sign-off |
| equivalence of the routed netlists | equal to the RTL | the base's netlists equivalent to release 1.3's patched RTL, the ECO's top to release 1.4's, `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 75 |
| sign-off | SIGNOFF PASS | partition SIGNOFF PASS (29 checks) and with `--release` (30 checks); base top and ECO not ended at this commit (see Release 1.4) | run 75 and 76, `runs/signoff.csv` |

RTL freeze was declared at commit `096faff`. Release 1.1's one RTL change
since, the lane inputs' edge trim, names the failing lane report of run 40
in its commit; release 1.2's change is the ECO patch, release 1.3's the
clock gate patch and release 1.4's the write refusal patch.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the bit-accurate reference model |
| `tb/` | the chip testbench, its models of kit cells (`tb/models/`), the scan shift bench, the clock gate check, the bench of writes with the core in reset and the list of open items (`tb/pending`) |
| `tests/` | unit benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan, clock and extraction scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `power/` | release 1.3's clock gate patch |
| `eco/` | release 1.2's ECO patch and scripts, and release 1.4's patch, spare cell ECO scripts and the logic it splices in |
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

It runs `scripts/landing_checks.sh` on release 1.4. The base is built at
both levels at full size through detailed routing to GDS (`make
spare-place`, `spare-route-check`, `spare-gds` and so on: `make
spare-TARGET` runs any flow target or own check on the base), with the
early sign-off run on each placed level, the floorplan and scan check, the
route check of both levels, the TopMetal2 spacing check, the spare report,
equivalence of each routed netlist with its RTL, the scan shift run
through all six chains, the clock gate reset check, flat timing across
both levels, the core clock budget and the per-lane report. The ECO is then
made on the base's top (`make writes-top`), with its route check,
equivalence with the patched RTL, scan shift run, the write bench on its
netlist and on the base's, flat timing, the core clock budget and the lane
report, and the pad order and the hand-off's negative test follow. Each own
check has its failing copy. Beside them, in a process of its own whose log
is `build/landing/function.log`, run the lock comparison, the unit benches,
the four-state unknown-output run, the sign-off groups lock, design,
bench, coverage and mutants on the newest sources of each level (`make
function-release`: release 1.3's patched sources for the partition, which
release 1.4 leaves as they are, and release 1.4's for the top), the write
bench on both releases' sources, the power window check and the clock gate
proof and bench check, each with its failing copy. A failing own check
passes only while `tb/pending` lists it. On a clean clone of commit `3dc8355`,
with an empty HOME, the whole run took 52 minutes 26 seconds at eight
threads (run 78), with the release's sign-off runs sharing the machine:
42 steps passed and 2 failed, the ECO's route check, which read an
overflow figure that the ECO's incremental global route does not print,
and the ECO's flat timing, whose views pulled in release 1.1's layouts and
which has one unconstrained endpoint in shift mode. Both are mended
(`f74c972`, `bacb14a`, `7a507e6`), and the two steps then passed on the
same clone (the flat timing as a listed miss). Release 1.3's CI took 52
minutes 50 seconds; the aim is 30 minutes, and the sign-off groups with
mutants at both levels, which run beside the layout steps, take most of
it.

Of releases 1.1 to 1.3, CI still runs the unit benches and the four-state
run, which test the modules in `rtl/` as release 1.1 has them, and the power
window check of release 1.2's and 1.3's window configurations on their
patched sources. It no longer builds their layouts or runs their sign-off
groups: `make function`, `make function-eco` and `make function-power` run
those groups, `make route`, `make eco` and `make power` build their
layouts, and `make signoff-eco` and `make signoff-power` repeat their
sign-offs.

`make signoff` builds release 1.4's base at both levels and its ECO, with
the hand-off from the ECO's layout, runs the sign-off command on
`signoff/garfish_chan_spare.toml`, `signoff/garfish_top_spare.toml` and
`signoff/garfish_top_writes.toml` side by side, and every own check on the
same layouts, the density checks of both chip layouts and the failing copy
among them (about half an hour each), and then the grid's current density
on each sign-off run's own drop analysis (`make release-current-density`).
`make signoff SIGNOFF_ARGS=--record` records the figures after a change
that moves them. Other targets: `make bench` (the chip bench in
Verilator), `make bench-four-state` and `make outputs-four-state`
(four-state runs, `tools/`), `make spare-chan`, `make spare-top` and `make
writes-top` (release 1.4's levels and ECO), `make spare-report`, `make
reset-write-check` (the write bench on release 1.4's sources), `make
handoff` (the hand-off views and their manifest under `build/handoff/`),
`make writes-picture`, `make power-window`, `make gating-proof`, `make
gate-clock-check` and `make fill-timing` (flat timing with and without the
metal fill's coupling, on release 1.1's layout).

Equivalence (`make spare-equivalence`, `make writes-equivalence`) compares
each routed netlist with its RTL with `scan_en` and `test_mode` held at 0,
their functional values, so the test logic is not proved by it. The scan
shift run (`make spare-scan-shift`, `make writes-scan-shift`) covers the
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
  they are equivalent (*Garfish-PPC mutant survivors*); one of release
  1.3's partition draw, 92, has neither (Weaknesses, above). The
  top's release 1.2 draw has one equivalent survivor more than release
  1.1's, which lowers its control figure (Open, above). The
  lane inputs' edge trim is kept out of the draw as a delay line, and the
  lane report measures it.
- The hand-off's constraints are generated with the partition's port delays
  as numbers, since the flow's constraints call a procedure of the sign-off
  command for them; `make handoff` reads each generated file alone.
