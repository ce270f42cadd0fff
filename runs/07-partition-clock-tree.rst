Partition clock tree
====================

Run 16 left 29 read-flop clock pins of one bank at 230 ps of slew at the
typical corner, and the partition's core sinks spread from 1.38 to 2.79 ns at
the slow corner. Both came from the banks' read flop strips.

The read flops, their clock gate and the bank's tie cells are fenced into a
strip of whole rows in front of the bank's pins. The tree builder's buffers
belong to no group, so legalization put them outside the fence, and for the
outer banks the nearest rows outside are beyond the inner bank: the leaf
buffers of the set 1 read flops stood 121 um from their loads. The gated
branch was tapped near the root to make up for it, and the gate itself drove
the long wire into a 16x buffer (0.81 ns of slew on the gate's output, 0.69 ns
of delay).

.. code-block:: text

   run 17, slow, routed
   0.129  0.811  0.693  7.630 ^ ...g_set[1].g_bank[1].u_sram.u_data_gate.u_cell/GCLK
   0.109  0.200  0.523  8.153 ^ gate_output_buffer_5/X (sg13g2_buf_4)

Runs 17 to 19 changed the tree in three steps:

- Run 17: a small buffer beside each gate's output and a larger one beside its
  clock input, which the chosen tap now drives. Clock slew fell to 130 ps at
  typical (sign-off's clocks and slack groups on this layout: slew passes,
  setup +0.41 ns, hold +0.036 ns).
- Run 18: the tree builder aims at 0.2 ns of sink slew, and the gate buffers
  are held against repair. The sinks did not move, which showed that the
  fence, not repair, had put the buffers away from their gates.
- Run 19: every clock buffer that drives only cells of one strip joins that
  strip's group and moves to its loads' centre, level by level, and so do the
  gate buffers and each bank's own clock buffer. The router's antenna repair
  is run again after the routed timing repair, which had left one bank's test
  clock pin over the ratio.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, routed)
     - run 16
     - run 17
     - run 19
   * - core sinks, earliest to latest (ns)
     - 1.38 to 2.79
     - 1.38 to 2.79
     - 1.51 to 2.03
   * - latest sinks
     - set 1 read flops
     - set 1 read flops
     - set 1 read flops, 2.03 ns
   * - worst slack, all scenes (ns)
     - +0.10
     - +0.05
     - +0.11
   * - router DRC and antenna violations
     - 0 and 0
     - 0 and 1
     - 0 and 0

The sink figures are our own reading of the routed database with its
extracted wires at the slow corner, register and bank clock pins of
``core_clk``. The banks' clock pins lead the flops by design (0.2 ns), and
are the earliest sinks.

The timing views for the top are now written from the routed partition with
its extracted wires. The first routed abstract blocked every used layer over
the whole outline, and the top's router then found no access to any
partition pin (DRT-0073); it now keeps the shapes within 10 um of the edge.
