Die area against 7 mm2
======================

The die is 2,925 um square, 8.56 mm2 (run 37), and the requirement asks for
7 mm2. A 7 mm2 die is 2,646 um on a side. Inside the 310 um pad ring and the
core ring's 35 um it leaves a core of 1,956 um, 3.82 mm2. Four partitions at
62% take 3.72 mm2 of that (run 39b below), which leaves the top 0.10 mm2 for
0.76 mm2 of its own cells and SRAMs. The kit's SRAMs, 1.24 mm2 against the
0.81 mm2 that the requirements assumed, are most of the difference. A 7 mm2
die would hold the top at 62% only if every partition reached about 89%.

We tried four ways to shrink the die. Three are calculations on earlier runs.
The fourth, a new partition aspect with a smaller core, was placed at both
levels:

- Run 39a: the present settings, rebuilt through placement in a separate build
  area as the reference for run 39b.
- Run 39b: partition aspect 1.275, die 2,915 um.
- Run 39c: the same partition in a 2,905 um die, to see where the scripts stop.
- Run 39d: one butterfly unit, synthesis and the partition's floorplan.

Each level was placed with the flow's own stages at three threads, in about a
minute. The top read views that the abstract script wrote from the placed
partition (ideal clocks, wires estimated from placement), as in runs 6 and 7,
so its timing figures are estimates.

Pad ring depth
--------------

The floorplan notes (Pad ring) give the kit's DRC at four depths from the die
edge to the bond pad. 42 um is the least that passes the main rules, since
40 um breaks TM2.bR against the seal ring. The extra rules then flag Pad.dR,
because the pad opening stands 7.7 um from the seal ring where the kit asks
for 25 um for wire bonding. The opening moves one for one with the depth, so
Pad.dR holds from 59.3 um, and the 60 um we use gives away 0.7 um a side. The
die is the core plus twice the ring depth and the 35 um margin.

.. list-table::
   :header-rows: 1

   * - die edge to bond pad
     - ring depth (um)
     - die side (um)
     - die (mm2)
     - rules
   * - 60 um, as built
     - 310
     - 2,925
     - 8.56
     - clean
   * - 59.3 um, least for Pad.dR
     - 309.3
     - 2,923.6
     - 8.55
     - clean (calculated)
   * - 42 um, least for the main rules
     - 292
     - 2,889
     - 8.35
     - Pad.dR
   * - 42 um, with the core of run 39b
     - 292
     - 2,879
     - 8.29
     - Pad.dR

We keep 60 um. At 42 um the pad opening would stand 7.7 um from the seal
ring, and the die would still be 19% over 7 mm2.

Halos and channels
------------------

Halos are 10 um at the top, the least that the floorplan check accepts, and
15 um in the partition. They count as blocked area inside each level's own
38% of free area. Neither the partition's outline nor the top's area at 62% adds
them, so narrower halos would free rows but not shrink the die. The top's five
SRAM halos take 79,900 um2, 6.6% of the top's area in run 39b.

The two partitions of a pair stand 45.1 um apart in run 39a (47.5 um in run 39b),
not 40 um. A gap that wide is not a plain channel: it keeps 225 rows in each
pair's gap and counts as top area. A plain channel of 40 um or less is taken
out of the top's area and would add about 68,000 um2 to the core, so there is
nothing to gain from one.

The replica channels are what limits the core. The band's row holds two
transpose banks (702.8 um each), the replica bank (416.6 um) between them and
a channel on either side, so its length sets a least core width whatever the
utilization. All four partitions' band pins meet at the middle of the die,
where the replica bank stands, and their wires to the transpose banks pass the
replica bank's ends (DR-22). Global routing overflowed at those ends until the
channels were 180 um wide:

.. list-table::
   :header-rows: 1

   * - replica bank to transpose bank
     - row, bank edge to bank edge (um)
     - least die side, um (with the outer halos)
     - least die, mm2 (with the outer halos)
     - global route
   * - 11 um (run 21)
     - 1,844
     - 2,534 (2,554)
     - 6.42 (6.52)
     - 1,725 tracks over, tightest gcell 124%
   * - 130 um, 120 um channel (run 22)
     - 2,082
     - 2,772 (2,792)
     - 7.68 (7.80)
     - 194 tracks over, 112%
   * - 190 um, 180 um channel (run 23 on)
     - 2,202
     - 2,892 (2,912)
     - 8.36 (8.48)
     - 39 tracks over, 101%, no violation after detailed routing

