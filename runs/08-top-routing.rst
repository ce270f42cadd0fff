Top clock tree and routing
==========================

The top went from its placed database through the clock tree, global and
detailed routing to a merged GDS in runs 20 to 36, with the partition
rebuilt alongside (runs 28 to 36). Each run took about four minutes for both
levels at eight threads.

Pin access
----------

Runs 20 and 21 stopped at global routing with DRT-0073: no access point for
any of the partition's 392 pins. The first abstract written from the routed
partition blocked every used layer over the whole outline, pins included.
The abstract now keeps the shapes within 10 um of the edge and closes the
rest.

Band congestion
---------------

With pin access, global routing overflowed by 1,725 tracks, 98% of it at the
four corners of the replica bank, where the partitions' band wires pass its
ends in 11 um gaps to reach the transpose banks (DR-22).

.. code-block:: text

   run 21  Total  1755278  176465  10.05%  12 / 13 / 1725
           Tightest area (1656.0, 1368.0) (1684.8, 1396.8) um: 124%

.. list-table::
   :header-rows: 1

   * - run
     - channel beside the replica bank
     - overflow (tracks)
     - tightest gcell
   * - 21
     - 11 um
     - 1,725
     - 124%
   * - 22
     - 120 um
     - 194
     - 112%
   * - 23
     - 180 um, banks at the core's edges
     - 39
     - 101%

The 39 tracks at 101% were left to the detailed router, which ended with no
violation in every later run.

Routed repair
-------------

Runs 24 and 25 stopped in the routed repair's third round on an internal
error in the design repair (LPN-0009). Its only targets at the top are the
output pads' pins, whose Liberty limits (2.1 pF, 1.2 ns) lie far below the
15 pF board load, so the top's routed repair skips design repair and those
nets are left to the pads. Run 25 also found that the ring clock mux's test
input was cut from the core clock together with the partitions' ``core_clk``
pins, which were then joined to leaves of the top's tree; the cut now comes
after the partition branches.

Core clock
----------

Left to the tree builder, the top's sinks came 2 ns before the partitions'
flops (DR-23). The partitions now have branch buffers from the root and the
top's tree hangs behind a chain of buffers sized after the tree. The core
clock budget check reads both levels flat, every register and bank clock pin:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, fast (ns)
   * - 26
     - first routed top
     - 3.24
     - 0.603
     - not read
   * - 29
     - partition run 28
     - 3.16
     - 0.521
     - 0.238
   * - 31
     - partition run 30 (test_mode drivers kept)
     - 3.27
     - 0.634
     - 0.290
   * - 32
     - banks lead by 0.1 ns, not 0.2
     - 3.32
     - 0.668
     - 0.315
   * - 34
     - the port net offered as a gated branch's tap (not taken)
     - 3.32
     - 0.668
     - 0.315

In runs 26 to 35 the latest sinks were one outer bank's 64 read flops
behind its clock gate, and the earliest were bank clock pins. Run 35 aimed
the gated branches 0.15 ns early, which only moved another bank's read flops
to the early end (skew 0.688 ns). The cause was in the layout: that gate's
output buffer had joined no group, since its tree's root had not, and was
legalized 113 um away, so the single-size gate drove the wire with 0.7 ns of
slew (0.63 ns through the gate). The gate's buffers now join its strip
directly, and the early aim was taken out again.

.. list-table::
   :header-rows: 1

   * - run
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, fast (ns)
     - partition's own spread, slow (ns)
   * - 35
     - 3.24
     - 0.688
     - 0.307
     - 0.653
   * - 36
     - 3.18
     - 0.543
     - 0.238
     - 0.483

Other findings
--------------

- Flat timing read -1.55 ns of hold in shift mode at every lane capture
  flop: the tester's lane data timing was changed (DR-21).
- The partition's ``test_mode`` drivers were sized down for area before
  detailed routing (2.9 ns of slew on seven select pins); they are now kept.
- A bank tie cell stood 150 um from its pin, outside the read flop strip, and
  its wire broke the antenna rule.

Partition sign-off
------------------

The partition of run 36 passed a whole run of the sign-off command, recorded
in ``runs/signoff.csv`` (about 25 minutes at six cores):

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, equiv, grid,
         crossings, parasitics, electrical, corners, slack, lvs, macros,
         constrained, clocks, exceptions, sdc, routing, bench, rtl, coverage,
         power, drc, ir, gatesim, mutants, goals
   SIGNOFF PASS garfish_chan: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
   * - setup and hold slack, worst scene (ns)
     - +0.249 and +0.082
   * - clock-pin slew, typical (ps)
     - 75
   * - power on the workload (mW)
     - 17.1
   * - static IR drop
     - 0.066%
   * - coverage, lines and branches
     - 98.9% and 98.2%
   * - mutants, all and control
     - 97% and 70%

An earlier whole run, on run 23, failed only ``electrical``: seven select
pins on ``test_mode`` at 2.9 ns of slew, which led to the repair kept after
the tree (run 30). Sign-off's clock skew figure (1.54 ns) counts path pairs
with their derates and is not the budget's measure; the budget is held by
the core clock check over both levels.

Top sign-off
------------

The chip of run 37, with its seal ring and fill, went through two whole runs
of the sign-off command. The first failed only ``record`` (no row yet in
``runs/signoff.csv``); the second, with ``--record``, passed (about an hour
at six cores, most of it in the kit's DRC with the density rules):

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, crossings, grid,
         parasitics, electrical, equiv, slack, corners, constrained, clocks,
         bench, exceptions, sdc, coverage, gatesim, power, ir, routing,
         macros, rtl, lvs, mutants, drc, levels, goals
   SIGNOFF PASS garfish_top: 30 passed; not applicable: frozen, rebuilt,
         faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst scene (ns)
     - +0.298 and +0.078
   * - clock-pin slew (ps)
     - 53
   * - power on the workload, four partitions included (mW)
     - 97.5
   * - static IR drop, fed at the pads
     - 0.63% (limit 1.5%)
   * - DRC and router violations
     - 0 and 0
   * - coverage, lines and branches
     - 99.2% and 98.4%
   * - mutants, all and control
     - 87% and 80%
   * - cells over both levels
     - 102,728

The DRC run notes 1,019 markers where a bond pad meets its I/O cell, which
the command does not count. Its own clock skew figure (0.73 ns) counts only
the top's registers with their derates; the budget over every sink of both
levels is the core clock check's (0.543 ns at slow).
