Lane attempt 2: cancelling the pads' rise and fall
==================================================

After run 40 the slow corner still missed the lane spread by 0.31 to
0.35 ns. The breakdown put 0.84 ns between the data pads' rise and fall,
which no wiring removes: the kit's input pad falls slower than it rises even
at its smallest load, and more so at the 0.5 ns input edge that the
constraints give its pad (slow 0.77 ns, fast 0.52 ns at the kit's smallest
load).

Trim
----

Each of the lane's eleven partition inputs, the clock's included, now passes
one ``edge_trim`` (DR-25): three pairs of a NAND4 and a NOR4, followed by a
2x buffer. Each gate uses one input and ties the others to their
non-controlling value with a tie cell of its own. A rising input turns on
three stacked pull-down transistors in each NAND and three stacked pull-up
transistors in each NOR, while a falling input passes through the single
transistors, so a rising edge leaves later.

We sized the chain in the static timer on a pad alone with the kit's input
pad view at a 0.5 ns input edge and a 30 fF load. One pair took the pad's
difference from 0.77 to 0.38 ns at slow and from 0.52 to 0.36 ns at fast,
two pairs to 0.14 and 0.26 ns, three pairs to -0.19 and +0.13 ns. The gates'
own delays shrink about 2.3 times from slow to fast, the pad's difference
only 1.5 times, so no chain cancels both corners. Three pairs leave the
least at both (typical +0.01 ns). With all four inputs tied together the
timer's early and late arcs differed by up to 0.4 ns, so each gate uses one
input.

The trim is an RTL module that synthesis keeps whole. The layout holds its
cells and nets from buffer removal and repair, places it on its pin's row
with the port buffer, and moves the capture flops' region past the trims.
Hold repair had put delay cells on some trims' nets to the flops in one try,
where over 2 ns of hold slack was left once routed, so those nets are held
from repair too. Equivalence of the routed partition with the RTL (scan_en
and test_mode held at 0) and the scan shift run through all six chains pass
on the layout.

Result
------

.. list-table::
   :header-rows: 1

   * - corner
     - spread, run 40
     - spread, run 41
     - insertion, run 41
     - setup / hold, run 41
   * - slow
     - 1.312 to 1.347 ns
     - 0.675 to 0.745 ns
     - 2.97 to 3.00 ns
     - 2.08 / 2.92 ns
   * - fast
     - 0.973 to 0.986 ns
     - 0.410 to 0.430 ns
     - 1.32 to 1.33 ns
     - 2.51 / 3.18 ns

::

   run 41, lane 0 slow parts (late, ns):
     data pads: rise 0.165 to 0.279, fall 0.998 to 1.128, fall later by 0.843
     top wiring, pad to partition: data 0.001 to 0.008, clock 0.002 to 0.002
     partition data: rise 2.422 to 2.682, fall 1.424 to 1.547
     partition clock: I flops 2.730 to 2.779, Q flops 1.747 to 1.749
     clock edges: Q flops clocked later than I flops by -0.169

Every lane meets its budget at both corners: spread within 1.0 ns,
insertion within 3.5 ns, setup and hold slack of 0.5 ns or more. The trim
adds 1.4 ns of insertion at slow, leaving 0.5 ns of the 3.5 ns. Both route
checks pass. The I and Q clock edges differ by 0.17 ns at both corners here;
once the lane pins got buffers of their own (run 45) they moved 0.43 ns
apart, which the third attempt balances.
