Metal fill in the flat timing
=============================

Our fill script adds Metal1 to Metal5 squares to the chip's GDS after the
merge, 0.6 um from drawn metal (0.42 um on Metal2), inside the partitions'
outlines as well as in the top. Both levels are extracted from their routed
databases before that, so no SPEF held the fill and its coupling was missing
from every timing figure. ``make fill-timing`` now puts it in and runs the
flat timing with and without it. We measured it on the layout of run 38,
both levels rebuilt and extracted at min, nom and max RC with the kit's
OpenRCX rules.

Method
------

- ``scripts/fill_shapes.py`` takes every shape of the cell
  ``garfish_top_fill`` on datatype 22 of the routing metals from
  ``build/garfish_top/final.gds``. The top gets the shapes outside the four
  partition outlines. Each partition gets the shapes inside its outline,
  moved into its own coordinates with the placement in the top's
  ``final.def``. Each level also gets the other level's fill within 2 um of
  the outline, so that wires at the outline see it.
- Before that it checks that the GDS belongs to the two DEFs: 2,000 sampled
  wires of each DEF must lie on drawn metal of the GDS, and each partition's
  placement must match one of its instances there.
- ``flow/scripts/common_extract_fill.tcl`` reads the level's
  ``6_final.odb``, adds the shapes as special wires of one ground net
  ``FILL``, and extracts with the same rules as ``flow/extract.mk``. It writes
  ``build/<level>/spef/<level>_fill_{min,max}.spef``. The stage fails unless
  each of them has the same nets as the extraction without fill and more
  total capacitance.
- The flat timing runs in functional mode at the slow and fast corners once
  with each pair of SPEFs, and ``scripts/flat_worst.tcl`` lists the worst
  endpoints of both runs whether they pass or not. The comparison lands in
  ``build/fill/fill_timing.txt``. The target fails when the flat timing with
  fill fails, or when any figure of the comparison is missing.

The flat timing reads one partition SPEF for all four instances. The
partitions are one layout placed N, FS, S and FN, and the fill is drawn on
one die-wide raster at the same spacing from each partition's own shapes,
so the four differ only in the raster's phase. We use the fill of
``u_chan0`` and checked the others with ``FILL_INSTANCE``:

.. list-table::
   :header-rows: 1

   * - fill read for all four
     - fill squares
     - Metal5 fill (mm2)
     - total C, max RC (pF)
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``u_chan0`` (N)
     - 211,016
     - 0.402
     - 739.958
     - -4.768
     - 0.041
     - 0.036
   * - ``u_chan1`` (FS)
     - 216,149
     - 0.403
     - 740.107
     - -4.779
     - 0.046
     - 0.038
   * - ``u_chan2`` (S)
     - 210,682
     - 0.406
     - 739.945
     - -4.806
     - 0.034
     - 0.034
   * - ``u_chan3`` (FN)
     - 205,668
     - 0.406
     - 739.835
     - -4.800
     - 0.031
     - 0.033

With each copy's own fill the flat figures would lie within about 40 ps of
those with ``u_chan0``.

Results
-------

The fill raises each level's total capacitance by 9 to 10%:

.. code-block:: text

   garfish_chan max: total capacitance 677.146 pF without fill, 739.958 pF with, +9.28%
   garfish_chan min: total capacitance 530.654 pF without fill, 577.232 pF with, +8.78%
   garfish_top max: total capacitance 559.484 pF without fill, 613.342 pF with, +9.63%
   garfish_top min: total capacitance 446.500 pF without fill, 487.416 pF with, +9.16%

Flat timing of run 38, functional mode, kit rules (slow reads max RC, fast
reads min RC):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - without fill (ns)
     - with fill (ns)
     - change (ns)
   * - slow
     - setup
     - -4.248 (TNS -3,872, 3,978 endpoints)
     - -4.768 (TNS -4,982, 4,670 endpoints)
     - -0.520
   * - slow
     - hold
     - +0.129
     - +0.041
     - -0.088
   * - fast
     - setup
     - +1.757
     - +1.783
     - +0.026
   * - fast
     - hold
     - +0.064
     - +0.036
     - -0.028

The worst setup path is the same endpoint in both runs, a read of the lane
FIFO in every partition. Its data path already carries a 0.25 pF net on a
``nand4_1`` in run 38:

