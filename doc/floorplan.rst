Garfish-PPC floorplan
=====================

The chip is a square die with a pad ring on all four edges. Inside the ring,
the four channel partitions take the corners of the core, each mirrored so that
one hardened view serves all four. The top's own logic and SRAMs sit in the
band between the north and south pairs and in the gap between the two
partitions of a pair. Lane pads face their partition's lane pins on the west
and east edges. These notes derive the sizes and record the choices that the
floorplan, pad, macro and grid scripts implement.

Figures below come from runs 5 and 6 of the runs table, with the partition's
views from its own placed layout.

Die and core
------------

The die is derived from the area that the core needs at 62% utilization, with
a square core:

- The top's own area is its cells, with scan flops, and SRAMs over 62%.
  Synthesis gives 0.262 mm2 of cells with 2,955 flops. Scan adds about
  15 um2 a flop (0.044 mm2), so the cells count 0.306 mm2. The five SRAMs
  are 0.435 mm2. The top needs (0.306 + 0.435) / 0.62 = 1.195 mm2.
- The core side is the square root of four partitions plus the top's area.
- The die adds the pad ring depth and a 35 um margin for the core ring on
  each side.

.. list-table::
   :header-rows: 1

   * - item
     - 2 butterfly units
     - 1 butterfly unit
   * - partition outline
     - 0.930 mm2 (1,088.6 x 854.3 um)
     - 0.73 mm2 (plan estimate)
   * - top's own area at 62%
     - 1.195 mm2
     - 1.195 mm2
   * - core side
     - 2,225 um
     - 2,029 um
   * - die side (pad ring 310 um, margin 35 um)
     - 2,915 um
     - 2,719 um
   * - die area
     - 8.50 mm2
     - 7.39 mm2

The die misses the 7 mm2 target at both sizings. A 7 mm2 die (2,646 um) leaves
a core of 1,956 um, which holds the top's 1.195 mm2 and four partitions of
0.66 mm2 each at most. The partitions' SRAMs are half again as large as the
requirements assumed, which is most of the difference. We tried the least
pad ring depth that passes the kit's rules (below), halos of 10 um and no
plain channels; the record of the die area attempts gives each figure.

The flow's settings are ``DIE_AREA = 0 0 2915 2915`` and ``CORE_AREA = 345 345
2570 2570``. With the partition at aspect 1.275 this holds the top at 62.7%
when placed (run 39), where the earlier 2,925 um die and aspect 1.29 gave
60.6%.

Pad ring
--------

The kit's I/O cells are 80 x 180 um, with the bond pad (70 x 70 um) outside
each cell and the seal ring outside the bond pads. The ring's depth is 60 um
from the die edge to a bond pad, 70 um of bond pad and 180 um of I/O cell,
310 um in all.

We ran the kit's DRC decks on a corner of the ring (seal ring, corner cell and
supply and signal pads with fillers) at several depths:

.. list-table::
   :header-rows: 1

   * - die edge to bond pad
     - main rules
     - extra rules
   * - 30 um
     - Pas.b, V3.a
     - not run
   * - 40 um
     - TM2.bR (pad within 5 um of the seal ring's TopMetal2)
     - not run
   * - 42 um
     - clean
     - Pad.dR (pad opening 7.7 um from the seal ring, 25 um recommended)
   * - 60 um
     - clean
     - clean for Pad.dR

The main rules also flag Pad.fR (exit metal) at every depth, and the extra
rules Pad.d1R and Pad.kR at both depths where we ran them. They come from the
bond pad cell against the I/O cell and from its own TopVia2 under the opening,
and do not change with depth.

The chip's sign-off DRC run notes 1,019 markers of the kit's recommended rule
Pad.fR (Pad.fR_M2 to Pad.fR_TM2), and all of them come from the kit's cells.
The I/O cell's pad strip, which meets the bond pad, is 3 um deep on Metal2 to
TopMetal2, and the cell's first rails start 7 um from the bond pad (8.5 um on
TopMetal2). The rule asks for 7 um of metal beyond the pad opening, so it
marks the 4 um gap between strip and rails: one marker a pad on Metal3,
Metal4, Metal5 and TopMetal1, one or four on TopMetal2 and 3 to 24 on Metal2,
by cell. The kit's deck on one bond pad abutting one I/O cell of each kind,
placed as the flow places them, gave the same markers pad for pad. None of our
wires or vias comes within 5 um of a bond pad, and the ports on the bond pads
lie exactly over the pad's own metal. The gap cannot be filled, because the
rails beside it carry IOVSS. We take 60 um, because the kit asks for 25 um
between the pad opening and the seal ring for wire bonding. The seal ring is
the kit's cell, added with the GDS, and its metal ends 36.4 um inside the die
edge.

