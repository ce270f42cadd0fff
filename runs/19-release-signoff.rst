Release 1.1: sign-off of the released layout
============================================

Run 59 is ``make signoff SIGNOFF_ARGS="--release --record -j 6"`` at eight
threads from a clean checkout of commit ``c62fe86``, with an empty build
folder. It rebuilt both levels from synthesis to GDS, wrote the hand-off and
ran every own check, in 78 minutes. Its two sign-off runs stopped at once:
the command writes the record only in a run of its own, since CI and
releases compare their figures with it. Each level was then run by hand on
the same build, first with ``--record`` and then with ``--release``. The
layout equals run 58's: the lane reports, flat timing and clock budget match
it to the last digit.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - level and run
     - verdict
     - figures
   * - ``garfish_chan``, ``--record -j 4`` (51 minutes)
     - SIGNOFF PASS, 29 checks passed
     - setup +0.200 ns, hold +0.019 ns; IR drop 0.050%; DRC 0 and LVS passes;
       power 17.3 mW; coverage 99.6% lines, 99.0% branches; mutants 96.7% of
       all, 90% of control
   * - ``garfish_chan``, ``--release -j 4`` (41 minutes)
     - SIGNOFF PASS, 30 checks passed, the record among them
     - as the record run
   * - ``garfish_top``, ``--record -j 10`` (58 minutes), after the partition
     - SIGNOFF PASS, 30 checks passed
     - setup +0.141 ns, hold +0.095 ns; IR drop 0.92%; DRC 0 with seal ring
       and fill; LVS passes; power 98.4 mW; coverage 99.6% lines, 98.9%
       branches; mutants 86.7% of all, 95% of control

The chip was not run with ``--release``: its die, 8.50 mm2 against 7 mm2,
stays open in the pending list, and the command does not judge it. A first
run of the chip beside the partition's record run stopped its LVS check,
since the partition had not yet passed (run it whole, then the top); it was
stopped and run again after the partition. The figures went into
``runs/signoff.csv`` with ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route check, both levels
     - pass: no router DRC marker, no antenna violation, worst slack +0.08 ns
       (partition) and +0.11 ns (top) over every scene; global route overflow
       230 and 38 tracks
   * - floorplan and scan check, both levels
     - pass (partition utilization 64.0% placed, top 62.7%), and its failing
       copies fail
   * - scan shift through all six chains
     - pass: 4 x 2,963, 1,486 and 1,485 cycles, no mismatch
   * - equivalence of each routed netlist with its RTL
     - equivalent, both levels, with ``scan_en`` and ``test_mode`` at 0
   * - flat timing over both levels
     - pass: func setup +0.136 ns slow, +2.328 ns fast; hold +0.231 ns slow,
       +0.051 ns fast; shift setup +1.821 / +3.212 ns, hold +0.231 / +0.051 ns
   * - core clock budget, 12,926 sinks
     - pass: insertion 3.321 ns slow, 1.349 ns fast; skew 0.350 ns slow,
       0.148 ns fast
   * - per-lane report
     - pass at both corners: spread 0.48 to 0.51 ns slow, 0.49 to 0.50 ns
       fast; insertion 3.25 ns slow; setup at least 2.82 ns, hold at least
       2.17 ns
   * - TopMetal2 spacing
     - pass over 1,637 shapes
   * - density of the chip's GDS
     - pass on every layer (Activ 41.1%, GatPoly 16.9%, Metal1 to Metal5 37.3%
       to 53.7%, TopMetal 30.4% and 30.8%); the unfilled copy breaks ten rules
   * - hand-off constraints read alone
     - pass, all ten files, in ``make handoff``

Not run here: the fill coupling comparison (``make fill-timing``, run 46 in
its record). A CI dry run on a clean clone ran beside this run (24 steps
passed, 30 minutes 16 seconds with the machine shared), and another on a
clean clone of the records commit ``a969ba3`` on an idle machine (24 steps
passed, 25 minutes 48 seconds).