With the least halos and channels that routed, the die can be no smaller than
2,892 um, or 2,912 um with the banks' outer halos inside the core. The die
itself still follows the area at 62%, 2,915 um in run 39b, so the row and the
area now set almost the same die.

One butterfly unit
------------------

Run 1 synthesised one unit at 16,947 cells. Run 39d repeated that synthesis with
a copy of the package at ``BUTTERFLIES = 1`` and took it through the
partition's floorplan, where the outline script counts the scan flops:

.. code-block:: text

   run 39d  16953 cells, 2432 of them registers, area 456663.6
          Outline: cells 290092 um2 with scan, macros 201957 um2,
                   1006.08 x 790.02 um, 61.9% utilization

.. list-table::
   :header-rows: 1

   * - figure
     - 2 units (run 39b)
     - 1 unit (run 39d)
   * - cells, registers
     - 22,681, 2,964
     - 16,953, 2,432
   * - cell area with scan (um2)
     - 374,186
     - 290,092
   * - outline at 62%
     - 1,088.64 x 854.28 um, 0.930 mm2
     - 1,006.08 x 790.02 um, 0.795 mm2

The floorplan notes' estimate of 0.73 mm2 was low. By area alone, four such
partitions and the top at 62% need a core of 2,099 um, a die of 2,789 um
(7.78 mm2). The band's row of banks needs 2,202 um, though, so with the
present band the die stays at 2,892 to 2,912 um (8.36 to 8.48 mm2) and the
top falls to 43 to 46%. The partition would also have to be at least about
805 um high, an aspect of about 1.22 or less, to keep each lane's eleven
abutting pads inside the pad row. One unit takes 1,096 cycles a transform and
up to 2,500 a pulse (specification, Throughput), which breaks the locked goals
of 600 and 2,000 cycles.

Partition aspect and core
-------------------------

At 62% the partition's outline is fixed at 929,263 um2 before it is rounded
to whole sites and rows, and only its aspect is free. The top's cells and
SRAMs come to 760,066 um2 after placement (run 39a), so the top needs
1,225,900 um2 at 62% and the core 4 x 930,000 + 1,225,900 um2, about 2,224 um
square. Two conditions then choose the aspect:

- The gap between the partitions of a pair must stay over 40 um. At 1.29 it
  falls to 35 um in a 2,915 um die, becomes a plain channel, and the top
  reads about 66%. In a 2,225 um core that rules out any aspect over 1.28.
- The rounded outline must stay within the partition's goal of 931,200 um2.
  Of the aspects from 1.20 to 1.29 in steps of 0.005, about half round under
  it. 1.275 gives 1,088.64 x 854.28 um (930,003 um2), while 1.28 rounds up to
  932,054 um2.

A 2,915 um die with the core from 345 to 2,570 um gives 2,224.80 x 2,218.86 um
after the rows snap and puts the top at 62.5% on paper. At 2,916 um it would be
61.9%. The flow's settings for run 39b:

.. code-block:: text

   partition  OUTLINE_ASPECT = 1.275             (was 1.29)
   top        DIE_AREA  = 0 0 2915 2915          (was 0 0 2925 2925)
              CORE_AREA = 345 345 2570 2570      (was 345 345 2580 2580)

Both levels placed with no error from the outline, macro, pin or pad scripts,
and the floorplan check passed all 12 checks of the partition and all 33 of
the top in runs A and B:

.. code-block:: text

   run 39b  Outline: cells 374186 um2 with scan, macros 201957 um2,
                   1088.64 x 854.28 um, 62.0% utilization
          [INFO FLW-0902] Band 510.3 um high, 47.5 um between the partitions of a pair
          [INFO FLW-0921] IO_WEST: 24 pads over 2295.0 um
          [INFO FLW-0933] A strip of 216.4 um between the rows of transpose banks
          [INFO FLW-0943] TopMetal2 side-by-side spacing holds over 1637 shapes
          core_um2 4936520  partitions_um2 3720014  channels_um2 0
          top_area_um2 1216506  top_cells_um2 325716  top_utilization_pct 62.5

