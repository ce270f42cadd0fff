Release 1.4: spare cells and a metal-only ECO
=============================================

Release 1.4's base is release 1.3's sources and flow with groups of spare
cells at both levels, and release 1.4 itself is one functional fix made on
that base with its spares and metal alone: the top refuses ``TIMEOUT`` and
``REP_DATA_LO`` writes while the core is held in reset (DR-37). The plan of
the spares is in *Garfish-PPC floorplan*, Spare cells, and the register
behaviour in *Garfish-PPC interface*, Resets and the handshake.

Base
----

Run 72 built the base at eight threads: 41 groups in the partition and 54
at the top (52 from run 74 on, whose placement differs), inserted after global placement by the spare script. Two
faults came out of it. Each spare tie cell and its net had the same name,
which the sign-off command's netlist reader refuses (``Cannot add cell
spare_g000_tie_0 because a signal with the same name was already
created``); the nets now end in ``_net``. Flat timing failed by 0.060 ns at
the slow corner on the top's spatial FFT, four beam adder endpoints
(``u_spatial_fft.stage3_re[0][4]`` to ``beam_re[6][16]``, 5.9 ns of logic),
where release 1.3's top had +0.271 ns at sign-off. The routed repair, which
times the nominal wires, had read those paths at +0.159 ns; the sign-off
extraction takes capacitance 12% up at the slow corner. The top's routed
repair now aims setup 0.3 ns above zero. Run 73 is the base rebuilt with
both changes, and flat timing then read +0.139 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 69)
     - base, run 72
     - base, run 73
   * - flat timing, func slow setup
     - +0.067 ns
     - -0.060 ns
     - +0.139 ns
   * - flat timing, hold slow / fast
     - +0.265 / +0.057 ns
     - +0.260 / +0.041 ns
     - +0.260 / +0.041 ns
   * - core clock skew over all sinks, slow / fast
     - 0.577 / 0.257 ns
     - 0.523 / 0.284 ns
     - 0.524 / 0.285 ns
   * - partition's own spread of sinks, slow
     - 0.525 ns
     - 0.451 ns
     - 0.451 ns

In run 73 the skew gave back 0.053 ns (margin 0.076 against 0.6 ns). Inside a
partition the spread fell from 0.525 to 0.451 ns with the dechirp's
product stage aimed 0.05 ns earlier. The partitions nearer the core
clock's root still see their sinks 0.071 ns earlier than the other two
(core clock budget, run 73): the routed stage's branch balance read the
pins only 0.029 ns apart on the flow's own extraction, and no buffer of
the three it tries came nearer than that, so it added none.

Run 73's sign-off of the partition passed every check but one: a bank data
gate's test enable read 3.7 ns of slew at the slow corner against 2.5,
driven by an inv_1 with eight clock gate test enables. The constraints hold
``test_mode`` constant, so no repair sees that net's slew; the tree stage now
gives the test_mode net's buffers and inverters of more than four loads
drive 4 before it holds them. A first try in the timing ECO stage could
not size the held driver in its full row, and a buffer behind it stopped
on the held tree cells. At the top, the routed repair had put a buffer in
front of ``u_chan3/ring_in[1]``, so the partition edge diode of the global
route stage stood before the buffer and the wire after it broke the
antenna ratio (326.9 against 200); the routed repair now leaves the nets
into the partitions' inputs alone.

Run 74 is the base with both changes, and run 75 built the same layouts
byte for byte from a clean checkout. The test_mode sizing moved the
partition's tree, and the skew did not keep run 73's gain:

.. list-table::
   :header-rows: 1

   * - core clock budget, slow
     - earliest
     - latest
     - spread
   * - release 1.3, run 69, all sinks
     - 3.169 ns
     - 3.746 ns
     - 0.577 ns
   * - base, run 75, partition's own sinks
     - 3.381 to 3.451 ns
     - 3.859 to 3.930 ns
     - 0.479 ns
   * - base, run 75, top's own sinks
     - 3.365 ns (a transpose bank's clock pin)
     - 3.574 ns
     - 0.209 ns
   * - base, run 75, all sinks
     - 3.365 ns
     - 3.930 ns
     - 0.565 ns

The margin is 0.035 ns, 0.012 ns more than release 1.3's, short of the
0.05 ns asked. Three things set it: the dechirp's product stage still holds
the partition's latest sinks, the two partitions nearer the root are 0.07
ns early, which the branch balance did not correct, and the top's bank
clock pins, aimed 0.1 ns ahead of its flops, are now the earliest sinks.

The base partition's timing view gives ``core_clk`` a minimum period of
6.462 ns at the slow corner (release 1.3: 6.383), which the top's sign-off
reads at the four partition pins as -0.012 ns, while the partition's own
sign-off reads +0.055 ns of setup. A timing ECO aimed at +0.15 ns took the
partition to +0.105 ns on the flow's extraction and left the view's figure
as it was, so the path that sets it is not one that the ECO sees; it was
not found in this release (``tb/pending``).

ECO
---

The patch is ``eco/release_1_4.patch``. The logic that the ECO splices in is
``eco/garfish_top_writes.sv``, synthesized from the kinds of cell that the
groups hold: a two-flop synchroniser of the core's reset on ``ring_clk``
and eight gates that hold the ring node's write strobe low for addresses
0x3 and 0xC while the synchroniser reads 0. The first patch gated the
decodes of the two writes at the toggles, and a reading of the fix found
that synthesis builds the ``REP_DATA_LO`` decode twice, so a refused write
would still have moved ``REP_ADDR`` (DR-47); the strobe itself is gated now.

The ECO stage (``eco/spare_eco.tcl``, ``eco/top_writes_eco.tcl``) starts from
the base's routed and filled top. Each patch cell takes the nearest free
spare of its kind to the cells it connects to, its pins leave their ties,
each flop takes a leaf of the ring clock's tree with a free load, and only
the nets whose pins changed are routed again. No cell is added, removed or
moved. Metal5 was to stay as the base made it, but on run 72's base the
router took a clock leaf there, and on run 74's a patch net, even with the
global router's guides kept below it; with its own top layer lowered, the
detailed router took other nets' Metal5 wires for violations (about 3,000
in its second pass). The stage now holds the grid's layers, TopMetal1 and
TopMetal2, and fails if a net that it routes had or gets wire there.

