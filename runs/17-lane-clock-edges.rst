Lane attempt 3: the I and Q clock edges
=======================================

Run 41 met every lane budget, and the attempts on the core clock skew that
followed (runs 42 to 44) kept it, but the partition's sign-off on run 41
failed its port check once the lane pins' nets were held from repair: the
pins met the trims' NAND gates with no buffer between. Run 45 gives each
lane pin a 1x buffer of its own in the floorplan and holds both its nets,
so each pad drives that one small input. In the same run the core clock
skew came to 0.517 ns, within its 0.6 ns, but three lanes missed by up to
0.03 ns at the slow corner.

::

   run 45, lane 2 slow parts (late, ns):
     data pads: rise 0.185 to 0.311, fall 1.023 to 1.157, fall later by 0.845
     partition data: rise 1.895 to 2.286, fall 0.837 to 1.022
     partition clock: I flops 3.018 to 3.024, Q flops 1.748 to 1.749
     clock edges: Q flops clocked later than I flops by -0.432

Cause and change
----------------

The Q flops take the falling clock through their own branch, tapped from
the lane tree so that they lead the I flops by ``LANE_Q_ADVANCE``. Behind
the edge trim the falling edge already arrives 0.95 ns sooner inside the
partition, and the latest tap with room for the branch's two inverters left
the Q flops 1.21 ns ahead at the tree stage, where the clock pad's own
difference asks for 0.84 ns. In run 41 the tree had left a leaf free and
the lead was 1.01 ns.

The Q branch now aims 0.84 ns ahead, the clock pad's fall behind its rise at
slow, and buffers go one at a time in front of its two inverters until the
lead comes within 0.05 ns of the aim (four buffers in run 46). This is the
capture side's balance that the lane budget's third attempt called for.

Result
------

.. list-table::
   :header-rows: 1

   * - corner
     - spread, run 45
     - spread, run 46
     - insertion, run 46
     - setup / hold, run 46
   * - slow
     - 0.996 to 1.028 ns
     - 0.545 to 0.669 ns
     - 3.23 to 3.25 ns
     - 2.92 / 2.15 ns
   * - fast
     - 0.289 to 0.301 ns
     - 0.495 to 0.518 ns
     - 1.52 to 1.53 ns
     - 2.82 / 2.77 ns

::

   run 46, lane 0 slow parts (late, ns):
     data pads: rise 0.159 to 0.291, fall 0.989 to 1.140, fall later by 0.843
     partition data: rise 1.899 to 2.218, fall 0.843 to 0.960
     partition clock: I flops 2.940 to 2.946, Q flops 2.198 to 2.199
     clock edges: Q flops clocked later than I flops by 0.092

Every lane meets every budget at both corners. At the fast corner the
edges come 0.29 ns apart, since the lead is set at slow, and the spread
rises from 0.30 to 0.52 ns, well within budget.

The same run keeps the core clock within its budget (skew 0.511 ns at slow
and 0.221 ns at fast over all 12,926 sinks, insertion 3.32 ns), passes flat
timing in both modes (setup +0.117 ns at slow, hold +0.076 ns at fast) and
both route checks, and the partition's antenna, electrical, clock, SDC and
slack checks of the sign-off command (setup +0.228 ns, hold +0.083 ns).
The whole sign-off of both levels on this layout is in the closure record.
