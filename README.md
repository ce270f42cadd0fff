# Garfish-PPC

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter in IHP SG13G2. Four 10-bit I/Q converter lanes enter
four hardened channel partitions (`garfish_chan`), which dechirp each pulse and
transform it with a 256-point block-floating-point FFT. The padded top
(`garfish_top`) broadcasts the replica, holds the transpose buffer and runs an
8-point spatial FFT, so that every pulse gives each channel's delay and phase
and the angle of arrival. A 4-bit register ring carries configuration and
results from chip to chip.

<img src="doc/images/garfish_top_placed.png" width="320" alt="placed chip">

The figures below come from commit `68693ca` and the runs named beside them
(records in `runs/`). **The design is not signed off.** The partition is routed
and has been through whole sign-off runs (27 of 30 checks passed on the first,
and its three misses were then mended); the top is placed at full size, with
no clock tree, routing or GDS yet.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | partition routed: setup +0.44 ns, hold +0.06 ns (sign-off); top placed: +0.16 ns (ideal clocks, estimate) | runs 15, 16 and 7 |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,958 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 | 106,550 synthesised (4 x 22,681 + 15,826) | run 1 |
| die with pad ring | at most 7 mm2 | 8.56 mm2 (missed) | floorplan notes |
| utilization | 62% | partition 61.9% at the outline, 66% routed; top 60.6% placed | runs 5, 7, 15 |
| channels between partitions | at most 40 um | 40 um | run 6 |
| lane clock insertion | at most 3.5 ns | 4.56 ns slow, placed, no tree (missed) | lane report |
| lane data-to-clock spread | at most 1.0 ns | 1.33 ns slow, 0.96 ns fast, with the routed partition (missed) | run 15 |
| lane setup and hold slack | at least 0.5 ns | hold -0.68 ns slow, placed, no tree (missed) | lane report |
| core clock insertion and skew | 5.9 ns and 0.6 ns | partition alone: latency 1.78 ns, sign-off's skew figure 1.22 ns (missed); top not built | run 15 |
| static IR drop | 1.5% a level | partition 0.06% | run 15 |
| sign-off at both levels | SIGNOFF PASS | partition: FAIL on clock-pin slew (run 16); top: lock, design, bench, mutants and early checks only | runs 15, 16, CI |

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

It runs the lock comparison, the unit benches, the four-state unknown-output
run, the sign-off groups lock, design, bench and mutants at both levels,
synthesis and placement of both levels at full size, the early sign-off run on
each placed level, the floorplan and scan check, the partition through
detailed routing with its route check, and the per-lane report. About 20
minutes on this machine. Other
targets: `make bench` (the chip bench in Verilator), `make bench-four-state` and
`make outputs-four-state` (four-state runs, `tools/`), `make chan-place`, `make top-placed`.

`build/` is where every result goes; a checkout may make it a link to a cache.

## Open items

The pending list (`signoff/pending`) holds each miss with its figure.

- The top's clock tree, routing, GDS and sign-off run.
- The partition's clock-pin slew at the typical corner after its last reroute.
- The lane budgets: the data pads' own rise and fall differ by 0.84 ns at the
  slow corner, most of the 1.0 ns spread (design review DR-20).
- The die misses 7 mm2: the kit's SRAMs are half again as large as the
  requirements assumed (floorplan notes).
- The equivalence check of the last netlist, and the scan shift simulation.
