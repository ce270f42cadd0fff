# Garfish-PPC

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter in IHP SG13G2. Four 10-bit I/Q converter lanes enter
four hardened channel partitions (`garfish_chan`), which dechirp each pulse and
transform it with a 256-point block-floating-point FFT. The padded top
(`garfish_top`) broadcasts the replica, holds the transpose buffer and runs an
8-point spatial FFT, so that every pulse gives each channel's delay and phase
and the angle of arrival. A 4-bit register ring carries configuration and
results from chip to chip.

<img src="doc/images/garfish_top_routed.png" width="320" alt="routed chip">

## Release 1.1

Release 1.1 is the design and layout of commit `c62fe86`; the commits after
it add only its records and notes. From a clean checkout of that commit,
`make signoff` (run 59) rebuilt both levels and ran every own check. Its two
sign-off runs stopped at once, because the command takes `--record` and
`--release` only in runs of their own, so each level was then run by hand on
that build, the partition first: with `--record` (figures in
`runs/signoff.csv`), and the partition again with `--release` (release
record, `runs/19-release-signoff.rst`).
The partition is signed off: SIGNOFF PASS, 29 checks in the record run,
and 30 with the release bars (`--release`). The chip is signed off: SIGNOFF
PASS, 30 checks in its record run. It was not run with `--release`, since
the die's 7 mm2 target stays open at the chip (below); the command does not
judge the die. Every own check passes.

Closed in this release:

- The chip's mutant figure. The lane inputs' edge trim is declared to the
  sign-off command as a delay line, whose delays are its function, at both
  levels; the lane report measures them. The interface now gives
  `CAPTURE_CYCLES`, `PULSE_CYCLES`, `XFORM_CYCLES` and the `TIMEOUT`
  boundary exactly, the testbench compares them on every pulse, and a run
  restarts the ring clock in each core cycle around a result. The top's
  figures are 86.7% of all modules and 95% of control logic, the
  partition's 96.7% and 90% (*Garfish-PPC mutant survivors*).
- The core clock's skew. After detailed routing a scripted stage sets the
  delay in front of each bank clock pin, each gated branch and the top's own
  tree on the extracted wires (DR-28): 0.350 ns at slow and 0.148 ns at fast
  over all 12,926 sinks of both levels, against 0.511 and 0.221 in release
  1.0, and 0.31 to 0.40 ns over six layouts that differ elsewhere (core
  clock skew record).
- The hand-off's constraints. `make handoff` writes each mode's SDC with
  the partition's port delays as numbers, one file for each corner, and
  reads each one alone from the hand-off's views, failing on any unmatched
  object or unknown command.
- The global router's overflow is in the runs table for every run from 45
  on, and the route check prints it for each level.
- The partition's utilization meets the specification's 62% as the
  architecture defines it, cell and macro area over the outline at the
  synthesized netlist with scan (62.0%); placement and routing add the
  tree and repair cells (64.0% and 66.8% in run 47).

Open, with its figure and cause (`signoff/pending`):

- The die is 8.50 mm2 against 7 mm2. The kit's SRAMs are half again as
  large as the requirements assumed, so a 7 mm2 die leaves no room for the
  four partitions at 62% (die area record, runs 39a to 39d).

Weaknesses that pass but are thin or untested:

- The partition's hold slack in sign-off is +0.019 ns, at the bank
  data inputs at the fast corner in shift mode. The flow's repair holds 0.08
  ns on its own extraction; a margin of 0.12 ns left a bank enable's wire
  over the antenna ratio (run 56).
- Results of two pulses that complete while `ring_clk` is stopped are both
  lost; the interface requires the ring clock to run (DR-29).
- The lane trim is sized at the slow corner, which leaves the fast corner's
  I and Q clock edges 0.29 ns apart; the fill is timed as grounded metal and
  one partition's fill stands for all four; GatPoly and Metal2 density are
  1.9 and 2.2 points above their minimum.
- The chip testbench's twelve runs take about 42 s together, which every
  mutant and gate-level run repeats.