.. code-block:: text

   without  0.246  4.336  3.538  10.353 v u_chan1/_34108_/Y (sg13g2_nand4_1)
   with     0.261  4.593  3.741  11.308 v u_chan1/_34108_/Y (sg13g2_nand4_1)

The fill adds 0.49 ns to that data path, but most of the change is in the
clock. The core clock pad's output net goes from 0.264 to 0.411 pF, the
trunk root from 1.430 to 1.756 ns, the launch flop's clock from 4.241 to
4.878 ns and the capture flop's from 10.013 to 10.580 ns. The worst hold
path at both corners is the scan input of ``u_engine.u_banks.port_data[71]``
from ``u_bfly.rotated_re[14]``, whose launch clock passes the butterfly's
clock gate. At the slow corner the fill delays the capture clock by 0.68 ns
and the launch clock by 0.54 ns, which takes 88 ps of the hold slack (28 ps
at the fast corner).

Extraction rules
----------------

Run 38 fails setup by 4.248 ns before any fill. The same netlists with the
flow's own extraction (``6_final.spef``, the platform's
``rcx_patterns.rules``) pass at +0.261 ns, as in run 37. The two rule sets
differ by a factor of 2.7 on the same layout:

.. list-table::
   :header-rows: 1

   * - partition, no fill
     - platform rules (pF)
     - kit rules, nom (pF)
   * - layout tool's extraction
     - 225.0
     - 607.6
   * - OpenROAD's extraction of ``final.def``
     - 218.9
     - 595.6

The factor is in the rules, since both extractors show it. For Metal3 over
Metal1 at the minimum 0.21 um spacing the kit's rules give 0.448 fF/um of
coupling and the platform's 0.119 fF/um. Two plates of the tech LEF's
0.45 um Metal3 at 0.21 um in oxide give about 0.08 fF/um before fringing,
which points to the kit's rules as too high. The fill's effect above rests
on these rules and is likely overstated with them.

With the platform's rules both levels were extracted again with and without
fill (``u_chan0``), and the flat timing ran with one SPEF at both corners,
as before run 38:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - without fill (ns)
     - with fill (ns)
     - change (ns)
   * - slow
     - setup
     - +0.261
     - +0.257
     - -0.004
   * - slow
     - hold
     - +0.175
     - +0.202
     - +0.027
   * - fast
     - setup
     - +1.775
     - +1.790
     - +0.015
   * - fast
     - hold
     - +0.076
     - +0.084
     - +0.008

There the fill raises the partition's capacitance by 7.7% (225.0 to
242.4 pF) and the top's by 6.1% (216.8 to 230.0 pF), and the core clock
pad's net from 0.128 to 0.153 pF. The top's ``6_final.spef`` (305.5 pF) was
written by the flow's final stage from a database of 20,117 nets and is not
comparable, so the top's figure without fill is our own extraction of
``6_final.odb``.

Grounded fill
-------------

The fill floats on the chip. Drawn as a ground net, a wire's whole
capacitance to the nearest squares goes to ground. Floating squares put
that capacitance in series with their own capacitance to the other wires
and planes around them, so a single net's load lies between our two
figures. The same series path couples neighbouring wires through the fill,
and grounding removes that coupling, which matters only to crosstalk. Since
the clock tree gains load as well, grounded fill is no bound for either
check: setup and hold both lost slack here.

Not covered
-----------

- Activ and GatPoly fill, and fill or shapes inside the SRAMs and pads.
- Crosstalk through the fill, or any delay from switching neighbours.
- Shift mode and the typical corner.
- Each partition copy with its own fill in one run, which the flat timing
  cannot read yet.
- Which rule set matches the kit's sign-off extraction.

Rerunning
---------

``make fill-timing`` reruns on whatever layout the build holds, about two
minutes at four threads once the chip's GDS is current. If the GDS is older
than the route, make streams and fills it first (about four minutes). The
live build's ``final.gds`` still held run 37's route when we copied run 38,
so we streamed and filled run 38 again in a separate build area. Given
run 37's GDS, the target stops before extraction:

.. code-block:: text

   fill_shapes: 1479 of 2004 sampled wires of build/garfish_top/final.def are not drawn in garfish_top, so the GDS and its fill come from another route
   make: *** [flow/fill.mk:34: build/fill_bad/shapes.log] Error 1
