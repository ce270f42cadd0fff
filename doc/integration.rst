Garfish-PPC integration notes
=============================

Garfish-PPC is a four-channel chirped-pulse phase comparator in IHP SG13G2.
Four converter lanes enter on the west and east edges, the register ring and
the trigger on the south edge, and reset, test and scan on the north edge. The
die is 2,915 um square with 92 pads. These notes are for whoever puts the chip
on a board, writes its test program or takes its views into another flow. The
function is specified in *Garfish-PPC specification*, the pads and registers
in *Garfish-PPC interface* and the layout in *Garfish-PPC floorplan*.

Pins
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - pad cell
     - function
   * - ``adcN_clk`` (N = 0 .. 3)
     - in
     - west (0, 1), east (2, 3)
     - sg13g2_IOPadIn
     - lane clock, forwarded by converter N
   * - ``adcN_data[9:0]``
     - in
     - as its clock
     - sg13g2_IOPadIn
     - I on the rising edge, Q on the falling edge, two's complement
   * - ``core_clk``
     - in
     - south, first pad from the south-west corner
     - sg13g2_IOPadIn
     - core clock, and the only clock in test mode
   * - ``ring_clk``
     - in
     - south
     - sg13g2_IOPadIn
     - register ring clock
   * - ``ring_in[3:0]``, ``ring_frame_in``
     - in
     - south
     - sg13g2_IOPadIn
     - ring nibble and frame strobe from the host or the previous chip
   * - ``ring_out[3:0]``, ``ring_frame_out``
     - out
     - south
     - sg13g2_IOPadOut16mA
     - ring nibble and frame strobe to the next chip or back to the host
   * - ``trigger``
     - in
     - south
     - sg13g2_IOPadIn
     - starts a pulse on its rising edge
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - chip reset, active low
   * - ``test_mode``
     - in
     - north
     - sg13g2_IOPadIn
     - 0 in operation, 1 for scan test
   * - ``scan_en``
     - in
     - north
     - sg13g2_IOPadIn
     - 1 shifts the scan chains
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - north
     - sg13g2_IOPadIn, sg13g2_IOPadOut16mA
     - scan chains 0 to 5, whose outputs read 0 while ``scan_en`` is low

Inputs are timed with 0.5 ns edges and every output into 15 pF. A heavier
board load is outside the budgets below.

Pad order
~~~~~~~~~

The order below is the one in the floorplan notes (*Garfish-PPC floorplan*,
Pad order). ``make handoff`` reads the placed pads of the routed chip and
stops if either table differs from them. It writes the order with each bond
pad's centre into the hand-off (``garfish_top/pad_order.rst``). Bond pads are
70 um square, with their centres 95 um inside the die edge, and the seal ring
lies between them and the edge.

========  =====================  =====================
slot      south, west to east    north, west to east
========  =====================  =====================
1         ``core_clk``           ``rst_n``
2         VSS                    ``test_mode``
3         ``ring_clk``           ``scan_en``
4         VDD                    VDD
5         ``ring_in[0]``         VSS
6         ``ring_in[1]``         ``scan_in[0]``
7         ``ring_in[2]``         ``scan_in[1]``
8         ``ring_in[3]``         ``scan_in[2]``
9         ``ring_frame_in``      ``scan_in[3]``
10        IOVSS                  ``scan_in[4]``
11        IOVDD                  ``scan_in[5]``
12        ``ring_out[0]``        IOVSS
13        ``ring_out[1]``        IOVDD
14        ``ring_out[2]``        ``scan_out[0]``
15        ``ring_out[3]``        ``scan_out[1]``
16        ``ring_frame_out``     ``scan_out[2]``
17        IOVDD                  ``scan_out[3]``
18        IOVSS                  ``scan_out[4]``
19        VDD                    ``scan_out[5]``
20        VSS                    IOVDD
21        ``trigger``            IOVSS
22                               VSS
23                               VDD
========  =====================  =====================