The figures below come from the runs named beside them (records in `runs/`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat over both levels: setup +0.136 ns, hold +0.231 ns slow, +0.051 ns fast; sign-off: partition +0.200 / +0.019 ns, top +0.141 / +0.095 ns | run 59, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,958 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | 103,209 over both levels as sign-off counts them (4 x 21,975 + 15,309); synthesis 4 x 22,816 + 15,832 = 107,096 | run 59, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | run 59, die area record |
| utilization | 62% | meets: partition 62.0% at the synthesized netlist with scan, the measure that sizes the outline (64.0% placed); top 62.7% placed | run 59, floorplan check |
| lane clock insertion | at most 3.5 ns | 3.25 ns slow, 1.53 ns fast | run 59, lane report |
| lane data-to-clock spread | at most 1.0 ns | 0.48 to 0.51 ns slow, 0.49 to 0.50 ns fast | run 59, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.82 ns, hold 2.17 ns | run 59, lane report |
| core clock insertion | at most 5.9 ns | 3.32 ns slow, 1.35 ns fast | run 59, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.350 ns slow, 0.148 ns fast | run 59, core clock budget |
| static IR drop | 1.5% a level | partition 0.050%, top 0.92% | run 59, sign-off |
| equivalence of the routed netlists | equal to the RTL | both equivalent, `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 59 |
| sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS, 29 checks, and 30 with `--release`; top: SIGNOFF PASS, 30 checks (not run with `--release`, the die open) | run 59, `runs/signoff.csv` |

RTL freeze was declared at commit `096faff`. The one RTL change since, the
lane inputs' edge trim, names the failing lane report of run 40 in its
commit.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the bit-accurate reference model |
| `tb/` | the chip testbench, its models of kit cells (`tb/models/`) and the scan shift bench |
| `tests/` | unit benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan, clock and extraction scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan notes, design review, integration notes, test plan, mutant survivors |
| `runs/` | the table of layout runs and a record of each that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Yosys, KLayout
and the tools listed in `tools/README.rst`, which also says which tool runs
each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `scripts/landing_checks.sh`: the lock comparison, the unit benches,
the four-state unknown-output run, the sign-off groups lock, design, bench,
coverage and mutants at both levels, both levels built at full size through
detailed routing to GDS with the early sign-off run on each placed level, the
floorplan and scan check, the route check of both levels, the TopMetal2
spacing check, equivalence of each routed netlist with its RTL, the scan
shift run through all six chains, flat timing across both levels, the core
clock budget, the per-lane report and the pad order, each own check with its
failing copy. A failing own check passes only while `signoff/pending` lists
it. The steps that need no layout (the lock, the unit benches, the
four-state run and the sign-off groups) run beside the layout steps, in a
process of their own whose log is `build/landing/function.log`. On a clean
clone of commit `a969ba3`, with an empty HOME and the machine otherwise
idle, the whole run took 25 minutes 48 seconds at eight threads, 24 steps
passed. Other targets: `make bench` (the chip bench in Verilator),
`make bench-four-state` and `make outputs-four-state` (four-state runs,
`tools/`), `make route`, `make gds`, `make extract` (each level's SPEF at
min, nominal and max RC), `make handoff` (the hand-off views and their
manifest under `build/handoff/`), `make fill-timing` (flat timing with and
without the metal fill's coupling) and `make signoff`, which rebuilds both
levels and runs the sign-off command on each beside every own check, the
density check of the chip's GDS and its failing copy among them (about half
an hour each). `make signoff SIGNOFF_ARGS="--record -j 6"` records the
figures after a change that moves them.

Equivalence (`make equivalence`) compares each routed netlist with its RTL
with `scan_en` and `test_mode` held at 0, their functional values, so the
test logic is not proved by it. The scan shift run (`make scan-shift`)
covers the six chains through the routed netlists instead.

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
  lane inputs' edge trim is kept out of the draw as a delay line, and the
  lane report measures it.
- The hand-off's constraints are generated with the partition's port delays
  as numbers, since the flow's constraints call a procedure of the sign-off
  command for them; `make handoff` reads each generated file alone.
