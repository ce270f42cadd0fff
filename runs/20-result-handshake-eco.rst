Release 1.2: the result handshake as an ECO
===========================================

Release 1.1 lost every result of two pulses that completed while
``ring_clk`` was stopped (DR-29). Release 1.2 holds each level's result
until the ring side acknowledges it and counts the pulses that it drops
(*Garfish-PPC interface*, Result handshake). The change was made as an ECO on
release 1.1's routed databases, which ``make`` still rebuilds from the
unchanged sources: the RTL, model and bench changes are
``eco/release_1_2.patch``, and ``flow/eco.mk`` applies it to a copy.

Run 60 is ``make eco`` at four threads on the build of release 1.1 (the
layout of run 58), followed by the own checks and the sign-off command on
the layout groups of both ECO configurations.

The ECO stage
-------------

The added logic of each level is written once more as a module of its own
(``eco/garfish_chan_logic.sv``, ``eco/garfish_top_logic.sv``) and
synthesized with the level's cells: 41 cells at the partition and 52 at the
top, 14 flops each. The script binds each port of that netlist to a net of
the released database, places the cells at the middle of what they connect
to, and legalizes them with every released cell locked. New flops become
scan flops, take the nearest leaf of their own tree that has a free load
(or a new leaf buffer beside the nearest leaf, on its parent), and enter
the chain behind the nearest released flop of their tree; a synchroniser's
two stages enter together. Only the nets whose pins changed are routed
again, by incremental global and detailed routing. The layout is then timed
on its extracted wires, and the router's repair runs with every released
cell and net held, so that it can only add buffers to the ECO's nets.

The patched RTL, synthesized whole, has exactly the 14 registers at each
level that the patch adds, and loses none (``make eco-compare``; a patch
without its last flop fails ``make eco-compare-bad``).

Two faults were found and mended on the way:

- The top's first patch ORed the count into the node's outgoing nibble with
  the frame strobe alone. The equivalence check found 8 points that differ
  and named the frame-head flop: a frame head outranks the data nibble in
  the node. The term now also needs the strobe to have been high in the
  cycle before.
- The first repair was free to change released cells. At the top it resized
  five and set 74 hold buffers, and the top's sign-off hold fell from +0.095
  to +0.061 ns at a transpose bank input. With the released cells and nets
  held, it set 13 buffers, all on the ECO's synchroniser inputs, and the
  hold slack returned to +0.095 ns. Taking the ring strobe behind the hold
  delay that the release already had in front of the node's strobe flop
  had taken the worst new hold miss from -0.59 to -0.22 ns before repair.

Lines from the ECO logs::

  partition: 41 cells added, 14 of them flops; 91 nets to route
  partition: worst min slack -0.05 ns; 4 hold buffers; 142 of 16717 fill cells gave way
  top: 52 cells added, 14 of them flops; 108 nets to route
  top: worst min slack -0.22 ns; 13 hold buffers; 145 of 25954 fill cells gave way

Before and after
----------------

Release 1.1 is run 59 (sign-off records in ``runs/signoff.csv``); release
1.2 is run 60. Slack is the sign-off command's, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - cells added (sign-off's frozen check)
     -
     - 48 (41 patch, 3 leaf buffers, 4 hold buffers)
     -
     - 65 (52 patch, 13 hold buffers)
   * - cells moved, removed, resized
     -
     - 0, 0, 0
     -
     - 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 158
     -
     - 128
   * - setup, func slow / fast
     - +0.199 / +1.366
     - +0.199 / +1.367
     - +0.141 / +2.343
     - +0.141 / +2.343
   * - hold, func slow / fast
     - +0.293 / +0.019
     - +0.293 / +0.019
     - +0.230 / +0.095
     - +0.235 / +0.095
   * - setup, shift slow / fast
     - +6.491 / +7.916
     - +6.487 / +7.915
     - +2.091 / +10.861
     - +2.091 / +10.861
   * - hold, shift slow / fast
     - +0.293 / +0.019
     - +0.293 / +0.019
     - +0.230 / +0.095
     - +0.235 / +0.095
   * - frozen check
     -
     - 4 of 4 items pass (placement, pins, pin order, outline)
     -
     - 4 of 4 items pass

The partition's sign-off hold, +0.01906 ns at the bank data inputs, is the
same to the picosecond; the ECO's routing did not touch those paths.

Over both levels (own checks, run 60 against run 59):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - core clock skew, slow / fast
     - 0.350 / 0.148 ns over 12,926 sinks
     - 0.350 / 0.148 ns over 12,956 sinks
   * - core clock insertion, slow / fast
     - 3.321 / 1.349 ns
     - 3.321 / 1.349 ns
   * - flat timing, func setup slow; hold slow / fast
     - +0.136; +0.231 / +0.051 ns
     - +0.136; +0.231 / +0.051 ns
   * - lane spread, slow / fast
     - 0.48 to 0.51 / 0.49 to 0.50 ns
     - 0.48 to 0.51 / 0.49 to 0.50 ns
   * - lane setup and hold, worst
     - 2.82 / 2.17 ns
     - 2.82 / 2.17 ns (both lane reports equal to the last digit)
   * - global route overflow (incremental route)
     - partition 230, top 38 tracks (whole route)
     - partition 12, top 111 tracks, every edge with free tracks

