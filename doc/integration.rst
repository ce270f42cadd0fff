Garfish-PPC integration notes
=============================

These notes are for whoever places Garfish-PPC on a board or next to other
chips, and for whoever takes the partition or the top's views into another
flow. The pads and registers are specified in the interface document
(*Garfish-PPC interface*), the pad order and the outlines in the floorplan
notes (*Garfish-PPC floorplan*).

Hand-off
--------

``make handoff`` rebuilds both levels and gathers the views under
``build/handoff/``, one folder a level.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - state
   * - chip GDS, with seal ring and fill
     - ``garfish_top/final.gds``
     - routed (run 37); the partitions' GDS merged in
   * - chip DEF, netlist and SPEF
     - ``garfish_top/final.def``, ``final.v``, ``6_final.spef``
     - routed and extracted by the flow at its one RC corner
   * - chip constraints by mode
     - ``garfish_top_func.sdc``, ``garfish_top_shift.sdc`` (with
       ``garfish_top.sdc``, which both source)
     - the lane crossings for flat timing stand in
       ``constraints/garfish_top_flat_func.sdc``
   * - partition GDS, netlist and SPEF
     - ``garfish_chan/final.gds``, ``final.v``, ``6_final.spef``
     - routed (run 36), signed off
   * - partition abstract (LEF) and timing views (Liberty, slow, typical,
       fast)
     - ``garfish_chan/garfish_chan.lef``, ``garfish_chan_*.lib``
     - from the routed partition with its extracted wires, each corner in a
       session of its own, so that the fast view keeps the fast
       clock-to-output
   * - pad order
     - the pad script, from the floorplan notes
     - placed and checked per edge
   * - per-lane skew report at both corners
     - ``make lanes``, into ``build/lanes/``
     - flat over both routed levels; the spread misses 1.0 ns (DR-20)

Board
-----

- Every output pad is the kit's 16 mA cell and is timed into 15 pF. The ring
  outputs are valid within 20 ns of the rising edge of ``ring_clk`` and not
  before 2 ns, so the next chip samples them on its next rising edge.
- Chips are chained ring to ring. Each chip adds five ring cycles of latency,
  one per node. A host addresses node ``h`` of the chain with hop count ``h``,
  counting the first chip's top node as 0.
- ``trigger`` is asynchronous and must be high for at least 30 ns.
- ``rst_n`` must be low for at least 160 ns with every clock running.
- For scan, ``test_mode`` is held high and every domain runs from ``core_clk``
  at 25 MHz; ``scan_en`` selects shift. The scan outputs read 0 while
  ``scan_en`` is low.

Partition in another top
------------------------

- The partition takes no parameter; ``BUTTERFLIES`` lives in the package.
- Every core-clock port is registered inside, with at most a third of the
  period between the pin and its flop. The top must deliver inputs within 4.3 ns
  of the partition's mean clock arrival and take outputs 4.3 ns before the next
  edge.
- The lane pins sit at the middle of the west edge in the R0 view, with
  ``adc_clk`` between the data pins. The lane budget at the pins is data valid
  3 ns before to 3 ns after each edge.
- ``core_clk`` enters at the south-east corner, the corner that faces the
  band's centre in all four placements.
- The supply pins are TopMetal1 straps; the top joins them from TopMetal2.
  The partition's share of the static IR drop is 1.5%.
