Runs
====

One row for each layout run that decided something. Slack is setup at the slow
corner (1.08 V, 125 C) in the functional mode, with 5% derates and the stated
uncertainty. Figures before the clock tree use ideal clocks and parasitics
estimated from placement or global routing, so they are estimates. Hold before
the tree means nothing and is not listed. The record of each run is named in the
last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - partition
     - synthesis, 2 and 1 butterflies
     - -0.70 (synthesis estimate)
     -
     -
     -
     -
     - 22,736 and 16,947 cells
     - `first synthesis <01-first-synthesis.rst>`_
   * - 2
     - partition
     - placement, banks as a pinwheel
     - 0.00 (+0.32 worst)
     - 0.00
     - not run
     - not run
     - not run
     - 0.930 mm2 outline, 64.0%
     - `pinwheel <02-partition-pinwheel.rst>`_
   * - 3
     - partition
     - global route, banks stacked bare
     - -2.36
     -
     - not run
     - 4,337 tracks
     - not run
     - 0.930 mm2
     - `stacked banks <03-partition-stacked.rst>`_
   * - 4
     - partition
     - global route, stacks with channels
     - +0.27 (placement), +0.14 (global route)
     - 0.00
     - not run
     - 0
     - not run
     - 0.930 mm2, 64%
     - `stacked banks <03-partition-stacked.rst>`_
   * - 5
     - partition
     - placement, 1,095 x 850 um
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 0.931 mm2, 64%
     - `aspect and top <04-aspect-and-top.rst>`_
   * - 6
     - top
     - placement, with the partition's views of run 5
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - die 8.56 mm2, top 56.6%
     - `aspect and top <04-aspect-and-top.rst>`_
   * - 7
     - top
     - placement, chains 4 and 5 stitched
     - +0.16
     - 0.00
     - not run
     - not run
     - not run
     - top 60.6%
     - `aspect and top <04-aspect-and-top.rst>`_
   * - 8
     - partition
     - detailed route and fill, run A: first routed
     - +0.34
     - 0.00
     - +0.05
     - 0
     - 0
     - 0.614 mm2, 66%
     - `partition routing <05-partition-routing.rst>`_
   * - 9
     - partition
     - detailed route and fill, run B: gates moved, bank clock buffers
     - +0.50
     - 0.00
     - +0.10
     - 0
     - 0
     - 0.617 mm2, 66%
     - `partition routing <05-partition-routing.rst>`_
   * - 10
     - partition
     - detailed route and fill, run C: no skew bound, Q lead 0.85 ns
     - -0.60
     - -22.80
     - +0.01
     - 0
     - 0
     - 0.620 mm2, 67%
     - `partition routing <05-partition-routing.rst>`_
   * - 11
     - partition
     - detailed route and fill, run D: Q lead 0.85 ns
     - +0.35
     - 0.00
     - +0.10
     - 0
     - 0
     - 0.619 mm2, 66%
     - `partition routing <05-partition-routing.rst>`_
   * - 12
     - partition
     - detailed route and fill, run E: Q lead 0.2 ns
     - +0.48
     - 0.00
     - +0.11
     - 0
     - 0
     - 0.618 mm2, 66%
     - `partition routing <05-partition-routing.rst>`_
   * - 13
     - partition
     - detailed route and fill, run F: buffers moved beside the gates
     - +0.49
     - 0.00
     - +0.09
     - 0
     - 0
     - 0.619 mm2, 67%
     - `partition routing <05-partition-routing.rst>`_
   * - 14
     - partition
     - detailed route and fill, run G: F, buffers held in place
     - +0.43
     - 0.00
     - +0.08
     - 0
     - 0
     - 0.621 mm2, 67%
     - `partition routing <05-partition-routing.rst>`_
   * - 15
     - partition
     - detailed route and fill, run H: full-size first buffers, not moved; whole sign-off run
     - +0.49
     - 0.00
     - +0.09
     - 0
     - 0
     - 0.619 mm2, 66%
     - `partition routing <05-partition-routing.rst>`_
   * - 16
     - partition
     - sign-off, rerouted after the test_mode repair
     - +0.10
     - 0.00
     - +0.03
     - 0
     - 0
     - 0.931 mm2 outline, 66%
     - `partition sign-off <06-partition-signoff.rst>`_
   * - 17
     - partition
     - detailed route and fill: buffers at each clock gate
     - +0.41 (sign-off)
     - 0.00
     - +0.036 (sign-off)
     - 0
     - 0
     - 0.931 mm2 outline
     - `partition clock tree <07-partition-clock-tree.rst>`_
   * - 19
     - partition
     - detailed route and fill: clock buffers join the read flop strips
     - +0.11
     - 0.00
     - +0.05
     - 0
     - 0
     - 0.931 mm2 outline
     - `partition clock tree <07-partition-clock-tree.rst>`_
   * - 21
     - top
     - global route, routed partition's views, banks 11 um from the replica bank
     - +0.14
     - 0.00
     - not read
     - 1,725 tracks
     - not run
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 22
     - top
     - global route, 120 um replica channels
     - +0.24
     - 0.00
     - not read
     - 194 tracks
     - not run
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 23
     - top
     - global route, 180 um replica channels
     - +0.24
     - 0.00
     - not read
     - 39 tracks
     - not run
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 26
     - top
     - detailed route and fill, GDS merged; core skew 0.603 ns
     - +0.09 (all scenes)
     - 0.00
     - +0.09
     - 39 tracks (global)
     - 0
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 28
     - partition
     - detailed route and fill: bank tie cells in the strips
     - +0.05 (all scenes)
     - 0.00
     - +0.05
     - 0
     - 0
     - 0.931 mm2 outline
     - `top routing <08-top-routing.rst>`_
   * - 32
     - both
     - banks lead by 0.1 ns; core skew 0.668 ns
     - +0.05 (all scenes)
     - 0.00
     - +0.05
     - 41 tracks (top, global)
     - 0
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 36
     - both
     - gate buffers kept in their strips; core skew 0.543 ns slow, 0.238 ns fast
     - +0.09 (all scenes, each level); flat +0.26
     - 0.00
     - flat +0.09
     - top 47 tracks (global), partition 0
     - 0
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 37
     - top
     - ports on the bond pads' Metal5, own views of the bond pad; seal ring and fill; SIGNOFF PASS
     - +0.30 (sign-off)
     - 0.00
     - +0.08 (sign-off)
     - 47 tracks (global)
     - 0
     - die 8.56 mm2
     - `top routing <08-top-routing.rst>`_
   * - 38
     - both
     - run 36/37 settings rebuilt; the kit's three extraction rule sets for another extractor read 2.7 times the capacitance (flat setup -4.25 ns), so the RC corners come from the flow's own extraction
     - +0.26 (flat, flow's extraction)
     - 0.00
     - not run
     - not read
     - 0
     - die 8.56 mm2
     - `fill coupling <13-fill-coupling.rst>`_
   * - 39a to 39d
     - both
     - placement only: die area attempts (pad ring, halos, one unit, aspect 1.275)
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - top 60.3% to 68.3%
     - `die area <12-die-area.rst>`_
   * - 39
     - both
     - aspect 1.275, die 2,915 um; lane spread 1.74 to 1.82 ns slow, 1.16 to 1.19 fast
     - +0.06 partition, +0.08 top (all scenes)
     - 0.00
     - positive (route checks)
     - not read
     - 0
     - top 62.7% placed, die 8.50 mm2
     - `die area <12-die-area.rst>`_
   * - 40
     - both
     - lane pins at 69.3 um, port buffers at the pins, no lane hold cells; lane spread 1.31 to 1.35 ns slow, 0.97 to 0.99 fast
     - +0.10 partition, +0.01 top (all scenes)
     - 0.00
     - positive (route checks)
     - not read
     - 0
     - die 8.50 mm2
     - `lane attempt 1 <14-lane-pads-and-wiring.rst>`_
   * - 41
     - both
     - edge trim on each lane input; every lane within budget, spread 0.68 to 0.75 ns slow, 0.41 to 0.43 fast; core clock skew 0.846 ns slow
     - +0.06 partition, +0.08 top (all scenes); flat +0.05
     - 0.00
     - flat +0.19 slow, +0.04 fast
     - not read
     - 0
     - die 8.50 mm2
     - `lane attempt 2 <15-lane-edge-trim.rst>`_
   * - 42
     - both
     - four threads: bank and gated-branch taps aimed 0.35 ns past the estimated mean; the pipe gates' branches came latest, skew 0.806 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 43
     - both
     - bank and read-flop gate taps 0.3 ns past the estimated mean, lane nets held from repair; partition spread 0.46 ns, skew 0.663 ns over both levels
     - +0.07 partition, +0.08 top (all scenes)
     - 0.00
     - positive (route checks)
     - not read
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 44
     - both
     - the same taps 0.15 ns past the estimated mean; partition spread 0.67 ns, skew 0.713 ns; lanes within budget
     - +0.09 partition, +0.08 top (all scenes)
     - 0.00
     - positive (route checks)
     - not read
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 45
     - both
     - a 1x buffer on each lane pin in the flow, its nets held from repair; skew 0.517 ns slow; the Q flops 0.43 ns early, three lanes over by up to 0.03 ns
     - +0.09 partition, +0.09 top (all scenes)
     - 0.00
     - positive (route checks)
     - partition 147, top 76 tracks (global; its commit 3a270e6 run again to global route at eight threads)
     - 0
     - die 8.50 mm2
     - `lane attempt 3 <17-lane-clock-edges.rst>`_
   * - 46
     - both
     - Q branch aimed 0.84 ns ahead with buffers in front of its inverters; every lane within budget, spread 0.55 to 0.67 ns slow, 0.50 to 0.52 fast; skew 0.511 ns slow, 0.221 fast
     - +0.09 partition, +0.09 top (all scenes); flat +0.117
     - 0.00
     - flat +0.188 slow, +0.076 fast
     - partition 88, top 130 tracks (global; run 47's logs, the same layout)
     - 0
     - die 8.50 mm2
     - `lane attempt 3 <17-lane-clock-edges.rst>`_
   * - 47
     - both
     - clean-checkout ``make signoff`` at ffe71ad, the layout of run 46; partition SIGNOFF PASS (29 checks), chip SIGNOFF OPEN (29 passed, mutants open); every own check passes
     - +0.228 partition, +0.276 top (sign-off); flat +0.117
     - 0.00
     - +0.083 partition, +0.090 top (sign-off)
     - partition 88, top 130 tracks (global)
     - 0
     - die 8.50 mm2
     - `closure <18-closure-signoff.rst>`_
   * - 48
     - partition
     - detailed route and fill: bank and gate delays chosen on the routed wires, first version; the bank pins' buffers stood at the banks' origins, spread 0.61 ns alone
     - +0.06 (all scenes)
     - 0.00
     - positive (route check)
     - 33 tracks (global)
     - 0
     - 0.931 mm2 outline
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 49
     - both
     - delay buffers beside the pin's driver, in its strip, and every gate aimed early: partition spread 0.24 ns alone; the top's stage left its flops 0.2 ns late
     - +0.06 partition (all scenes)
     - 0.00
     - positive (route check)
     - partition 230, top 29 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 50
     - both
     - the stage's rounds may take buffers out; the top aimed at the partition's range as read with the constraints' driving cell; skew 0.592 ns slow
     - not read
     - not read
     - not read
     - partition 230, top 27 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 51
     - both
     - the partition's range read behind its pin as the top drives it; skew 0.308 ns slow, 0.139 fast; lanes within budget
     - +0.06 partition, +0.11 top (all scenes); flat +0.082
     - 0.00
     - flat +0.218 slow, +0.023 fast
     - partition 230, top 27 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 52
     - both
     - the partition's routed hold margin 0.08 ns; skew 0.300 ns slow, 0.142 fast; lanes within budget
     - +0.08 partition, +0.11 top (all scenes); flat +0.149
     - 0.00
     - flat +0.264 slow, +0.054 fast
     - partition 230, top 6 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 53
     - both
     - partition hold margin 0.15 ns, and a tenth of the capacitance and slew limits kept in every repair: the tree builder cloned the ring clock mux without its test input, one antenna violation; skew 0.358 ns slow
     - +0.04 partition (all scenes); flat not timed (12 inputs on no net)
     - 0.00
     - not read
     - partition 259 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 54
     - both
     - run 53's settings with both levels placed at a density of 0.66, another placement and tree; skew 0.400 ns slow, 0.161 fast
     - flat -0.069 (partition's FIFO read to the dechirp product)
     - not read
     - flat +0.213 slow, +0.095 fast
     - not read
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 55
     - both
     - capacitance margin alone, hold margin 0.12 ns: the bank read data went through a chain of buffers; skew 0.339 ns slow
     - -1.52 partition; flat -1.571
     - -3.59 partition
     - flat +0.223 slow, +0.080 fast
     - partition 257 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 56
     - both
     - the capacitance margin on the routed nets alone, before the routed repair: one antenna violation at a bank enable, a bank input's slew 0.391 ns at fast in sign-off; skew 0.330 ns slow, 0.137 fast
     - +0.12 partition (all scenes); flat +0.145; sign-off top +0.285
     - 0.00
     - flat +0.196 slow, +0.082 fast; sign-off top +0.096
     - partition 230 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 57
     - both
     - partition hold margin 0.08 ns, its routed nets held a tenth under their capacitance and slew limits after the routed repair: flat hold -0.022 ns at fast, setup +0.028; skew 0.309 ns slow, 0.143 fast
     - +0.00 partition, +0.10 top (all scenes); flat +0.028
     - 0.00
     - flat +0.088 slow, -0.022 fast
     - partition 230, top 4 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 58
     - both
     - the same headroom before the routed repair; every own check passes; sign-off's slack, clocks and electrical checks pass at both levels; skew 0.350 ns slow, 0.148 fast
     - +0.08 partition, +0.11 top (all scenes); flat +0.136; sign-off +0.200 partition, +0.141 top
     - 0.00
     - flat +0.231 slow, +0.051 fast; sign-off +0.019 partition, +0.095 top
     - partition 230, top 38 tracks (global)
     - 0
     - die 8.50 mm2
     - `core clock skew <16-core-clock-skew.rst>`_
   * - 59
     - both
     - release 1.1: clean-checkout ``make signoff`` at c62fe86, the layout of run 58, every own check passes; partition SIGNOFF PASS (29 checks, 30 with ``--release``), chip SIGNOFF PASS (30 checks)
     - +0.200 partition, +0.141 top (sign-off); flat +0.136
     - 0.00
     - +0.019 partition, +0.095 top (sign-off); flat +0.231 slow, +0.051 fast
     - partition 230, top 38 tracks (global)
     - 0
     - die 8.50 mm2
     - `release 1.1 <19-release-signoff.rst>`_
   * - 60
     - both
     - release 1.2 ECO on run 58's layout (``make eco``): result handshake spliced in, new cells placed with every released cell locked, touched nets routed again, hold repaired on the ECO's nets alone; every own check on the ECO's layout passes; sign-off's layout, timing and frozen checks pass at both levels
     - +0.199 partition, +0.141 top (sign-off); flat +0.136
     - 0.00
     - +0.019 partition, +0.095 top (sign-off); flat +0.231 slow, +0.051 fast
     - partition 12, top 111 tracks (incremental route)
     - 0
     - die 8.50 mm2
     - `release 1.2 ECO <20-result-handshake-eco.rst>`_
   * - 61
     - both
     - release 1.2: clean-checkout ``make signoff`` at 063a542, release 1.1 rebuilt and both ECOs applied, the layout of run 60, every own check passes; partition SIGNOFF PASS (30 checks, 31 with ``--release``), chip SIGNOFF PASS (31 checks)
     - +0.199 partition, +0.141 top (sign-off); flat +0.136
     - 0.00
     - +0.019 partition, +0.095 top (sign-off); flat +0.231 slow, +0.051 fast
     - partition 12, top 111 tracks (incremental route)
     - 0
     - die 8.50 mm2
     - `release 1.2 ECO <20-result-handshake-eco.rst>`_
   * - 62
     - both
     - release 1.2's layouts of run 61: the sign-off command's power and ir checks on the sustained-pulse window (baseline); partition 29.13 mW, chip 147.28 mW
     - as run 61
     -
     - as run 61
     - as run 61
     - as run 61
     - die 8.50 mm2
     - `release 1.3 baseline <21-power-baseline.rst>`_
   * - 63
     - both
     - release 1.3, first build (clock gates, early taps, gated branches balanced at both levels): partition sign-off passes but for its die goal (936,590 against 931,200 um2); chip 107.12 mW on the window; flat timing, clock budget, lanes, equivalence, scan shift, density pass
     - +0.028 partition (sign-off), +0.297 top (power and timing groups); flat +0.093
     - 0.00
     - +0.039 partition (sign-off), +0.063 top; flat +0.195 slow, +0.065 fast
     - partition 187, top 101 tracks (global)
     - 0
     - partition 936,590 um2 (over its goal)
     - `release 1.3 <22-power-release.rst>`_
   * - 64
     - both
     - release 1.3: clean-checkout ``make signoff`` at 66a1f37, dechirp and peak stages gated on their own valid flags, the dechirp's product and sum stages aimed later, the routed repair aiming 0.05 ns above zero; partition SIGNOFF FAIL on one item (setup -0.012 ns), every other check and goal passes, 21.81 mW
     - -0.012 partition (sign-off); flat -0.020
     - -0.02 (sign-off, 2 endpoints)
     - +0.062 partition (sign-off); flat +0.296 slow, +0.080 fast
     - partition 113, top 42 tracks (global)
     - 0
     - partition 927,953 um2, die 8.50 mm2
     - `release 1.3 <22-power-release.rst>`_
   * - 65
     - top
     - diagnostic: run 64's synthesized top from random starts 1 and 2 with a probe on partition 1's result path; the held result toggle keeps its start value through the core reset behind its closed gate
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 66
     - top
     - diagnostic: the synthesized top with the gates open during reset, workload from ten random starts; nine pass, start 6 fires the FIFO's checks before the reset, all ten pass with the checks waiting for it (run 64's top failed starts 2, 4, 5, 9)
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 67
     - both
     - release 1.3 with the reset-open gates and the CORDIC's one-hot shifts, before the timing ECO; the router's extraction found 0.09 ns slower than sign-off's on the partition, views then taken from OpenROAD's; top grid with its band feeds
     - +0.021 partition (sign-off); flat -0.067 on the router's extraction
     - 0.00
     - +0.062 partition (sign-off); top +0.091
     - 
     - 0
     - partition 929,593 um2
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 68
     - both
     - run 67 with the partition's timing ECO (21 cells, 241 nets routed again) and the top rebuilt on its views; top gate-level runs pass from all four starts; current density 0.720, IR 0.263% at the top; skew 0.577 ns at slow
     - +0.068 partition, +0.271 top (sign-off groups); flat +0.067
     - 0.00
     - +0.062 partition, +0.057 top (fast); flat +0.265 slow, +0.057 fast
     - partition 53, top 74 tracks (global)
     - 0
     - partition 929,593 um2, die 8.50 mm2
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 69
     - both
     - release 1.3: clean-checkout ``make signoff --record`` at 5d28c42; partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); chip 105.74 mW on the window; every own check passes
     - +0.068 partition, +0.271 top (sign-off); flat +0.067
     - 0.00
     - +0.062 partition, +0.057 top; flat +0.265 slow, +0.057 fast
     - partition 53, top 74 tracks (global)
     - 0
     - partition 929,593 um2, die 8.50 mm2
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 70
     - partition
     - release 1.3: ``signoff run --release`` on run 69's partition, a run of its own after run 69's record: SIGNOFF PASS, 30 checks
     - +0.068 (sign-off)
     - 0.00
     - +0.062
     - 
     - 0
     - 929,593 um2
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 71
     - both
     - release 1.2: ``make eco`` from the release commit 5d28c42 in an empty build folder; ECO DEFs and netlists equal run 61's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.3 closed <23-power-signoff.rst>`_
   * - 72
     - both
     - release 1.4 base, first build: spare groups (41 and 54); ECO trial on it
     - -0.060 flat (top's spatial FFT)
     - 
     - 
     - 
     - 0
     - partition 929,593 um2
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 73
     - both
     - release 1.4 base with tie nets renamed and the top's routed repair aimed 0.3 ns up; sign-off of the partition: every check but electrical (a test enable's slew); top: antenna at a partition input
     - +0.139 flat
     - 
     - +0.041 flat fast
     - 
     - 0
     - 
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 74
     - both
     - release 1.4 base with the test_mode drivers sized and the partition inputs held in the top's routed repair, and the ECO on it: 10 spares, 27 nets routed again, TopMetal1 and TopMetal2 unchanged
     - 
     - 
     - 
     - 
     - 0
     - 
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 75
     - both
     - release 1.4: clean-checkout ``make signoff --record`` of ``660da95``, continued at ``2f4622f`` after the hand-off's fault, and the top configurations run again after the partition: partition SIGNOFF PASS (29 checks); the base top and the ECO run again after the partition, not ended at this commit (ECO: electrical failed, a fanout); layouts equal run 74's byte for byte
     - +0.055 partition; flat +0.040
     - 0.00
     - +0.051 partition; flat +0.207 slow, +0.052 fast
     - partition 52, top 61 tracks (global)
     - 0
     - partition 929,593 um2, die 8.50 mm2
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 76
     - partition
     - release 1.4: ``signoff run --release`` on run 75's base partition, a run of its own after its record: SIGNOFF PASS, 30 checks
     - +0.055 (sign-off)
     - 0.00
     - +0.051
     - 
     - 0
     - 929,593 um2
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 77
     - both
     - release 1.3: ``make power`` from ``2f4622f`` in an empty build folder; both routed DEFs equal run 69's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 78
     - both
     - CI dry run on a clean clone of ``3dc8355`` with an empty HOME: 42 passed, 2 failed (the ECO's route check and flat timing, mended after), 52 min 26 s beside run 75
     - 
     - 
     - 
     - 
     - 
     - 
     - `spare cells and a metal-only ECO <24-spare-eco.rst>`_
   * - 79
     - partition
     - release 1.4 sources, run 75's settings, in an empty build folder: the same timing view, minimum period 6.462 ns at slow; the figure traced to the banks' read paths (bank 0.292 ns behind its read flops)
     - 
     - 
     - 
     - 
     - 
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 80
     - partition
     - banks' clock lead 0.4 ns: view 6.285 ns; sign-off FAIL on clock slew alone (a lockup latch's leaf buf_1 on 490 um, 261 ps at typical against 150); with run 84's top the core clock skew 0.707 ns
     - +0.057 (sign-off)
     - 0.00
     - +0.048
     - 
     - 0
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 81
     - top
     - release 1.4's first trigger mend (synchroniser without reset, history reset to 1) on run 80's partition: the new bench loses a trigger rising before the first core edge after rst_n, on RTL and routed netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 82
     - top
     - the mended sources on run 80's partition: timing groups of sign-off pass but for the pending minimum period row, which nothing fails under
     - +0.229 (sign-off)
     - 0.00
     - +0.051
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 83
     - partition
     - run 80 with the timing ECO sizing clock drivers over 0.25 ns of slew: the latch's leaf to buf_2, 0.447 to 0.230 ns at slow
     - 
     - 
     - 
     - 
     - 0
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 84
     - top
     - on run 83's partition: every own check passes but the core clock budget, 0.707 ns of skew at slow (banks 3.098 ns, product stage 3.805 ns); flat +0.165 / +0.270 / +0.048
     - +0.165 (flat)
     - 0.00
     - +0.048 fast (flat)
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 85
     - partition
     - banks' lead back to 0.1 ns, read flops and the dechirp's product and sum stages aimed 0.10 ns after the mean: view 6.361 ns; timing ECO -0.050 to +0.056 ns
     - +0.056 (flow)
     - 0.00
     - +0.076 (flow)
     - 
     - 0
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 86
     - top
     - on run 85's partition: core clock skew 0.559 / 0.326 ns, insertion 3.855 / 1.707 ns; flat +0.137, hold +0.175 / +0.048
     - +0.137 (flat)
     - 0.00
     - +0.048 fast (flat)
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 87
     - partition
     - sign-off of run 85's partition, --record: SIGNOFF PASS, 29 checks; 21.97 mW, IR 0.046%
     - +0.051 (sign-off)
     - 0.00
     - +0.048
     - 
     - 0
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 88
     - top
     - sign-off of run 86's top: 20 groups passed, LVS and routing among them; parasitics failed on spare_g042_tie_2_net alone, read in two pieces from the DEF (stopped after ir, layout replaced)
     - +0.229 (sign-off, run 82's partition view)
     - 0.00
     - 
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 89
     - both
     - CI dry run on a clean clone of ``a11e4cb`` with an empty HOME: 42 passed, 0 failed, 37 min 56 s beside run 87
     - 
     - 
     - 
     - 
     - 
     - 
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 90
     - top
     - spare_g042_tie_2_net routed again alone after the routed repair: the same wires
     - 
     - 
     - 
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 91
     - top
     - the DEF with that net's paths in an order the reader joins: no net in pieces in the flow's extraction
     - 
     - 
     - 
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 92
     - partition
     - ``signoff run --release`` on run 85's partition, a run of its own after run 87: SIGNOFF PASS, 30 checks
     - +0.051 (sign-off)
     - 0.00
     - +0.048
     - 
     - 0
     - 929,593 um2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 93
     - top
     - sign-off of run 91's top, --record, after run 87: SIGNOFF PASS, 30 checks; 105.98 mW on the window, IR 0.530%, skew (own budget) 0.559 ns
     - +0.313 (sign-off)
     - 0.00
     - +0.070
     - 
     - 0
     - die 8.50 mm2
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 94
     - both
     - CI dry run on a clean clone of ``96e1950`` with an empty HOME: 42 passed, 0 failed, 33 min 14 s beside run 93; both routed DEFs equal runs 85 and 91's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - `one layout with the crossing mends <25-release-layout.rst>`_
   * - 95
     - top
     - trigger synchroniser a ``sync_2ff`` again; routed, hold aim 0.05 ns: 250 hold buffers; flat hold at fast on min RC -0.002 ns at a replica bank data pin
     - +0.137 (flat)
     - 0.00
     - -0.002 (flat, fast)
     - 
     - 0
     - die 8.50 mm2
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
   * - 96
     - top
     - routed repair's hold aim 0.1 ns: 576 hold buffers; every own check passes; skew 0.534 / 0.321 ns
     - +0.137 (flat)
     - 0.00
     - +0.048 (flat, fast)
     - 
     - 0
     - die 8.50 mm2
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
   * - 97
     - top
     - sign-off of run 96's top in the working build, after run 87: SIGNOFF PASS, 31 checks, record within 2%
     - +0.314 (sign-off)
     - 0.00
     - +0.049
     - 
     - 0
     - die 8.50 mm2
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
   * - 98
     - both
     - ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` on a clean clone of ``09531b4``: partition SIGNOFF PASS (29), top SIGNOFF PASS (30), every own check passing, status 0, 94 min; 106.13 mW, IR 0.531%
     - +0.051 / +0.314 (sign-off)
     - 0.00
     - +0.048 / +0.049
     - 
     - 0
     - 929,593 um2; die 8.50 mm2
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
   * - 99
     - top
     - sign-off of run 98's top layout, --record, in the working build: SIGNOFF PASS, 30 checks; every figure equal to run 98's
     - +0.314 (sign-off)
     - 0.00
     - +0.049
     - 
     - 0
     - die 8.50 mm2
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
   * - 100
     - both
     - CI dry run on a clean clone of ``4a8a904`` with an empty HOME: 42 passed, 0 failed, 27 min 30 s; both routed DEFs and netlists equal run 98's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - `trigger synchroniser in its wrapper <26-trigger-wrapper-signoff.rst>`_
