Partition with its banks as a pinwheel
======================================

The first floorplan put one 64x64 bank flush with each edge of a 964 x 964 um
outline, pins towards the middle: set A on the north and south edges, set B
turned R90 and R270 on the west and east edges. Placement met the period.

.. code-block:: text

   Outline: 964.32 x 963.90 um, 62.0% utilization with scan
   detailed place: wns max 0.00, tns max 0.00
   worst slack +0.32 ns, u_engine.u_banks (SRAM read into its flop)

The floorplan failed on the pins. The west bank left only y = 79 to 164 um of
the lane edge open, so the lane pins sat 360 um below its middle. The 11 pads
of lanes 0 and 1, 880 um long each and centred on their mirrored partitions'
pins, would meet near the band. No wire can reach the edge across a bank, since
Metal1 and Metal3 are blocked over it and Metal2 and Metal4 run upright. This is
row DR-18 of the review table, and run 3 follows from it.
