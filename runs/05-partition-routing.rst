Partition clock tree and routing
================================

The partition now goes from its placement through the clock tree, global
routing, detailed routing on Metal2 to Metal4, fill cells and the final report
(``make chan-final``). Every run below started from the placement of run 5,
unchanged, at two corners, with the functional and the shift constraints
joined from the tree onwards. Each stage after placement takes under a
minute on 8 threads, about 2 minutes in all. Slack is from the final report on
extracted wires, setup at the slow corner and hold as the worst of both
corners and both modes.

Clock tree
----------

The tree builder gives the core clock, the lane clock and the ring clock a tree
each, with leaves of at most 8 loads. The hook after the tree then sets four
things by hand:

- The ten Q flops get a branch of their own, two inverters of five flops each,
  fed from the lane tree at the point that leaves them 0.56 ns ahead of the I
  flops at the slow corner. The lane mux output itself gives 0.58 ns.
- Each clock gate's first buffer takes the strongest size, and the gate is
  fed from the net that brings its flops nearest the ungated flops' mean.
- Each bank clock pin gets a buffer in front of the bank and is fed from the
  net that puts it about 0.2 ns ahead of that mean.
- The test inputs of the two clock muxes join a core leaf with a free load.

Hold is then repaired in both modes, again at global routing and once more on
extracted wires after detailed routing.

Core tree
---------

The first run met setup and hold and routed clean, but the core registers'
clock arrivals spread over 0.65 ns, and one bank clock pin broke the antenna
rule:

.. code-block:: text

   CTS-0901  core_clk latency 1345.1 - 2582.0 ps, skew 1237.0 ps
   data_out[46]: u_data_gate slgcp_1/GCLK 0.127 pF, slew 0.804 ns, 0.685 + 0.483 ns
   final, slow: core flops 1.39 to 2.04 ns, banks 0.89 to 1.18 ns
   antenna: A_CLK of g_set[1].g_bank[0], Metal3 ratio 231 (limit 200)

The bank read flops sit behind four clock gates, which placement left up to
110 um from the first buffer of their own branch, so each gate's weak output
drove that wire. The bank clock pin hung on a leaf buffer far from the bank.
Run B moved each gate beside its branch and gave each bank pin its own buffer.
That cleared the clock pin's antenna, but the legaliser put the gates of the
set B read flops back 113 um away, since the rows in front of the banks are
full, and those flops still came 0.5 ns after the rest. A run with no skew
bound for the tree (C) kept repair from reshaping it and failed setup on the
port paths (-0.60 ns), so the bound of 0.35 ns stays. Runs F and G moved the
first buffer beside the gate instead, but repair places buffers again towards
their loads and took it back. Run H leaves both where they are, gives the
first buffer the strongest size and judges the tap by the placement that
stands. The set B gates then go on the root of the core tree:

.. code-block:: text

   tree, estimated: g_set[1].g_bank[0] u_data_gate 2.102 ns, was 2.448, on clknet_0_core_clk
   final, slow: core flops 1.50 to 1.74 ns, banks 1.28 to 1.42 ns

Lane
----

The per-lane report (flat, with the top's placed DEF) reads each routed
partition. In run H:

.. code-block:: text

   lane 0 slow: insertion 1.439 pass, spread 1.332 FAIL, setup 2.230, hold 2.544
   lane 0 fast: insertion 0.803 pass, spread 0.959 pass, setup 2.437, hold 2.862

With the top's wiring the clock pad's two edges lie 0.72 ns apart, so the Q
flops still see their edge 0.19 ns after the I flops (insertion 1.44 against
1.24 ns). The I flops alone span 0.99 to 1.01 ns at slow, because the data
pads rise and fall 0.84 ns apart (review row DR-20). Two other leads were
tried. A lead of 0.85 ns, built with three buffers in front of the rest of
the lane tree, left the Q flops' data arriving up to 0.8 ns apart from bit to
bit (spread 1.69 ns). A lead of 0.2 ns put the Q windows further from the I
ones (1.78 ns). The spread also moves by up to 0.15 ns between
runs with the same lead, with the sizes of the lane's input buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - DRC
     - antennas
     - area (um2)
     - core flops, slow (ns)
     - lane spread slow / fast (ns)
   * - A
     - Q branch, bank taps
     - +0.34
     - 0.00
     - +0.05
     - 0
     - 1
     - 614,206 (66%)
     - 1.39 to 2.04
     - 1.33 / 0.96
   * - B
     - gates moved, bank buffers
     - +0.50
     - 0.00
     - +0.10
     - 0
     - 1
     - 616,812 (66%)
     - 1.37 to 2.15
     - 1.47 / 1.02
   * - C
     - B, no skew bound, lead 0.85 ns
     - -0.60
     - -22.80
     - +0.01
     - 0
     - 0
     - 620,301 (67%)
     - not read
     - not run
   * - D
     - B, lead 0.85 ns
     - +0.35
     - 0.00
     - +0.10
     - 0
     - 0
     - 618,690 (66%)
     - 1.39 to 2.14
     - 1.69 / 1.05
   * - E
     - B, lead 0.2 ns
     - +0.48
     - 0.00
     - +0.11
     - 0
     - 0
     - 617,587 (66%)
     - not read
     - 1.78 / 1.16
   * - F
     - first buffers beside the gates, lead 0.56 ns
     - +0.49
     - 0.00
     - +0.09
     - 0
     - 0
     - 619,477 (67%)
     - 1.47 to 1.94
     - 1.18 / 0.90
   * - G
     - F, gates and first buffers held in place
     - +0.43
     - 0.00
     - +0.08
     - 0
     - 0
     - 621,043 (67%)
     - 1.49 to 1.96
     - not run
   * - H
     - first buffers at full size, not moved
     - +0.49
     - 0.00
     - +0.09
     - 0
     - 0
     - 618,848 (66%)
     - 1.50 to 1.74
     - 1.33 / 0.96

No run overflowed at global routing: 3 to 14 gcell edges stayed above the
adjusted capacity, all with free tracks. Setup at global routing was +0.19 to
+0.44 ns in every run but C (-0.32 ns). The least hold is at the fast
corner, in both modes alike. Setup in shift mode keeps over 5 ns. The
committed settings are those of run H, whose stages took 35, 19, 16 and 5
seconds (tree, global route, detailed route, final report).

Not done
--------

- The core clock arrivals in run H spread 0.46 ns at slow over registers and
  bank pins, which leaves 0.14 ns of the chip's 0.6 ns for the top and the
  four copies. The read flops of the set B banks are the late group, because
  placement puts them partly beyond the inner bank.
- The lane spread misses 1.0 ns at slow, mostly from the data pads (DR-20).
- No GDS, DRC deck, LVS or sign-off run was made on the routed partition, and
  the top still reads the placed partition's views.
