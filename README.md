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

## Release 1.0

Release 1.0 is the design and layout of commit `ffe71ad`; the commits after
it add only its records and notes. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS="--record -j 6"` (run 47, 98 minutes) rebuilt
both levels and ran the sign-off command on each beside every own check
(closure record, `runs/18-closure-signoff.rst`; figures in
`runs/signoff.csv`). The partition is signed off: SIGNOFF PASS, 29 checks.
The chip is not signed off in full: SIGNOFF OPEN, 29 checks passed and the
mutant figure open, as listed below. Every own check passes.

Closed in this release: every lane meets its budget at both corners, with an
edge trim behind each lane input that cancels the input pads' slower fall
(DR-25); the top sits at its 62% utilization; the core clock's skew over both
levels is within 0.6 ns; each level's timing views and flat checks read the
extraction at the matching RC corner; the metal fill's coupling is timed in
a run record; the hand-off is built by `make handoff`.

Open, with its figure and cause (`signoff/pending`):

- The chip's mutant figure is 83.3% of all modules (25 of 30) against 85%.
  The edge trim changed the RTL and so the draw, and its five survivors are
  equivalent, each with its reason in *Garfish-PPC mutant survivors*; the
  command counts them. The control figure is 85%.
- The die is 8.50 mm2 against 7 mm2. The kit's SRAMs are half again as
  large as the requirements assumed, so a 7 mm2 die leaves no room for the
  four partitions at 62% (die area record, runs 39a to 39d).

The figures below come from the runs named beside them (records in `runs/`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat over both levels: setup +0.117 ns, hold +0.188 ns slow, +0.076 ns fast; sign-off: partition +0.228 / +0.083 ns, top +0.276 / +0.090 ns | run 47, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,958 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | 103,218 over both levels as sign-off counts them; synthesis 4 x 22,816 + 15,808 = 107,072 | run 47, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | run 47, die area record |
| utilization | 62% | top 62.7% placed; partition 64.0% placed, 66.8% routed | run 47, floorplan check and sign-off |
| lane clock insertion | at most 3.5 ns | 3.25 ns slow, 1.53 ns fast | run 47, lane report |
| lane data-to-clock spread | at most 1.0 ns | 0.55 to 0.67 ns slow, 0.50 to 0.52 ns fast | run 47, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.82 ns, hold 2.15 ns | run 47, lane report |
| core clock insertion | at most 5.9 ns | 3.32 ns slow, 1.34 ns fast | run 47, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.511 ns slow, 0.221 ns fast | run 47, core clock budget |
| static IR drop | 1.5% a level | partition 0.052%, top 0.87% | run 47, sign-off |
| equivalence of the routed netlists | equal to the RTL | both equivalent, `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 47 |
| sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF OPEN, 29 passed, mutants open (listed) | run 47, `runs/signoff.csv` |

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
it. The whole run took 35 minutes on a clean clone of this machine at eight threads (24 steps, all passed, at commit ffe71ad). Other targets: `make bench` (the chip bench in Verilator),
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
  they are equivalent (*Garfish-PPC mutant survivors*); two control mutants
  of the chip stay open there.