The patch's ten cells took spares from two groups near ``u_top_regs``
(run 74, the base of the release commit; the ECO stage's change list):

.. list-table::
   :header-rows: 1

   * - patch cell
     - spare
     - place (um)
   * - synchroniser, first stage
     - ``spare_g035_dfrbpq_1_0``
     - 1209.1, 1277.6
   * - synchroniser, second stage
     - ``spare_g035_dfrbpq_1_1``
     - 1218.2, 1285.2
   * - strobe gate, and2, nor2, or2, nand2, o21ai
     - ``spare_g035_and2_1_0``, ``_nor2_1_1``, ``_or2_1_0``, ``_nand2_1_1``,
       ``_o21ai_1_0``
     - 1194.7 to 1201.0, 1277.6 to 1285.2
   * - strobe gate, nor2, a21oi, inv
     - ``spare_g011_nor2_1_0``, ``_a21oi_1_0``, ``_inv_1_0``
     - 1169.8 to 1190.4, 1330.6 to 1338.1

The flops took the ring clock's leaves ``clknet_leaf_34`` and
``clknet_leaf_35``, 3.8 and 21.4 um from their buffers, with no new buffer.

Of the routed wiring, 29 nets differ from the base's DEF: the 27 that
the stage routed again (the patch's eight nets, the strobe and the new net
that takes its loads, the four address bits, two clock leaves, the reset
nets that the flops tap, and seven tie nets that the used spares left) and
two that the router moved aside (``scripts/def_wire_diff.py`` on the two
DEFs of run 74):

.. list-table::
   :header-rows: 1

   * - layer
     - nets changed
     - their wire before (um)
     - after (um)
   * - Metal1 (vias from pins only)
     - 27
     - 0
     - 0
   * - Metal2
     - 29
     - 453.8
     - 643.3
   * - Metal3
     - 28
     - 423.7
     - 690.4
   * - Metal4
     - 16
     - 315.1
     - 449.6
   * - Metal5
     - 3
     - 97.3
     - 119.4
   * - TopMetal1, TopMetal2 and their vias
     - 0
     - 
     - 

That is 613 um of wire added. TopMetal1 and TopMetal2 carry the grid
alone, and the ECO configuration's frozen section holds them and their vias
with the base layers, ports, pins and outline.

Timing before and after: flat timing across both levels reads the same
worst paths on the base and on the ECO (run 75: setup +0.040 ns at the
slow corner, hold +0.207 and +0.052 ns at slow and fast, shift setup
+3.505 and +3.204 ns), since the patch's paths are on the 25 MHz ring
clock, and the core clock budget and lane report are the base's to the
picosecond. The ECO stage's own timing of its routed result, both modes at
both corners, reads +0.40 ns setup and +0.07 ns hold. In shift mode the
new synchroniser's first stage is an unconstrained endpoint: test mode
bypasses the core's reset to the ``rst_n`` pad, which the shift constraints
leave untimed because the tester holds it static (``tb/pending``). The sign-off
runs of the base top and of the ECO had not ended at this commit; the
ECO's had failed electrical, ``u_ring_node.reg_raddr[2]`` driving 10 pins
against 8 once the address compare tapped it (``tb/pending``).

The layout picture marks the used spares in red and the others in blue
(``make writes-picture``).

.. image:: ../doc/images/garfish_top_writes.png
   :width: 600

Checks of the ECO's layout (run 75): equivalence of its top netlist with
the patched RTL (the project's check and the sign-off command's equiv),
the scan shift run through all six chains, the route check, the floorplan
and scan rules, the TopMetal2 spacing check, the lane report, the core
clock budget, the write bench on its netlist (passes) and on the base's
(fails, 48 errors), and the frozen section (base layers, ports, pins,
outline, TopMetal1, TopMetal2 and their vias: no change) pass. The base
partition is SIGNOFF PASS (29 checks, run 75) and with ``--release`` (30
checks, run 76). The density check of the ECO's chip layout passes, as do
the base's own checks in run 75 (route, floorplan and scan rules, spare
report and its failing copy, equivalence, scan shift, gate reset check,
flat timing, clock budget, lanes, TopMetal2 spacing, density).
