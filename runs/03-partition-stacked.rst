Partition with stacked banks
============================

All four banks now lie horizontal, two on the north edge and two on the south
edge, so the west edge is free for the lane. Bank 0 of both sets goes north and
bank 1 south, because banks of equal parity share one write-data and mask
register. Set B is flush with the edge and set A, which the load and the
read-out also use, is the inner bank.

The bank's view blocks Metal2 over the whole bank except its bottom 0.52 um,
and its Metal4 pins leave 0.26 um gaps, so no signal crosses a bank below
Metal5. Stacking the banks bare failed global routing:

.. code-block:: text

   overflow 4,337 tracks on 3,804 gcell edges, GRT-0116
   207 nets leave the south stack with 27 tracks across
   WNS at placement -2.36 ns

We opened a six-row channel in front of each outer bank's pins, whose wires
leave at both ends, kept the read flops of each bank in a strip past its halo,
and put placement blockages beside the inner banks. A second run still
overflowed 1,008 tracks at the south-east end of the south stack, where the
band pins and the south channel shared one exit; the band pins moved clear of
it. The floorplan repair had also built a location-blind buffer chain on the
mask nets (-12.4 ns after global route); one kept buffer now drives each run of
eight neighbouring mask pins.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - wire length (um)
     - WNS at placement (ns)
   * - pinwheel, same netlist
     - 0
     - 1,648,776
     - +0.18
   * - bare stacks
     - 4,337 tracks
     - failed
     - -2.36
   * - channels, no blockages, no mask fix
     - 1,008 tracks
     - not read
     - not read
   * - channels, blockages, mask buffers
     - 0
     - 1,712,237
     - +0.27 (+0.14 at global route)

The lane pins now sit at the middle of the west edge. Global routing was run by
a scratch script on the placed database with the flow's layer settings; the
flow's own global-route stage, the tree and detailed routing were not run.
