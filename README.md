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

The figures below come from commit `096faff` and the runs named beside them
(records in `runs/`). **The design is not signed off.** Both levels are placed
at full size; no clock tree, routing, GDS or whole sign-off run exists yet.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | WNS 0.00 ns placed, partition and top (ideal clocks, estimate) | runs 5 and 6 |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,959 | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 | 106,550 synthesised (4 x 22,681 + 15,826) | run 1 |
| die with pad ring | at most 7 mm2 | 8.56 mm2 (missed) | floorplan notes |
| utilization | 62% | partition 61.9% at the outline, 64% placed; top 56.6% | runs 5 and 6 |
| channels between partitions | at most 40 um | 40 um | run 6 |
| lane clock insertion | at most 3.5 ns | not measured yet | |
| lane data-to-clock spread | at most 1.0 ns | not measured yet | |
| lane setup and hold slack | at least 0.5 ns | not measured yet | |
| core clock insertion and skew | 5.9 ns and 0.6 ns | no tree yet | |
| static IR drop | 3% per rail (1.5% a level) | not run | |
| sign-off at both levels | SIGNOFF PASS | lock, design, bench and early checks only | CI |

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

It runs the lock comparison, the unit benches, the sign-off groups lock, design
and bench at both levels, synthesis and placement of both levels at full size,
the early sign-off run on each placed level, and the floorplan check. Other
targets: `make bench` (the chip bench in Verilator), `make bench-poppy` and
`make outputs-poppy` (four-state runs), `make chan-place`, `make top-placed`.

`build/` is where every result goes; a checkout may make it a link to a cache.

## Open items

- Clock trees, routing, GDS and the whole sign-off run at both levels.
- The die misses 7 mm2: the kit's SRAMs are half again as large as the
  requirements assumed (floorplan notes).
- Scan chains are stitched in the partition, not yet at the top.
- The per-lane skew report and the equivalence check are not run yet.