At a 2,915 um die each row between the corner cells is 2,295 um long, room for
28 pads. We use at most 24.

Pad order
~~~~~~~~~

North and south pads are spread evenly along their row (110 um and 100 um
pitch), so every supply pad has a filler of 20 um or more on both sides.
Each lane's eleven pads abut one another and are centred on the partition's
``adc_clk`` pin, in the order of the partition's lane pins, so that no two
lane wires cross. The west and east VDD and VSS pads share the gap between the
two lanes of the edge, with fillers of 50 to 90 um around them. The pad script
checks the count on each edge, the row length and the filler beside each
supply pad, and finds every pad by its port or, for a supply pad, by the edge
in its instance name.

========  =====================  =====================
slot      south, west to east    north, west to east
========  =====================  =====================
1         ``core_clk``           ``rst_n``
2         VSS                    ``test_mode``
3         ``ring_clk``           ``scan_en``
4         VDD                    VDD
5         ``ring_in[0]``         VSS
6         ``ring_in[1]``         ``scan_in[0]``
7         ``ring_in[2]``         ``scan_in[1]``
8         ``ring_in[3]``         ``scan_in[2]``
9         ``ring_frame_in``      ``scan_in[3]``
10        IOVSS                  ``scan_in[4]``
11        IOVDD                  ``scan_in[5]``
12        ``ring_out[0]``        IOVSS
13        ``ring_out[1]``        IOVDD
14        ``ring_out[2]``        ``scan_out[0]``
15        ``ring_out[3]``        ``scan_out[1]``
16        ``ring_frame_out``     ``scan_out[2]``
17        IOVDD                  ``scan_out[3]``
18        IOVSS                  ``scan_out[4]``
19        VDD                    ``scan_out[5]``
20        VSS                    IOVDD
21        ``trigger``            IOVSS
22                               VSS
23                               VDD
========  =====================  =====================

========  =====================  =====================
slot      west, south to north   east, south to north
========  =====================  =====================
1         ``adc1_data[9]``       ``adc2_data[9]``
2         ``adc1_data[8]``       ``adc2_data[8]``
3         ``adc1_data[7]``       ``adc2_data[7]``
4         ``adc1_data[6]``       ``adc2_data[6]``
5         ``adc1_data[5]``       ``adc2_data[5]``
6         ``adc1_clk``           ``adc2_clk``
7         ``adc1_data[4]``       ``adc2_data[4]``
8         ``adc1_data[3]``       ``adc2_data[3]``
9         ``adc1_data[2]``       ``adc2_data[2]``
10        ``adc1_data[1]``       ``adc2_data[1]``
11        ``adc1_data[0]``       ``adc2_data[0]``
12        VDD                    VDD
13        VSS                    VSS
14        ``adc0_data[0]``       ``adc3_data[0]``
15        ``adc0_data[1]``       ``adc3_data[1]``
16        ``adc0_data[2]``       ``adc3_data[2]``
17        ``adc0_data[3]``       ``adc3_data[3]``
18        ``adc0_data[4]``       ``adc3_data[4]``
19        ``adc0_clk``           ``adc3_clk``
20        ``adc0_data[5]``       ``adc3_data[5]``
21        ``adc0_data[6]``       ``adc3_data[6]``
22        ``adc0_data[7]``       ``adc3_data[7]``
23        ``adc0_data[8]``       ``adc3_data[8]``
24        ``adc0_data[9]``       ``adc3_data[9]``
========  =====================  =====================