========  =====================  =====================
slot      west, south to north   east, south to north
========  =====================  =====================
1         ``adc1_data[9]``       ``adc2_data[9]``
2         ``adc1_data[8]``       ``adc2_data[8]``
3         ``adc1_data[7]``       ``adc2_data[7]``
4         ``adc1_data[6]``       ``adc2_data[6]``
5         ``adc1_data[5]``       ``adc2_data[5]``
6         ``adc1_clk``           ``adc2_clk``
7         ``adc1_data[4]``       ``adc2_data[4]``
8         ``adc1_data[3]``       ``adc2_data[3]``
9         ``adc1_data[2]``       ``adc2_data[2]``
10        ``adc1_data[1]``       ``adc2_data[1]``
11        ``adc1_data[0]``       ``adc2_data[0]``
12        VDD                    VDD
13        VSS                    VSS
14        ``adc0_data[0]``       ``adc3_data[0]``
15        ``adc0_data[1]``       ``adc3_data[1]``
16        ``adc0_data[2]``       ``adc3_data[2]``
17        ``adc0_data[3]``       ``adc3_data[3]``
18        ``adc0_data[4]``       ``adc3_data[4]``
19        ``adc0_clk``           ``adc3_clk``
20        ``adc0_data[5]``       ``adc3_data[5]``
21        ``adc0_data[6]``       ``adc3_data[6]``
22        ``adc0_data[7]``       ``adc3_data[7]``
23        ``adc0_data[8]``       ``adc3_data[8]``
24        ``adc0_data[9]``       ``adc3_data[9]``
========  =====================  =====================

Each lane's eleven pads abut, with the clock pad in the middle. The lane
budgets below hold at the pads, so the board's traces from the converter count
against them.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - use
     - timed at
   * - ``VDD``, ``VSS``
     - 6 each: one on the west and east edges, two on the north and south
     - core
     - 1.08 V (slow), 1.20 V (typical), 1.32 V (fast)
   * - ``IOVDD``, ``IOVSS``
     - 4 each: two on the north and south edges
     - pad ring
     - 3.0 V (slow), 3.3 V (typical), 3.6 V (fast)

The core grid joins the core supply pads of all four edges. Each level may drop
1.5% of the supply statically. Sign-off measured 0.066% in the partition and
0.63% at the top.

Clocks
------

The functional clocks are mutually asynchronous, so no phase relation between
them is needed.

.. list-table::
   :header-rows: 1

   * - clock
     - operation (``test_mode`` = 0)
     - allowed in operation
     - test (``test_mode`` = 1)
   * - ``core_clk``
     - 155 MHz (6.45 ns) from the board
     - 81 to 155 MHz
     - 25 MHz (40 ns) from the tester, clocking every domain
   * - ``adcN_clk``
     - 50 MHz from converter N, both edges used
     - 48.0 to 50 MHz, the four within 0.8% of one another
     - held low, replaced by ``core_clk`` at the lane's clock mux
   * - ``ring_clk``
     - 25 MHz (40 ns) from the board
     - up to 25 MHz, and it may stop
     - held low, replaced by ``core_clk`` at the ring's clock muxes

A clock mux sits at the root of every lane and ring domain, inside the level
that owns the domain, and selects ``core_clk`` while ``test_mode`` is 1.

Clock limits
~~~~~~~~~~~~