.. list-table::
   :header-rows: 1

   * - figure
     - run 39a: 1.29, die 2,925 um
     - run 39b: 1.275, die 2,915 um
   * - partition outline
     - 1,094.88 x 850.50 um, 931,195 um2, 61.9%
     - 1,088.64 x 854.28 um, 930,003 um2, 62.0%
   * - partition placed
     - 63.9%, WNS 0.00 ns, worst slack +0.19 ns
     - 64.0%, WNS 0.00 ns, worst slack +0.14 ns
   * - core (um)
     - 2,234.88 x 2,230.20
     - 2,224.80 x 2,218.86
   * - band height, gap in a pair (um)
     - 529.2, 45.1
     - 510.3, 47.5
   * - strip between the transpose rows (um)
     - 235.3
     - 216.4
   * - transpose banks to the core's west and east edges (um)
     - 16.4, 16.1
     - 11.6, 10.9
   * - top's own area (um2)
     - 1,259,448
     - 1,216,506
   * - top's cells and SRAMs (um2)
     - 760,066
     - 760,271
   * - top utilization, placed
     - 60.3%
     - 62.5%
   * - top WNS and TNS, slow corner
     - 0.000, 0.000 ns
     - 0.000, 0.000 ns
   * - pad row between the corners (um)
     - 2,305
     - 2,295
   * - die
     - 8,555,625 um2
     - 8,497,225 um2

Run 39a reads 60.3% where run 7 read 60.6%, from another placement.

Run 39c put the partition of run 39b into a 2,905 um die. The gap fell to 37.4 um
and became a plain channel (63,968 um2), the top read 68.3%, and the
floorplan check failed its utilization limit of 66%. The east transpose banks
stood 6.05 um from the core's edge, inside their own 10 um halo, and the macro
script raised nothing, since it checks only the strip between the rows
(FLW-934). The pad script accepted the 2,285 um rows.

Run 39b takes 0.058 mm2 (0.7%) off the die and brings the top to 62%. The die is
then held from both sides, by the area at 62% and by the band's row of banks,
which leaves 10.9 um at the east edge for a 10 um halo. The best die on paper,
run 39b with a 42 um pad ring, is 8.29 mm2 and breaks Pad.dR.

.. list-table::
   :header-rows: 1

   * - attempt
     - die side (um)
     - die (mm2)
     - from
   * - requirement
     - 2,646
     - 7.00
     -
   * - as built
     - 2,925
     - 8.56
     - run 37
   * - pad ring at 42 um
     - 2,889
     - 8.35
     - DRC runs of the floorplan notes, calculated
   * - least halos and channels that routed
     - at least 2,892 (2,912 with halos)
     - 8.36 (8.48)
     - runs 21 to 23, calculated
   * - one butterfly unit
     - 2,892 to 2,912 (2,789 by area alone)
     - 8.36 to 8.48 (7.78)
     - run 39d, calculated
   * - aspect 1.275, top at 62%
     - 2,915
     - 8.50
     - run 39b, placed
   * - run 39b with a 42 um pad ring
     - 2,879
     - 8.29
     - calculated

Run 39, routed
--------------

We took run 39b's settings for the layout and built both levels through
detailed routing and extraction as run 39. Both route checks pass with no
router DRC marker and no antenna violation (worst slack +0.06 ns in the
partition and +0.08 ns in the top, over all scenes), and the floorplan check
reads 63.9% for the partition and 62.7% for the top. The lane report is
unchanged within its noise (spread 1.68 to 1.82 ns at slow, 1.13 to 1.18 ns
at fast, against 1.68 to 1.85 and 1.15 to 1.17 in run 38). The die is
8,497,225 um2, inside the locked outline goal of 8,556,000 um2, and still
misses 7 mm2 for the reasons above.

Not run before run 39
---------------------

Runs 39a to 39d stop at placement. Run 39 above routed the settings of run
39b; its sign-off figures are in the runs table.