The lane order follows from the partition's pins, which run ``adc_data[0]`` to
``[4]``, ``adc_clk``, ``adc_data[5]`` to ``[9]`` from south to north in its own
view. The south partitions are mirrored about the horizontal axis, so their
lanes read the other way.

Partitions
----------

Each partition lies flush with two edges of the core, its lane edge outward
and its band edge towards the middle:

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - lane pads
   * - ``u_chan0``
     - north-west
     - R0
     - west, north half
   * - ``u_chan3``
     - north-east
     - MY
     - east, north half
   * - ``u_chan1``
     - south-west
     - MX
     - west, south half
   * - ``u_chan2``
     - south-east
     - R180
     - east, south half

In its own view a partition has its lane pins mid-way up the west edge, its
band pins and ``core_clk`` at the east end of the south edge and its ring pins
near the south end of the east edge. Mirrored, these face the middle of the
die in all four placements, and the four ``core_clk`` pins stand near the
clock root in the middle of the band.

The north partitions sit on whole rows below the core's top edge. A gap of
40 um or less between the two partitions of a pair is a plain channel and gets
a placement blockage. The two partitions of a pair stand 47.5 um apart, so
their gap keeps its rows as top area. The band between the pairs is about
510 um high.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition's outline is set at 62% utilization of its netlist with scan
flops, 1.275 times as wide as it is high, so that the two pairs fill the width
of the square core and leave the band its height. Its four banks lie
horizontal, two on the north edge and two on the south edge:

- The outer bank of each stack is flush with the edge and holds set B; the
  inner bank, centred, holds set A, which the load and the read-out also use.
  Bank 0 of both sets is in the north stack and bank 1 in the south, because
  banks of equal parity share a write-data and mask register.
- No signal crosses a bank below Metal5: the bank's view blocks Metal2 over
  it, Metal1 and Metal3 are blocked by the floorplan, and its Metal4 pins leave
  no track. A channel of six rows in front of each outer bank takes its pins,
  and its wires leave at both ends beside the inner bank.
- Halos are 15 um and count as blocked. Each bank's read flops sit in a strip
  of rows just past its halo, so that the read path keeps its 0.3 ns.
- The lane pins sit at the middle of the west edge, 69.3 um apart, as near
  the 80 um pad pitch as the edge between the outer banks' halos allows, with
  ``adc_clk`` in the middle. Each pin's port buffer and edge trim (DR-25) lie
  in a line on the pin's row from the west edge. The 20 capture flops and the
  lane clock's mux sit in a region 80 to 120 um from the edge beside
  ``adc_clk``, just past the trims. The band pins, with ``core_clk`` nearest the
  south-east corner, take the south edge east of the banks, and the ring pins
  the south end of the east edge.

Band
----

The four transpose banks (702.8 x 137.0 um) lie in two rows across the band,
each on the side of the partition that writes it and 10 um from that
partition, with the pins towards the middle of the band. The read flops and
the spatial transform fill the strip between the rows, so that one bin of all
four banks meets there every cycle. The replica bank (416.6 x 118.8 um) sits
in the middle between the columns, pins down, where it is nearest to all four
partitions' band pins. A channel of 180 um stands on either side of it
(``REPLICA_CHANNEL``), so that the partitions' band wires, which meet at the
middle of the die, pass the replica bank's ends on their way to the transpose
banks. With the banks 11 um from the replica bank, global routing overflowed
by 1,725 tracks at those ends; with 120 um channels by 194, and with 180 um,
which takes the banks to the core's edges, by 39 (runs 21 to 23). The macro
script stops if the strip between the rows is less than two rows of cells
beside the halos.

Halos are 10 um around every macro and partition, and rows stop at them. The
top's rows are in the band, the middle gap and the ends of the band.

