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

The figures below come from the runs named beside them (records in `runs/`).
Both levels are routed to GDS and each passed a whole sign-off run (SIGNOFF
PASS: the partition of run 36, the chip of run 37 with its seal ring and
fill). **The design is not done:** the lanes' data-to-clock spread misses its
1.0 ns budget (1.73 ns at the slow corner, DR-20), and the die misses 7 mm2.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat over both levels: setup +0.26 ns, hold +0.17 ns slow, +0.09 ns fast; sign-off: partition +0.25 / +0.08 ns, top +0.30 / +0.08 ns | runs 36 and 37, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,958 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 | 106,550 synthesised (4 x 22,681 + 15,826) | run 1 |
| die with pad ring | at most 7 mm2 | 8.56 mm2 (missed) | floorplan notes |
| utilization | 62% | partition 61.9% at the outline, 66% routed; top 60.6% placed | runs 5, 7, 15 |
| channels between partitions | at most 40 um | 40 um | run 6 |
| lane clock insertion | at most 3.5 ns | 1.55 ns slow, 0.86 ns fast | run 36, lane report |
| lane data-to-clock spread | at most 1.0 ns | 1.73 ns slow, 1.16 ns fast (missed, DR-20) | run 36, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 1.84 ns, hold 2.47 ns | run 36, lane report |
| core clock insertion | at most 5.9 ns | 3.18 ns slow, 1.38 ns fast | run 36, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.543 ns slow, 0.238 ns fast | run 36, core clock budget |
| static IR drop | 1.5% a level | partition 0.066%, top 0.63% | sign-off, runs 36 and 37 |
| sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS, 29 checks (run 36); top: SIGNOFF PASS, 30 checks (run 37) | `runs/signoff.csv` |

RTL freeze is declared at commit `096faff`, the last change to `rtl/`. From
then on an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## What is here

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the bit-accurate reference model |
| `tb/`, `tests/` | the chip testbench, unit benches, simulation models of kit cells |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan and clock scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan notes, design review, integration notes |
| `runs/` | the table of layout runs and a record of each that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, OpenROAD, OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Verilator, Yosys and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `scripts/landing_checks.sh`: the lock comparison, the unit benches,
the four-state unknown-output run, the sign-off groups lock, design, bench,
coverage and mutants at both levels, both levels built at full size through
detailed routing to GDS with the early sign-off run on each placed level, the
floorplan and scan check, the route check of both levels, the TopMetal2
spacing check, equivalence of each routed netlist with its RTL, the scan
shift run through all six chains, flat timing across both levels, the core
clock budget and the per-lane report, each own check with its failing copy.
A failing own check passes only while `signoff/pending` lists it. The whole
run took 31 minutes on a clean clone of this machine at eight threads. Other
targets: `make bench` (the chip bench in Verilator), `make bench-four-state`
and `make outputs-four-state` (four-state runs, `tools/`), `make route`,
`make gds`, `make handoff` (the hand-off views under `build/handoff/`) and
`make signoff`, which rebuilds both levels, runs the sign-off command on each
and then every own check, the density check of the chip's GDS and its failing
copy among them (about half an hour each).

`build/` is where every result goes; a checkout may make it a link to a cache.

## Open items

The pending list (`signoff/pending`) holds each miss with its figure.

- The lane spread: the data pads' own rise and fall differ by 0.84 ns at the
  slow corner, most of the 1.0 ns budget (design review DR-20), and the ten
  bits' wires and the two clock edges add the rest.
- The die misses 7 mm2: the kit's SRAMs are half again as large as the
  requirements assumed (floorplan notes).
- The locked cell limits (50,000 and 34,000) are twice the requirements'
  estimates; nothing fails on them.
