Closure: sign-off of the released layout
========================================

Run 47 is ``make signoff SIGNOFF_ARGS="--record -j 6"`` at eight threads from
a clean checkout of commit ``ffe71ad``, with an empty build folder. It
rebuilt both levels from synthesis to GDS, wrote the hand-off, ran the
sign-off command on the partition and then on the chip, and beside them
every own check. It took 98 minutes. The layout equals run 46's: the
lane reports, flat timing and clock budget match it to the last digit.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``garfish_chan``
     - SIGNOFF PASS, 29 checks passed
     - setup +0.228 ns, hold +0.083 ns; IR drop 0.052%; clock slew within
       150 ps at typical; coverage 99.6% lines, 99.0% branches; mutants
       96.7% of all, 90% of control
   * - ``garfish_top``
     - SIGNOFF OPEN, 29 checks passed, mutants open (listed)
     - setup +0.276 ns, hold +0.090 ns; IR drop 0.87%; DRC 0 with seal ring
       and fill; LVS passes; power 98.1 mW; coverage 99.6% lines, 98.9%
       branches; mutants 83.3% of all against 85%, 85% of control

The chip is therefore not signed off in full: its all-modules mutant
figure is 25 of 30 in the draw since the edge trim joined the RTL, and the
five survivors are equivalent, each with its reason in *Garfish-PPC mutant
survivors*; the command counts them. Every other check of both levels
passes.

The figures went into ``runs/signoff.csv`` with ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route check, both levels
     - pass: no router DRC marker, no antenna violation, worst slack +0.09 ns
       over every scene of each level
   * - floorplan and scan check, both levels
     - pass, and its failing copies fail
   * - scan shift through all six chains
     - pass: 14,827 scan flops, 4 x 2,963, 1,486 and 1,485 cycles, no mismatch
   * - equivalence of each routed netlist with its RTL
     - equivalent, both levels, with ``scan_en`` and ``test_mode`` at 0
   * - flat timing over both levels
     - pass: func setup +0.117 ns slow, +2.320 ns fast; hold +0.188 ns slow,
       +0.076 ns fast; shift setup +2.925 / +3.014 ns, hold +0.188 / +0.076 ns
   * - core clock budget, 12,926 sinks
     - pass: insertion 3.321 ns slow, 1.339 ns fast; skew 0.511 ns slow,
       0.221 ns fast
   * - lane report
     - pass, every lane at both corners (below)
   * - TopMetal2 spacing
     - pass
   * - density of the chip's GDS, and its failing copy
     - pass: Activ 41.1%, GatPoly 16.9%, Metal1 to Metal5 37.2% to 53.7%,
       TopMetal1 and TopMetal2 30.4% and 30.8%; the unfilled copy breaks
       ten rules

Lane report
-----------

Made by ``make lanes`` in this run and gathered by ``make handoff``. Flat
over both levels, every capture flop and both data transitions, against
insertion 3.5 ns, spread 1.0 ns and setup and hold slack of 0.5 ns:

::

   lane 0 slow: flops 20 of 20 (10 rising) pass, insertion 3.226 pass, spread 0.579 pass, setup 2.964 pass, hold 2.209 pass
   lane 1 slow: flops 20 of 20 (10 rising) pass, insertion 3.235 pass, spread 0.545 pass, setup 3.015 pass, hold 2.192 pass
   lane 2 slow: flops 20 of 20 (10 rising) pass, insertion 3.253 pass, spread 0.669 pass, setup 2.921 pass, hold 2.167 pass
   lane 3 slow: flops 20 of 20 (10 rising) pass, insertion 3.253 pass, spread 0.627 pass, setup 2.980 pass, hold 2.147 pass
   result slow: PASS (0 of 4 lanes miss a budget, 0 items could not be read or timed)
   lane 0 fast: flops 20 of 20 (10 rising) pass, insertion 1.521 pass, spread 0.495 pass, setup 2.830 pass, hold 2.791 pass
   lane 1 fast: flops 20 of 20 (10 rising) pass, insertion 1.525 pass, spread 0.498 pass, setup 2.832 pass, hold 2.786 pass
   lane 2 fast: flops 20 of 20 (10 rising) pass, insertion 1.531 pass, spread 0.518 pass, setup 2.820 pass, hold 2.779 pass
   lane 3 fast: flops 20 of 20 (10 rising) pass, insertion 1.531 pass, spread 0.505 pass, setup 2.842 pass, hold 2.771 pass
   result fast: PASS (0 of 4 lanes miss a budget, 0 items could not be read or timed)

   lane 0 slow parts (late, ns):
     data pads: rise 0.159 to 0.291, fall 0.989 to 1.140, fall later by 0.843
     clock pad: rise 0.189 to 0.189, fall 1.026 to 1.026
     top wiring, pad to partition: data 0.001 to 0.010, clock 0.001 to 0.001
     partition data: rise 1.899 to 2.218, fall 0.843 to 0.960
     partition clock: I flops 2.940 to 2.946, Q flops 2.198 to 2.199
     clock edges: Q flops clocked later than I flops by 0.092

Open
----

- The top's all-modules mutant figure, 83.3% against 85% (above).
- The die, 8.50 mm2 against 7 mm2 (die area record).
- GatPoly density stands 1.9 points above its minimum and Metal2 2.2
  points.
- The core clock skew passes with 0.09 ns to spare, on a tree that each run
  builds anew (core clock skew record).