Clock trees
-----------

The core clock enters at the south-west corner. Its pad's wire climbs the west
edge over the south-west partition to the band, where the trunk's first
buffer stands, and the trunk runs east along the band to the root, with a
16x buffer every 300 um at most. The replica bank takes the middle of the
band, so the root stands 20 um below it, between the four partitions'
``core_clk`` pins. From the root:

- Each partition's ``core_clk`` pin has a buffer of its own beside it, so the
  four pins see matched branches of about 0.45 ns at the slow corner.
- The top's own sinks, its SRAMs among them, hang on a tree that the tree
  builder makes behind a chain of buffers. The chain is sized after the tree,
  one buffer at a time, to 1.4 ns behind the partitions' pins
  (``PARTITION_CORE_LATENCY``), short of the partitions' flops. After
  detailed routing, buffers in front of the tree bring the top's flops to the
  middle of the partition's own range of sinks, which its routed layout
  gives, and buffers in front of each top bank's clock pins make the bank
  lead them
  by 0.1 ns.

Inside the partition, the tree builder makes the core tree with clusters of
eight (the kit's fanout limit) and a skew bound of 0.35 ns. Each bank's clock
pin has its own buffer, tapped where it leads the core flops by 0.1 ns, since
the read access takes 80% of the period. Each clock gate has a buffer beside
its clock input and another beside its output, and its flops' tree is tapped
to meet the ungated flops. The banks' read flops are fenced into strips at
the banks' pins; the tree's buffers that drive only one strip, and the
bank's tie cells, join that strip, since legalization put them up to 150 um
away otherwise. The lane clock gives the Q capture flops their own branch,
aimed 0.84 ns ahead of the I flops, the clock pad's own difference at slow,
with buffers in front of its two inverters where the latest free tap leaves
them earlier (DR-03, DR-27). The banks' clock buffers and the gates are tapped
0.15 ns before the core flops' mean as the placement estimates it
(``CLOCK_TAP_LEAD``), since routing moved these short taps by up to 0.45 ns
either way against the deep tree. After detailed routing, buffers in front of
each gate's clock pin and each bank's clock pin bring them to the routed
mean, and the bank pins 0.1 ns before it, on the extracted wires (core clock
skew record).

Release 1.3 adds eight gates in each partition and six at the top
(*Garfish-PPC specification*, Clock gates). In the partition, the fourteen
gates' inputs crowded the ``core_clk`` port's own net, the earliest tap,
and its wires slowed the tree's root by 0.9 ns at the tree stage. The
gates and banks there take their earliest clock from three buffers of
their own beside the root instead (``core_clock_early_*``). Where a gate's
flops still trail the ungated flops, buffers go in front of the ungated
tree's root until they trail no more (``GATED_ROOT_DELAY``); on release
1.3's partition none was needed. At the top, each gate's clock input takes
a tap of the top's own tree or of its delay chain, with the input buffer at
the tap, since with the buffer beside the gate the chain's long wires made
the top's flops 0.4 ns later once routed than the tree stage had estimated.
The routed stage then tunes each gate like the banks, at both levels.

The ring clock gets a tree from its pad to the five ring nodes and behind the
top's ring clock mux. In test mode each mux takes the core clock from the
nearest ungated leaf of the core tree.

Each level's tree is checked over every core sink of both levels by the
core clock budget check (insertion 5.9 ns, skew 0.6 ns), which reads both
levels flat.

Seal ring and fill
------------------

The kit's generator draws the seal ring in the 60 um between the die edge and
the bond pads. Our own fill script then adds, after the GDS merge:

- Metal1 to Metal5 squares in up to three passes of falling size, on
  shifted rasters, 0.6 um from drawn metal, a track more than the rule asks,
  to limit the coupling that the extracted timing does not see. Metal2 keeps
  the rule's 0.42 um, since the partitions' routing leaves it too little room
  otherwise.
- Activ squares crossed by two GatPoly strips, on a 5.4 um pitch, away from
  cells, wells and implants.
- Nothing over the SRAMs, the I/O cells or the bond pads' openings. Inside
  the partitions' outlines only what the rules allow beside their own shapes.

The fill is written after extraction and is in neither level's SPEF, so its
coupling is not in the sign-off figures. ``make fill-timing`` extracts both
levels with the fill as grounded metal: on run 46 it costs 19 ps of setup at
slow and every check still passes (fill coupling record). On the routed top
of run 37 the kit's density rules read:

.. list-table::
   :header-rows: 1

   * - layer
     - before fill
     - after fill
     - rule
   * - Activ
     - 32.1%
     - 41.3%
     - 35 to 55%
   * - GatPoly
     - 10.1%
     - 17.2%
     - 15% or more
   * - Metal1
     - 30.4%
     - 38.9%
     - 35 to 60%
   * - Metal2
     - 17.2%
     - 37.5%
     - 35 to 60%
   * - Metal3
     - 35.9%
     - 46.7%
     - 35 to 60%
   * - Metal4
     - 32.7%
     - 48.2%
     - 35 to 60%
   * - Metal5
     - 27.4%
     - 53.7%
     - 35 to 60%

The unfilled layout breaks ten density rules, the filled one none
(``make density-check`` and its failing copy). GatPoly stands 2.2 points
above its limit, so a rerouted top must be checked again.

Power grid
----------

The core supply comes from the VDD and VSS pads on all four edges, through the
pad ring's own supply rails and a core ring:

- Core ring on TopMetal1 (upright) and TopMetal2 (across), 10 um wide, the two
  nets 5 um apart, 5 um outside the core. It joins every pad's supply pins.
- TopMetal2 straps across the whole core, 10 um wide at a 100 um pitch, VDD and
  VSS 50 um apart. Over the partitions they meet the partitions' TopMetal1
  supply pins through TopVia2.
- TopMetal1 straps, 4 um wide at a 100 um pitch, over the band and the middle
  gap only, since the partitions block TopMetal1. They reach the cells' Metal1
  rails.
- Over each SRAM, Metal5 straps 2 um wide at a 20 um pitch cross the macro's
  Metal4 supply pins and meet the TopMetal1 straps.
- Release 1.3: TopMetal2 feeds, 10 um wide, from the ring to the outermost
  TopMetal1 straps at the band's east and west ends. In the band the
  TopMetal2 straps stop at those straps, since the pad connections leave
  them no room to meet the ring, so the band's ends had drawn their current
  up the Metal1 rails; in run 64 the via stacks under the east strap beside
  the east supply pad carried 1.26 times the technology LEF's cut limit.
  The grid script measures, on a trial build of the grid, where a feed
  keeps 5 um to every other TopMetal2 shape, and draws the feeds before the
  grid is built (nine in run 67), so that the grid's TopVia2 cuts land on
  them. Releases 1.1 and 1.2 have no feeds (``BAND_FEEDS``).

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. The rings stand exactly
5 um apart, straps of the two nets 40 um apart, and the outer ring more than
20 um from the I/O cells' TopMetal2 rails. The flow measures the rule after the
grid is built: every TopMetal2 shape of the grid and of every cell pin (pads,
bond pads, macros) is compared with every other, and any pair closer than
5 um beside each other over 50 um, with one of them wider than 5 um, stops the
flow. The last run found none among 1,506 shapes. The rule must be measured
again on the final GDS with the kit's deck, which adds the seal ring and fill.

The static drop of the top's grid (1.5% of the supply, its share of the 3%)
has not been computed yet.

Spare cells
-----------

From release 1.4 each level holds groups of unused cells, so that a fault
found after the base layers are made can be fixed with metal alone.

Mix
~~~

A group holds what a small fix on control logic needs. We sized it on the
fixes made so far: release 1.2's result handshake took gates, a few flops
and one exclusive-or a bit, and a gated write enable or a new status bit
takes an inverter, two or three two-input gates and a flop. A group has:

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - area (um2)
   * - 2
     - ``sg13g2_inv_1``
     - 10.9
   * - 2 and 2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 29.0
   * - 1 each
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 36.3
   * - 1
     - ``sg13g2_mux2_1``
     - 18.1
   * - 1
     - ``sg13g2_xor2_1``
     - 14.5
   * - 1
     - ``sg13g2_buf_2``, for a long new wire
     - 9.1
   * - 2
     - ``sg13g2_dfrbpq_1``, flops with an asynchronous reset, as every
       register of the design has
     - 98.0
   * - 1 and 1
     - ``sg13g2_tiehi``, ``sg13g2_tielo`` for a new constant
     - 14.5
   * - 4
     - ``sg13g2_tielo`` holding the group's 31 inputs, at most eight each,
       the kit's fanout limit
     - 29.0

That is 21 cells and 259 um2 a group. The inputs are tied low and the
outputs left open. The gates and ties are set dont_touch, so that no repair
resizes or removes them. The flops are left free, because the tree builder
stops on a dont_touch flop.

Spread
~~~~~~

The groups stand on a regular grid over the core rows, placed after global
placement, each at the free place nearest its grid point that clears the
macros' halos and the placement regions. A finer grid at half the pitch is
laid over the flops of each level's register and control modules, and a
point of it is kept where one of the module's flops lies within half the
fine pitch and no group stands there already. The detailed placer then
legalizes the groups with the other cells.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - regular pitch (um)
     - 180 x 150
     - 240 x 180
   * - fine pitch (um) and modules
     - 90 x 75 over ``u_regs``, ``u_ctrl``, ``u_ring_node``
     - 90 x 75 over ``u_top_regs``, ``u_pulse_seq``, ``u_ring_node``
   * - rows a group stands in
     - 2
     - 4, to fit the 47.5 um channels between partitions
   * - groups (runs 85 and 96)
     - 41 (29 on the regular grid)
     - 59
   * - spare area, share of the level's other cells
     - 10,638 um2, 2.5%
     - 15,308 um2, 4.2%
   * - largest distance from a register to a group's centre, limit
     - 257.7 um (a bank read flop), 270 um
     - 203.0 um (a spatial FFT flop), 220 um
   * - the same over the control modules' registers, limit
     - 98.0 um, 100 um
     - 81.7 um, 100 um

The regular grid alone leaves every register within half a pitch in each
direction of a grid point, plus the distance to the free place found. Near
the banks of the partition the nearest free place lies beyond the banks'
pin strips, which are placement regions, so the reach there is longer.

Clock and scan
~~~~~~~~~~~~~~

A spare flop's clock pin is tied low in the base, so the tree builder gives
it no tree. A fix connects it to the nearest leaf net of its domain's tree
that drives fewer than eight sinks, which puts it at the depth of its
neighbours with no new buffer, and the core clock budget and the timing of
the fix then count it. Spare flops join no scan chain, because a chain
through unclocked flops would not shift, and a re-stitched chain would be a
change to the base layers. A flop that a fix uses is therefore outside the
chains, and its faults are not covered by the scan test.

Utilization
~~~~~~~~~~~

The partition's outline is sized at 62% of its cells with scan, without the
spares, which fill part of the free area left after placement. The
floorplan check judges the function's cells against its bound and prints
the figure with the spares beside it. After placement (runs 85 and 96) the
partition is at 64.0% with its function's cells and 65.2% with the spares,
and the top at 62.5% and 63.8%; the partition's outline is release 1.3's,
929,593 um2.

Area and utilization
--------------------

Utilization at the top is its own cells and SRAMs over the core less the
partitions and plain channels.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 4.984 mm2
   * - partitions
     - 3.725 mm2
   * - top's own area, less channels
     - 1.259 mm2
   * - SRAMs
     - 0.435 mm2
   * - cells after placement, no scan
     - 0.278 mm2
   * - utilization after placement, no scan
     - 56.6%

The top's utilization is below 62% because the square core, which four
partitions and the band must fill, sets the band's area, not the top's own
cells.
