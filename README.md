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

## Release 1.2

Release 1.2 adds a result handshake to release 1.1, as an ECO on its routed
layouts. Each level now holds a completed pulse's results until the ring
side has acknowledged them, keeps the first pulse that the ring has not
taken, and counts the later ones in `STATUS.missed` (bits [7:4] of each
partition and [15:12] of the top; it stops at 15). Release 1.1 lost both
results of two pulses that completed while `ring_clk` was stopped, with
nothing to show it (DR-29). The interface gives the handshake, its cycles
and what each reset does (*Garfish-PPC interface*, Result handshake), and
rows DR-30 to DR-39 of the design review come from a reading of the change.

Release 1.1's sources are unchanged, and `make` still rebuilds its
databases. The RTL, model and testbench changes are `eco/release_1_2.patch`,
which `make` applies to a copy under `build/eco/src`. At each level a
scripted stage (`eco/`, `flow/eco.mk`) splices the synthesized added logic
into the routed database with every released cell locked, clocks the new
flops from leaves of their own tree, stitches them into the nearest chain,
routes only the touched nets again and repairs hold on the ECO's own nets
(ECO record, run 60). Each level's ECO has its own sign-off configuration
(`signoff/garfish_chan_eco.toml`, `signoff/garfish_top_eco.toml`) with the
same locked limits, a `[frozen]` table on release 1.1's routed layout, and
goals on the ECO's figures. `make handoff` builds the hand-off from the
ECO's layouts.

Release 1.2 is the design and layout of commit `063a542`; the commits
after it add records, notes and the grouping of the landing checks. From a
clean checkout of that commit, `make signoff SIGNOFF_ARGS="--record -j 4"`
at eight threads (run 61, 138 minutes, with other runs sharing the machine)
rebuilt release 1.1 at both levels, applied both ECOs, wrote the hand-off
and ran every own check on the ECO's layouts, all of which pass. Both ECO
configurations are signed off: the partition SIGNOFF PASS with 30 checks,
and again with the release bars (`--release`, SIGNOFF PASS, 31 checks, the record among them); the chip
SIGNOFF PASS with 31 checks. The chip was not run with `--release`, since
its die target stays open (below). Figures are in `runs/signoff.csv` and
the ECO record.

| ECO figure | partition | top |
|---|---|---|
| cells added (goal) | 48 (at most 60): 41 of the patch, 3 leaf buffers, 4 hold buffers | 65 (at most 75): 52 of the patch, 13 hold buffers |
| nets rerouted (goal) | 158 (at most 200) | 128 (at most 200) |
| released cells moved, removed, resized | 0, 0, 0 (goal: none moved) | 0, 0, 0 (goal: none moved) |
| sign-off setup / hold slack | +0.199 / +0.019 ns, as in release 1.1 | +0.141 / +0.095 ns, as in release 1.1 |
| coverage, lines / branches | 99.57% / 98.99% (1.1: 99.56% / 98.98%) | 99.60% / 98.88% (1.1: 99.60% / 98.87%) |
| mutants, all / control | 96.7% / 90% (1.1: the same) | 86.7% / 90% (1.1: 86.7% / 95%) |

Closed in this release:

- Results are no longer lost without a trace when the ring clock stops
  (DR-29). The testbench stops it across one, two, three and eleven
  completions, restarts it in each of seven core cycles around a result,
  puts each soft reset inside a handshake, holds either domain in reset
  while a result waits, and reads in the first cycle after each reset
  (`+test=ring_restart`); on release 1.1's RTL the same run fails.
- The ECO keeps every released cell in its place and the partition's pins
  and outline, so the top's wiring to the partitions is unchanged; both ECO
  netlists are proved equal to the patched RTL, and the skew, flat timing
  and lane reports are those of release 1.1.

Open, with its figure and cause:

- The die is 8.50 mm2 against 7 mm2 (`signoff/pending`). The kit's SRAMs
  are half again as large as the requirements assumed, so a 7 mm2 die
  leaves no room for the four partitions at 62% (die area record, runs 39a
  to 39d).
- The top's control mutant figure is 90% in release 1.2 against 95% in
  release 1.1. The patch's new expressions change the top's draw, which
  takes one more survivor, mutant 109 in `peak_interp`, that no input
  sequence tells apart from the design (*Garfish-PPC mutant survivors*). No
  test can catch it and the draw is not changed, so the figure stays.

Weaknesses that pass but are thin or untested:

- After a ring clock stop the levels can keep results of different pulses
  (DR-30); the interface gives the host a rule for accepting a set, and no
  run stops the clock between the partitions' and the top's completions of
  one pulse.
- With `core_clk` stopped as `rst_n` rises, `TIMEOUT`, `REP_DATA_LO` and
  `MEM_ADDR` writes can cancel in pairs (DR-37, as in release 1.1; stated,
  not run).
- The partition's hold slack in sign-off is +0.019 ns, at the bank data
  inputs at the fast corner in shift mode, as in release 1.1. The flow's
  repair holds 0.08 ns on its own extraction; a margin of 0.12 ns left a
  bank enable's wire over the antenna ratio (run 56).
- The ECO's new cells sit up to about 300 um from the logic that they serve
  in the partition, where no site was free nearer; no path through them is
  the worst, since sign-off's setup and hold slack are release 1.1's.
- Sign-off's power and IR drop come from the testbench's workload run,
  whose stimulus changed with release 1.2's testbench: 12.0 and 67.3 mW,
  0.029% and 0.57%, against 17.3 and 98.4 mW, 0.050% and 0.92% in release
  1.1. The two releases were not compared on one stimulus.
