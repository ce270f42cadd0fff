Metal fill in the flat timing
=============================

Our fill script adds Metal1 to Metal5 squares to the chip's GDS after the
merge, 0.6 um from drawn metal (0.42 um on Metal2), inside the partitions'
outlines as well as in the top. Both levels are extracted from their routed
databases before that, so no SPEF holds the fill, and neither the sign-off
figures nor our flat checks see its coupling. ``make fill-timing`` puts it
in and runs the flat timing with and without it.

Method
------

- ``scripts/fill_shapes.py`` takes every fill shape of the routing metals
  from the chip's final GDS. The top gets the shapes outside the four
  partition outlines, each partition those inside its outline, moved into
  its own coordinates, and each level also the other's fill within 2 um of
  the outline. It first checks that the GDS belongs to the two DEFs: 2,000
  sampled wires of each DEF must lie on drawn metal of the GDS.
- ``flow/scripts/common_extract_fill.tcl`` reads each level's routed
  database, adds the shapes as special wires of one ground net, and
  extracts as the flow's final stage does, at nominal RC. The same script
  without shapes gives the layout alone, so both sides of the comparison
  come from one extraction. ``scripts/spef_scale.py`` takes both to min and
  max RC, as ``make extract`` does. The stage fails unless each fill SPEF
  has the same nets as the one without and more capacitance.
- The flat timing runs in functional mode at slow and fast with each pair,
  and ``scripts/flat_worst.tcl`` lists the worst endpoints either way. The
  target fails when the timing with fill fails or a figure is missing.
  Given a GDS from an earlier route, it stopped before extraction (1,479 of
  2,004 sampled wires not drawn).

The flat timing reads one partition SPEF for all four instances, so the fill
of ``u_chan0`` stands for all four. The fill is drawn on one die-wide raster,
so the four differ only in the raster's phase; on run 38 each instance's
fill, read for all four, moved worst setup and hold by at most 40 ps.

Floating fill is taken as grounded. That overstates a wire's own load, but
it is not a bound for either check, since the clock tree slows as well.

Result
------

Run 46 (the layout of the release, at its commit's settings):

::

   garfish_chan max: total capacitance 279.669 pF without fill, 299.070 pF with, +6.94%
   garfish_top max: total capacitance 261.594 pF without fill, 275.435 pF with, +5.29%

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - without fill (ns)
     - with fill (ns)
     - worst endpoint with fill
   * - slow
     - setup
     - +0.117
     - +0.098
     - ``u_chan2/u_cordic.y[19]``
   * - slow
     - hold
     - +0.188
     - +0.219
     - ``u_transpose_buf`` bank 1 ``A_DIN[5]``
   * - fast
     - setup
     - +2.336
     - +2.332
     - lane 0 ``capture_i[9]``
   * - fast
     - hold
     - +0.076
     - +0.077
     - ``u_transpose_buf`` bank 2 ``A_DIN[5]``

The fill costs 19 ps of setup at slow and moves hold by a few ps, and
every check still passes with it. The worst paths stay the same kind: the
CORDIC's iteration path for setup, the transpose banks' write data for
hold.

An earlier try on run 38 used the kit's three rule sets written for another
extractor, which read 2.7 times the capacitance of the flow's OpenRCX rules
on the same layout (partition 607.6 against 225.0 pF, flat setup -4.25 ns
at slow before any fill). The layout tool's extractor and OpenROAD's agreed
on that ratio, so the difference is in the rule files. The RC corners now come
from the flow's own extraction, scaled 11% each way.

Not covered
-----------

- Activ and GatPoly fill, crosstalk through floating fill, shift mode and
  the typical corner.
- The sign-off command extracts without the fill; its figures are the
  "without" side.
