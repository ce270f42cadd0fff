Partition aspect and the first top placement
============================================

The top's core is square, about 2,235 um a side, and holds two partitions above
and two below the band. With square partitions of 964 um the band was 285 um
high, and the top's macro script stopped (FLW-934) because two rows of
transpose banks (137 um each, with halos) no longer fitted. The band needs
about 530 um at the top's own 62%.

The partition's outline is now 1.29 times as wide as it is high, at the same
utilization, so the pairs fill the core's width and leave the band its height:

.. code-block:: text

   Outline: cells 374186 um2 with scan, macros 201957 um2,
            1094.88 x 850.50 um, 61.9% utilization
   partition detailed place: wns max 0.00, tns max 0.00
   top: core_um2 4984229, top_cells_um2 278363, top_srams_um2 434555
        top_utilization_pct 56.6, wns max 0.000, tns max 0.000

.. image:: ../doc/images/garfish_top_placed.png
   :width: 480

The die is 2,925 um square, 8.56 mm2, and misses the 7 mm2 target (floorplan
notes). The top's utilization is its own cells and SRAMs over the core less the
partitions and channels; it is below 62% because the square core, not the
top's own area, sets the band. Scan chains are not yet stitched at the top, and
no clock tree, routing or hold figure exists for either level.