The upper limits are the frequencies at which the layout is signed off. The
lower limits and the converters' mismatch come from the lane FIFOs and the
capture timeout. Below, ``Tc`` is the core period, and ``Tf`` and ``Ts`` are
the shortest and the longest converter period. The crossings between a lane
and the core (the FIFO's pointers and the start) are taken at their bound of
6.45 ns in the functional constraints, and the start path is assumed the same
in the four partitions, which share one layout. The figures hold with
``core_clk`` at 155 MHz, ``TIMEOUT`` at its reset value of 850 and, for the
core clock, four equal converter clocks at 50 MHz.

- FIFO. A lane's FIFO holds 8 words, and its write side frees a word only when
  the pop of that word has come back. Pop ``k`` is decided in the cycle that
  begins at the fourth core edge after the latest lane's write of sample ``k``
  has crossed (two synchroniser stages, ``smp_count`` and the sequencer's
  copy). The read pointer moves three core edges later (``smp_pop``, the
  partition's port register and the read). The write side takes it at its
  next lane edge and uses it two lane edges after that. A lane whose sample
  ``k`` was written ``D`` earlier than the latest lane's therefore overflows
  at sample ``k + 8`` unless ``D + 7 Tc + 12.9 ns <= 6 Tf``, the 12.9 ns
  being the two pointer crossings. The lanes take the start at their
  own first edge after it, so ``D`` is below one converter period at the start
  and grows by ``Ts - Tf`` each lane cycle, for 252 cycles up to the write of
  sample 247, the last pop that a write waits for::

     253 (Ts - Tf) + 7 Tc + 12.9 ns <= 5 Tf

  At 155 MHz and 50 MHz the converter periods may differ by 0.165 ns, so the
  four converter clocks must agree within 0.8% of one another. With equal
  converter clocks at 50 MHz the core period may be up to 12.4 ns (81 MHz).
- Timeout. The start reaches the partition's register at the edge that begins
  cycle 1, the latest lane's first edge after it follows within one converter
  period and 6.45 ns, that lane writes sample 255 after another 260 lane
  cycles, and the count reaches the sequencer at the fourth core edge after
  the write has crossed. Pop 255 is therefore decided no later than cycle
  ``5 + (261 Ts + 12.9 ns) / Tc``, and the pulse completes only if that comes
  before cycle ``TIMEOUT``::

     261 Ts + 12.9 ns < (TIMEOUT - 5) Tc

  At 155 MHz and ``TIMEOUT`` 850 the converter period must stay under
  20.83 ns, above 48.0 MHz. The host raises ``TIMEOUT`` for slower converters,
  within the FIFO limit. A slower core clock only lowers the cycle count.
- Ring. Nothing bounds the ring clock from below, and it may stop (see
  Register ring below). A slower ring clock needs ``rst_n`` low for 4 of its
  cycles.

The chip testbench runs the converter clocks within 100 ppm of one another,
and once at twice their rate and in phase, so these limits rest on the
derivation above.

Operation
---------

Pad budgets in operation, at the chip's own pads:

.. list-table::
   :header-rows: 1

   * - pads
     - reference
     - budget
   * - ``adcN_data[9:0]``
     - both edges of ``adcN_clk``
     - valid from 3.5 ns before to 3.5 ns after each edge
   * - ``ring_in[3:0]``, ``ring_frame_in``
     - rising edge of ``ring_clk``
     - valid 16 ns after the edge, held 2 ns
   * - ``ring_out[3:0]``, ``ring_frame_out``
     - rising edge of ``ring_clk``
     - valid within 20 ns, not before 2 ns
   * - ``trigger``
     - asynchronous
     - high for at least 30 ns and low for at least 30 ns before it rises again
   * - ``rst_n``
     - asynchronous
     - low for at least 160 ns with every clock running

``rst_n`` resets every domain together. It is asserted asynchronously and
released in each domain on that domain's clock, so every clock must run while
it is low. The 160 ns are four ring cycles. The trigger's synchroniser and edge
history follow the pad through the reset, so a trigger held high through ``rst_n`` starts no
pulse, and the next pulse needs a new rising edge. The soft resets in the ring
registers need no pin (*Garfish-PPC specification*, Resets).

A converter lane can be left out of pulses with ``CONTROL.lane_enable`` in the
top node. A lane whose clock stops is left out after the pulse that it
aborted, and rejoins by itself when its clock runs again.

Register ring
~~~~~~~~~~~~~

The ring enters at ``ring_in`` and passes the top's node (hop 0) and the
partitions 0 to 3 (hops 1 to 4) to ``ring_out``. Each node delays it by one
``ring_clk`` cycle, so a chip adds five cycles. Chips are chained
``ring_out`` to ``ring_in``. A frame is addressed by its hop count, which each
node decreases by one, so the host reaches node ``h`` of the chain with hop
count ``h``, counting the first chip's top node as 0. Chip ``k`` of a chain,
counted from 0, holds nodes ``5k`` to ``5k + 4``. The hop count is one nibble, so a host
reaches nodes 0 to 15 (three chips and the top node of a fourth). Read data
travels on with its frame, so the host takes the last chip's ``ring_out``
back. The frame and the registers are in *Garfish-PPC interface*, Register
ring.

Every chip of a chain takes ``ring_clk`` at its own pad, and the ring budgets
count from that pad. The board's clock skew between two chips adds to the
budgets. Note that a chip may drive its outputs as late as 20 ns, while the
next chip's inputs are timed for data valid at 16 ns. Chaining two
Garfish-PPC chips therefore relies on the outputs' actual delay and the
board's skew, which we have not timed.

A node starts a frame only on a rising strobe that it saw out of reset. A
strobe that is high when reset ends starts no frame. Between frames the
strobe must be low for at least two cycles.

The top refuses ``TIMEOUT`` and ``REP_DATA_LO`` writes while it sees the
core in reset, which happens when ``core_clk`` is stopped as
``rst_n`` rises. A refused write changes nothing, and its returned frame looks
like any other. A host that configures the chip before the core clock runs
therefore reads ``TIMEOUT`` back, and ``REP_ADDR`` after each replica word,
and writes again what was refused (*Garfish-PPC interface*, Resets and the
handshake). ``MEM_ADDR`` reads requested then are made once the core runs.

``ring_clk`` may stop while pulses complete. Each level then keeps the first
pulse that the ring has not taken and counts the later ones in
``STATUS.missed``, at bits [7:4] of each partition and [15:12] of the top.
After a stop the levels may hold different pulses, so a host that combines
their results checks the counts as *Garfish-PPC interface*, Result
handshake, describes.

Test mode
---------

The tester holds ``test_mode`` and ``rst_n`` at 1 and ``adcN_clk`` and
``ring_clk`` at 0, and clocks ``core_clk`` at 25 MHz. In test mode every reset
synchroniser passes ``rst_n`` straight through and the soft resets are forced
off, so shifting a pattern can never reset a flop. ``scan_en`` at 1 shifts the
chains. The tester changes it at the start of the cycle before a capture, and
shift and capture are both timed at 25 MHz.

Test timing
~~~~~~~~~~~

Every data pad is timed against the rising edge of ``core_clk`` at its pad:

.. list-table::
   :header-rows: 1

   * - pads
     - valid after the edge
     - changes no earlier than
   * - ``scan_in[5:0]``, ``ring_in[3:0]``, ``ring_frame_in``
     - 16 ns
     - 2 ns
   * - ``adcN_data[9:0]``
     - 16 ns
     - 8 ns
   * - ``scan_en``
     - 2 ns
     - 2 ns
   * - ``scan_out[5:0]``, ``ring_out[3:0]``, ``ring_frame_out``
     - within 20 ns
     - 2 ns

The converter data pads reach the lane capture flops, whose clock arrives
through the lane clock mux and tree about 4.2 ns after the ``core_clk`` pad's
edge at the slow corner. A tester that changed them 2 ns after the edge, as it
does the ring pads, would break hold at those flops. The converter data must
therefore change no earlier than 8 ns after the edge (*Garfish-PPC design
review*, DR-21, and *Garfish-PPC interface*, Chip pads). ``trigger`` stays
asynchronous in test mode.

Scan chains
~~~~~~~~~~~

Six chains thread the chip. The scan shift check (``make
spare-scan-shift``) traces them through the routed netlists and then shifts
a random sequence through every chain in simulation. The lengths below,
14,975 scan flops in all, are those that it traced in run 98. The spare
flops are on no chain. A bit driven on ``scan_in[n]`` after a rising edge of
``core_clk`` appears on ``scan_out[n]``, not inverted, before the rising edge
that many cycles later.

.. list-table::
   :header-rows: 1

   * - chain
     - threads
     - scan flops
     - lockup latches
     - shift cycles
   * - 0 to 3
     - partition ``u_chan0`` to ``u_chan3``, one each
     - 2,995 each
     - 2 each
     - 2,994
   * - 4
     - top
     - 1,498
     - 0
     - 1,498
   * - 5
     - top
     - 1,497
     - 1
     - 1,497

Each partition's falling-edge capture flops lead its chain and shift on the
falling edge, so those chains take one cycle less than they have flops. A lockup
latch separates clock domains within a chain. No chain ends on a synchroniser's
first stage, and each first stage sits directly ahead of its second stage.

Constraints
-----------

The hand-off holds one SDC file for each mode of each level, written by
``make handoff`` from the project's constraints. Each file stands alone. The
level's common settings (board edges and loads at the chip, drivers and loads
in the partition, 5% OCV in both) are written into it, and its first lines
name the script and the sources that made it.

.. list-table::
   :header-rows: 1

   * - level
     - functional
     - scan shift
     - corners
   * - chip
     - ``garfish_top_func.sdc``
     - ``garfish_top_shift.sdc``
     - every corner
   * - both levels flat
     - ``garfish_top_flat_func.sdc``
     - ``garfish_top_flat_shift.sdc``
     - every corner
   * - partition
     - ``garfish_chan_func_slow.sdc``, ``_typ``, ``_fast``
     - ``garfish_chan_shift_slow.sdc``, ``_typ``, ``_fast``
     - one file each

The functional files set ``test_mode`` and ``scan_en`` to 0. The shift files
set ``test_mode`` to 1, leave ``scan_en`` free so that shift and capture are
both timed, and hold the lane and ring clock pins at 0. The chip's shift file
holds the tester budgets above. Every exception carries its reason in the file.

- Time each mode at each corner in a session of its own, since corners loaded
  together mix their clock latencies. The slow corner takes the max RC SPEF,
  the typical corner the nom one and the fast corner the min one. A partition
  file serves the corner in its name, as the partition's Liberty views do, so
  ``garfish_chan_func_slow.sdc`` goes with ``garfish_chan_max.spef``.
- At the chip level the partition is a macro with its Liberty view. To time
  both levels flat, read each partition's netlist and SPEF under its instance
  and use the flat files. The functional one adds the partitions' own lane
  crossings, which the Liberty view hides.
- ``make handoff`` reads every file back in a session of its own, from the
  hand-off's netlists, SPEF and partition Liberty views and the kit's
  libraries alone, and fails on any message (a name that matches nothing, an
  unknown command or an error). The chip's files are read at the slow corner.
  Bond pads, pad corners and pad fillers have no timing view and are read as
  empty cells.

Partition port delays
~~~~~~~~~~~~~~~~~~~~~

The partition's core and ring ports are budgeted from the mean clock arrival
at its registers. The project's own constraints measure that arrival in each
timing session. The hand-off's files carry it as numbers, measured on the
routed partition with the hand-off's SPEF at each corner. The delays count
from the register nearest the mean, which each file names. Inputs take its
late arrival for ``-max`` and its early one for ``-min``, and outputs the
other way round. The arrivals below, in ns, are those that ``make handoff``
measured on release 1.2's partition layout, and show their size:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - slow, early / late
     - typical, early / late
     - fast, early / late
   * - functional
     - ``core_clk``
     - 1.986 / 2.232
     - 1.205 / 1.358
     - 0.761 / 0.861
   * - functional
     - ``ring_clk``
     - 0.665 / 0.760
     - 0.411 / 0.472
     - 0.267 / 0.309
   * - scan shift
     - ``core_clk``
     - 2.022 / 2.274
     - 1.225 / 1.384
     - 0.773 / 0.876

On the release 1.0 files we compared every port's worst setup and hold slack with
the project's own constraints in both modes, at the slow and fast corners.
Inputs agree within 2 ps. Two differences remain:

- An output path shares part of its clock tree with the reference register,
  and the project's constraints credit that common part. A number cannot, so
  output slack comes out up to 0.12 ns lower at the slow corner and 0.04 ns
  lower at the fast corner.
- In functional mode ``scan_out`` is reached from the ring domain under
  ``set_max_delay -ignore_clock_latency``, which ignores the reference
  register's latency but not a number. Its bound is therefore 1.63 ns looser
  at the slow corner and 0.64 ns at the fast corner. The pin carries nothing
  in this mode.

Hand-off
--------

``make handoff`` builds whatever is missing or out of date, gathers the views
under ``build/handoff/`` and writes ``MANIFEST.rst`` there, which lists every
file with what it is and the make target that made it. It stops when a view is
missing, when the pad order differs from the tables above, when a lane report
has no result line or no line for a lane, or when a constraints file does not
read back cleanly. A lane that misses its budget
does not stop it. The reports go in as they stand, and the manifest repeats
their result lines.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - chip layout with the partitions merged in, seal ring and fill
     - ``garfish_top/final.gds``
   * - routed chip, partitions as macros
     - ``garfish_top/final.def``, ``final.v``
   * - chip parasitics per extraction corner
     - ``garfish_top/garfish_top_min.spef``, ``_nom.spef``, ``_max.spef``
   * - chip constraints, both modes and flat
     - ``garfish_top/garfish_top_func.sdc``, ``_shift.sdc``,
       ``_flat_func.sdc``, ``_flat_shift.sdc``
   * - pad order with bond pad positions
     - ``garfish_top/pad_order.rst``
   * - per-lane skew report at the slow and fast corners
     - ``lanes/lane_report_slow.txt``, ``lane_report_fast.txt``
   * - partition layout and abstract
     - ``garfish_chan/final.gds``, ``garfish_chan.lef``
   * - partition timing, slow, typical and fast
     - ``garfish_chan/garfish_chan_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - routed partition netlist and its parasitics per extraction corner
     - ``garfish_chan/final.v``, ``garfish_chan_min.spef``, ``_nom.spef``,
       ``_max.spef``
   * - partition constraints, both modes, per corner
     - ``garfish_chan/garfish_chan_func_slow.sdc``, ``_typ.sdc``,
       ``_fast.sdc``, and the same for ``shift``

The fill is drawn after extraction, so it is in the chip's GDS but in neither
level's SPEF (*Garfish-PPC floorplan*, Seal ring and fill).

The hand-off's SPEFs are OpenROAD's extraction of each routed DEF at nominal
RC with the kit's rule set, the extractor that the sign-off command runs;
``_max`` takes capacitance 12% up and ``_min`` 12% down, with resistance
unchanged, as the sign-off command's slow and fast corners do. The
partition's timing views are written from them, one corner a session.

Partition in another top
------------------------

- The partition takes no parameter. ``BUTTERFLIES`` lives in the package.
- Every core-clock port is registered inside, with at most a third of the
  period between the pin and its flop. The top must deliver inputs within
  4.3 ns of the partition's mean clock arrival and take outputs 4.3 ns before
  the next edge.
- The lane pins sit at the middle of the west edge in the R0 view, 69.3 um
  apart, with ``adc_clk`` between the data pins. Each pin drives one 1x
  buffer and an edge trim that passes a rising edge about 0.95 ns later than
  a falling one at the slow corner, to cancel the kit's input pad (*Garfish-PPC
  design review*, DR-25); a top with other pads must account for it. At the
  pins the data must be valid from
  2.5 ns before to 3.0 ns after a rising edge and from 3.0 ns before to 2.5 ns
  after a falling edge.
- ``core_clk`` enters at the east end of the south edge, which faces the
  band's centre in all four placements.
- The supply pins are TopMetal1 straps, and the top joins them from TopMetal2.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only fixes (41 in each
partition and 59 at the top in run 96). A group holds two inverters, two
NAND2, two NOR2, an AND2, an OR2, an AOI21, an OAI21, a MUX2, an XOR2, a
buffer, two flops with an asynchronous reset and a high and a low tie, with
four low ties holding the group's inputs. Their places, reach and share of
the area are in *Garfish-PPC floorplan*, Spare cells, and ``make
spare-report`` lists them for each level. Instances are named ``spare_gNNN_KIND_I``, and a
fix leaves the names as they are.

A partition's spares lie inside its hardened layout, so a fix there changes
the partition's own layout and views, while a fix at the top keeps the
partitions as they are.

Not signed off
--------------

The README states the sign-off runs of the released layout and their
results. The die is 8.50 mm2 against 7 mm2, because the kit's SRAMs are
larger than the requirements assumed, so the chip's die target stays open.
