Lane attempt 1: least pad load and matched wiring
=================================================

The lane report's breakdown on run 39 (the layout of the die area record,
rebuilt with the RC corners of the flow's own extraction) showed three parts
in each lane's spread at the slow corner:

- the data pads' own rise and fall, 0.85 ns apart, and the clock pad's, the
  same;
- half the ten bits passing a hold delay cell inside the partition, so that
  the partition's data delays ran from 0.20 to 0.86 ns;
- the top's wiring from pad to pin, 3 to 23 ps, as the lane pins stood 6.3 um
  apart and the pads 80 um.

::

   run 39, lane 0 slow parts (late, ns):
     data pads: rise 0.216 to 0.267, fall 1.060 to 1.115, fall later by 0.847
     top wiring, pad to partition: data 0.003 to 0.023, clock 0.002 to 0.002
     partition data: rise 0.196 to 0.855, fall 0.215 to 0.891
     clock edges: Q flops clocked later than I flops by 0.186

Changes
-------

- The lane pins step 69.3 um, as near the 80 um pad pitch as the west edge
  between the outer banks' halos allows. Each pad faces its pin across the
  core ring, so every wire from pad to pin is short and alike.
- The cells that each lane pin alone drives (its port buffer here) are put on
  the pin's row at the west edge before detailed placement, so each pad
  drives one small input over about 40 um.
- The hold delay cells came from the partition's shift constraints, which let
  the lane data change 2 ns after the core clock's mean arrival. The tester
  changes it 8 ns after the core clock pad's edge (DR-21), at least 4.5 ns
  after the partition's flops see that edge, and with that bound no delay
  cell is needed.
- In this run the tree builder first took inverters, and the tap scripts put
  the bank read flops on the inverted clock (setup -2.41 ns in the
  partition's final report). Both levels' trees are now built of buffers
  alone.

Result
------

Run 40 against run 39, flat over both levels, every capture flop and both
data transitions:

.. list-table::
   :header-rows: 1

   * - corner
     - spread, run 39
     - spread, run 40
     - insertion, run 40
     - setup / hold, run 40
   * - slow
     - 1.741 to 1.817 ns
     - 1.312 to 1.347 ns
     - 1.63 to 1.66 ns
     - 2.37 / 2.37 ns
   * - fast
     - 1.159 to 1.189 ns
     - 0.973 to 0.986 ns
     - 0.87 to 0.88 ns
     - 2.47 / 2.80 ns

::

   run 40, lane 0 slow parts (late, ns):
     data pads: rise 0.173 to 0.275, fall 1.008 to 1.124, fall later by 0.843
     top wiring, pad to partition: data 0.001 to 0.007, clock 0.002 to 0.002
     partition data: rise 0.182 to 0.257, fall 0.214 to 0.256
     partition clock: I flops 1.151 to 1.153, Q flops 0.595 to 0.597
     clock edges: Q flops clocked later than I flops by 0.282

The bits now reach their flops within 0.1 ns of each other. The fast corner
meets its 1.0 ns in every lane, the slow corner misses by 0.31 to 0.35 ns.
What is left is the pads' 0.84 ns between rise and fall, which no wiring
removes, and 0.28 ns between the I and Q flops' clock edges. Both route
checks pass (worst slack +0.10 ns partition, +0.01 ns top).

Not checked in this run: sign-off of either level.
