First synthesis of the partition
================================

The sizing parameter ``BUTTERFLIES`` is set by the first synthesis: the value
whose cell count comes nearest the planned 25,000 a partition is kept. We
synthesised the partition at the slow corner with the project's synthesis
script, once as committed (2 units) and once from a copy of the package with 1
unit, in the build folder.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - cells
     - cell area (um2)
     - with the four banks (um2)
   * - 2
     - 22,736
     - 331,106
     - 533,062
   * - 1
     - 16,947
     - 254,970
     - 456,927

Two units are kept. One unit would take a quarter off the cells and stretch
the transform to 1,096 cycles, with no size reason to do so. The run at 2 units
estimated a worst slack of -0.70 ns before any layout repair, with wires by
fan-out alone; the placed runs below meet the period.

The chip comes to about 106,500 synthesised cells: four partitions of 22,681
cells (the netlist of run 5) and a top of 15,826.