The IR drop comes from the whole sign-off run, recorded below once run.

Own checks on the ECO's layout (run 60): route check, floorplan and scan
check (utilization printed only, since a routed layout holds the tree and
the routed repair), scan shift through all six chains, equivalence of both
ECO netlists with the patched RTL, flat timing, core clock budget, lane
report and TopMetal2 spacing all pass.

The density check of the ECO's chip GDS passes as well. The sign-off
groups without layout (``make function-eco``, on the patched sources with
the release 1.2 testbench):

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - coverage, lines / branches
     - 99.563 / 98.98%
     - 99.565 / 98.987%
     - 99.595 / 98.867%
     - 99.598 / 98.878%
   * - mutants, all / control
     - 96.7 / 90%
     - 96.7 / 90%
     - 86.7 / 95%
     - 86.7 / 90%
   * - bench, pulse interval
     - 1,958 cycles
     - 1,959 cycles
     - 1,958 cycles
     - 1,959 cycles

The top's control figure fell because its draw changed: the patch adds
expressions, and the command draws from each expression's text. The new
draw holds release 1.1's five survivors under new numbers and one more,
mutant 109 (``peak_interp`` ``FORM`` match stuck at 1 in the logic of
``negative``), which no input sequence tells apart from the design
(*Garfish-PPC mutant survivors*). No test can catch it, and the draw is not
changed, so the figure stays at 90% against 95%. The pulse interval figure
moved by one cycle with the testbench: release 1.1's testbench gives 1,958
on the patched RTL as well, so the change comes from the new stimulus (among
its changes, a slower core clock while the replica loads, and lane clocks
that wait rather than tick while stopped), which moves the lanes' phase
against the core clock. Each testbench compares the measured pulse with the
exact count that it works out from the pins.

Not run in run 60: the gate-level runs, power, IR drop, DRC and LVS of the
ECO configurations; the clean-checkout run below ran them.

Clean-checkout sign-off (run 61)
--------------------------------

Run 61 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` at eight threads from
a clean checkout of commit ``063a542``, with an empty build folder. It
rebuilt release 1.1 at both levels, applied both ECOs, wrote the hand-off
and ran every own check on the ECO's layouts, then the sign-off command on
each ECO configuration, the partition first. It took 138 minutes, with two
runs of the landing checks sharing the machine. The ECO's layouts equal run
60's; every own check gave the figures above.

.. list-table::
   :header-rows: 1

   * - level and run
     - verdict
     - figures
   * - ``garfish_chan_eco``, ``--record -j 4``
     - SIGNOFF PASS, 30 checks passed
     - setup +0.199 ns, hold +0.019 ns; IR drop 0.029%; DRC 0 and LVS
       passes; power 12.0 mW; frozen: 48 cells added, 158 nets rerouted, 0
       moved; goals met
   * - ``garfish_chan_eco``, ``--release -j 4``, a run of its own
     - SIGNOFF PASS, 31 checks passed, the record among them (35 minutes)
     - as the record run
   * - ``garfish_top_eco``, ``--record -j 4``, after the partition
     - SIGNOFF PASS, 31 checks passed
     - setup +0.141 ns, hold +0.095 ns; IR drop 0.57%; DRC 0 with seal ring
       and fill; LVS passes; power 67.3 mW; frozen: 65 cells added, 128 nets
       rerouted, 0 moved; goals met

The power and IR drop figures are lower than release 1.1's (17.3 and
98.4 mW; 0.050% and 0.92%). The sign-off command takes them from the
testbench's workload run, whose stimulus changed with release 1.2's
testbench (among other things the replica is loaded at a quarter of the
core clock rate); the ECO adds 48 and 65 cells, which cannot lower the power
by a third. The two releases' power was not compared on one stimulus. The chip was not run with
``--release``: its die stays open, as in release 1.1.

Own checks of run 61: route checks of both ECO layouts (no router DRC
marker, no antenna violation, worst slack +0.08 and +0.11 ns, incremental
global route overflow 12 and 111 tracks with free tracks on every edge),
floorplan and scan checks of both, scan shift through all six chains (4 x
2,977, 1,492 and 1,493 flops, no mismatch), the register comparison with
release 1.1 and its failing copy, equivalence of both ECO netlists, flat
timing, core clock budget, lane reports, TopMetal2 spacing (1,637 shapes),
density of the chip's GDS (every layer within its bounds) and its failing
copy, and the hand-off with every constraints file read back: all pass.