- The lane trim is sized at the slow corner, which leaves the fast corner's
  I and Q clock edges 0.29 ns apart; the fill is timed as grounded metal and
  one partition's fill stands for all four; GatPoly and Metal2 density are
  1.9 and 2.2 points above their minimum.
- The landing checks run the ECO's sign-off groups without layout; the ECO
  stages and the own checks on the ECO's layouts run only in `make signoff`
  (Building and testing).

Release 1.1 (commit `c62fe86`, run 59) was signed off at both levels,
SIGNOFF PASS, the partition also with `--release` (`runs/19-release-signoff.rst`).

The figures below come from the runs named beside them (records in `runs/`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 6.45 ns (155 MHz) | flat over both levels: setup +0.136 ns, hold +0.231 ns slow, +0.051 ns fast; sign-off: partition +0.199 / +0.019 ns, top +0.141 / +0.095 ns | run 61, own flat timing and sign-off |
| transform, two butterfly units | at most 600 cycles | 584 | bench, `+test=workload` |
| pulse interval | at most 2,000 cycles | 1,959 (1,958 with release 1.1's testbench, whose stimulus differs) | bench, `+test=workload` |
| capture, first to 256th pop | at most 800 cycles | 792 | bench, `+test=lanes` |
| instances | about 120,000 (25,000 a partition, 17,000 the top) | 103,359 over both levels as sign-off counts them (4 x 22,011 + 15,315); synthesis of the patched sources 4 x 22,867 + 15,839 = 107,307 | run 61, sign-off |
| die with pad ring | at most 7 mm2 | 8.50 mm2 (missed, listed) | die area record |
| utilization | 62% | meets: partition 62.0% at the synthesized netlist with scan, the measure that sizes the outline (64.0% placed, release 1.1); top 62.7% placed | run 59, floorplan check |
| lane clock insertion | at most 3.5 ns | 3.25 ns slow, 1.53 ns fast | run 61, lane report |
| lane data-to-clock spread | at most 1.0 ns | 0.48 to 0.51 ns slow, 0.49 to 0.50 ns fast | run 61, lane report |
| lane setup and hold slack | at least 0.5 ns | setup 2.82 ns, hold 2.17 ns | run 61, lane report |
| core clock insertion | at most 5.9 ns | 3.32 ns slow, 1.35 ns fast | run 61, core clock budget |
| core clock skew, every sink of both levels | at most 0.6 ns | 0.350 ns slow, 0.148 ns fast, over 12,956 sinks | run 61, core clock budget |
| static IR drop | 1.5% a level | partition 0.029%, top 0.57% (release 1.2's workload run; 0.050% and 0.92% in release 1.1's) | run 61, sign-off |
| equivalence of the routed netlists | equal to the RTL | both ECO netlists equivalent to the patched RTL, `scan_en` and `test_mode` at 0; the scan shift run covers the chains | run 61 |
| sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS, 30 checks, and SIGNOFF PASS, 31 checks, with `--release`; top: SIGNOFF PASS, 31 checks (not run with `--release`, the die open) | run 61, `runs/signoff.csv` |

RTL freeze was declared at commit `096faff`. The one RTL change since in
release 1.1, the lane inputs' edge trim, names the failing lane report of
run 40 in its commit; release 1.2's change is the ECO patch.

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
coverage and mutants at both levels, for release 1.1's configurations and
for release 1.2's on the patched sources (`make function-eco`), both levels
built at full size through
detailed routing to GDS with the early sign-off run on each placed level, the
floorplan and scan check, the route check of both levels, the TopMetal2
spacing check, equivalence of each routed netlist with its RTL, the scan
shift run through all six chains, flat timing across both levels, the core
clock budget, the per-lane report and the pad order, each own check with its
failing copy. A failing own check passes only while `signoff/pending` lists
it. The ECO stages of release 1.2 and the own checks on its layouts (route,
floorplan and scan checks, scan shift, equivalence, the register comparison
with release 1.1, flat timing, core clock budget, lane report, TopMetal2
spacing and density, and the hand-off with its reading) do not fit in the
landing checks' half hour; only `make signoff` runs them, and `make eco`
builds the ECO's layouts alone. The steps that need no layout (the lock, the unit benches, the
four-state run and the sign-off groups) run beside the layout steps, in two
processes of their own whose logs are `build/landing/function.log` and
`build/landing/function_eco.log`. On a clean clone of commit `5bc2b38`, with
an empty HOME, the whole run took 38 minutes 51 seconds at eight threads,
25 steps passed, with a sign-off run of the chip (four jobs) sharing the
machine; the two function processes took 36 minutes each and the layout
steps 30. Other targets: `make bench` (the chip bench in Verilator),
`make bench-four-state` and `make outputs-four-state` (four-state runs,
`tools/`), `make route`, `make gds`, `make extract` (each level's SPEF at
min, nominal and max RC), `make handoff` (the hand-off views and their
manifest under `build/handoff/`), `make fill-timing` (flat timing with and
without the metal fill's coupling) and `make signoff`, which rebuilds both
levels of release 1.1, applies both ECOs and runs the sign-off command on
each ECO configuration beside every own check on the ECO's layouts, the
density check of the chip's GDS and its failing copy among them (about half
an hour each). `make signoff SIGNOFF_ARGS="--record -j 6"` records the
figures after a change that moves them.

Equivalence (`make equivalence`, and `make eco-equivalence` for the ECO's
netlists against the patched RTL) compares each routed netlist with its RTL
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
  top's release 1.2 draw has one equivalent survivor more than release
  1.1's, which lowers its control figure (Open, above). The
  lane inputs' edge trim is kept out of the draw as a delay line, and the
  lane report measures it.
- The hand-off's constraints are generated with the partition's port delays
  as numbers, since the flow's constraints call a procedure of the sign-off
  command for them; `make handoff` reads each generated file alone.
