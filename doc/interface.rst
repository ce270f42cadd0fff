Garfish-PPC interface
=====================

This document gives what is seen at the chip's pads, at the partition's ports
and in the ring registers. The function behind them is in the specification
(*Garfish-PPC specification*).

Chip pads
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - timing (func)
     - function
   * - ``adcN_clk`` (N = 0 .. 3)
     - in
     - west (0, 1), east (2, 3)
     - 50 MHz at most, 48.0 MHz at least with ``TIMEOUT`` at 850; the four
       within 0.8% of one another
     - lane clock, forwarded by the converter
   * - ``adcN_data[9:0]``
     - in
     - as its clock
     - valid 3.5 ns before to 3.5 ns after each edge
     - I on the rising edge, Q on the falling edge, two's complement
   * - ``ring_clk``
     - in
     - south
     - 25 MHz at most, and may stop
     - ring clock
   * - ``ring_in[3:0]``, ``ring_frame_in``
     - in
     - south
     - valid 16 ns after the rising edge, held 2 ns
     - ring nibble and frame strobe from the previous chip
   * - ``ring_out[3:0]``, ``ring_frame_out``
     - out
     - south
     - valid within 20 ns of the rising edge, not before 2 ns
     - ring nibble and frame strobe to the next chip
   * - ``trigger``
     - in
     - south
     - asynchronous, high for at least 30 ns and low for at least 30 ns
       before it rises again
     - starts a pulse on its rising edge
   * - ``core_clk``
     - in
     - south, first pad from the south-west corner
     - 81 to 155 MHz
     - core clock; the only clock in scan shift
   * - ``rst_n``
     - in
     - north
     - asynchronous, low for at least 160 ns
     - chip reset, active low
   * - ``test_mode``
     - in
     - north
     - static
     - 1 selects ``core_clk`` for every domain and bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - north
     - 25 MHz in scan
     - 1 shifts the chains
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - north
     - 25 MHz in scan
     - chain n: partition n for n < 4, the top for 4 and 5

The converter clock limits hold with ``core_clk`` at 155 MHz, and the core
clock's lower limit with equal converter clocks at 50 MHz. The integration
notes derive them for other settings (*Garfish-PPC integration notes*,
Clocks).

In test mode the tester times every data pad against the rising edge of
``core_clk`` at its pad: ring and scan inputs valid 16 ns after the edge and
held 2 ns, outputs valid within 20 ns and not before 2 ns, and ``scan_en`` valid
2 ns after the edge. The converter data pads reach the lane capture flops,
whose clock arrives through the lane clock mux about 4.2 ns after the pad's
edge at the slow corner, so the tester changes them no earlier than 8 ns after
the edge.

Supply pads: ``VDD`` and ``VSS`` on every edge, ``IOVDD`` and ``IOVSS`` on the north
and south edges. The pad order is in the floorplan notes (*Garfish-PPC floorplan*).

Partition ports
---------------

Every core-clock port of ``garfish_chan`` is registered inside the partition, with
at most a third of the period between the pin and its flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``adc_clk``, ``adc_data[9:0]``
     - in
     - adc
     - the lane
   * - ``trigger``
     - in
     - core
     - start pulse from the sequencer, 8 cycles high, only for included lanes
   * - ``core_clk``, ``ring_clk``, ``rst_n``
     - in
     -
     - clocks and chip reset
   * - ``rep_data[31:0]``
     - in
     - core
     - replica word for the pop in the same cycle
   * - ``smp_pop``
     - in
     - core
     - pops one sample; at most one a cycle, never from an empty FIFO
   * - ``smp_flush``
     - in
     - core
     - abort: clears the pulse in progress (16 cycles)
   * - ``smp_count[8:0]``
     - out
     - core
     - samples written into the FIFO since the start pulse (0 to 256)
   * - ``smp_in_reset``
     - out
     - core
     - the lane, or either side of its FIFO, is in reset or being flushed
   * - ``smp_idle``
     - out
     - core
     - no capture, dechirp, transform, read-out or result in progress
   * - ``bin_valid``, ``bin_addr[7:0]``, ``bin_data[31:0]``
     - out
     - core
     - one bin a cycle, k = 0 to 255 in order, into the channel's transpose bank
   * - ``bin_exp[3:0]``
     - out
     - core
     - block exponent, held from the end of stage 7 until the next transform starts
   * - ``ring_in[3:0]``, ``ring_frame_in``
     - in
     - ring
     - ring from the previous node
   * - ``ring_out[3:0]``, ``ring_frame_out``
     - out
     - ring
     - ring to the next node, one cycle later
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     -
     - test control and scan chain input
   * - ``scan_out``
     - out
     -
     - scan chain output

Register ring
-------------

The ring runs from ``ring_in`` through the top's node (hop 0), then partitions 0 to
3 (hops 1 to 4), to ``ring_out``, and on to the next chip. Each node delays the
ring by one ``ring_clk`` cycle. The nodes sample on the rising edge and launch on
the rising edge.

Frame
~~~~~

A frame is eight nibbles, one per cycle, while ``ring_frame_in`` is high.
Between frames the strobe is low for at least two cycles.

.. list-table::
   :header-rows: 1

   * - nibble
     - content
   * - 0
     - hop count
   * - 1
     - command: 0x1 write, 0x2 read; 0x9 and 0xA mark a write or read that reached its node
   * - 2
     - register address
   * - 3 to 6
     - data, most significant nibble first
   * - 7
     - check: XOR of nibbles 0 to 6

Each node forwards every nibble of a frame whose rising strobe it saw while out of
reset, with the hop count decreased by one (modulo 16). A node whose incoming hop
count is 0 and whose command is 0x1 or 0x2 is addressed. It forwards the command
with bit 3 set, and for a read it replaces the data with the register's value.
The outgoing check nibble is the incoming one XOR every change the node made, so
a frame that arrived with a bad check leaves with a bad check.

A write acts only if the frame had exactly eight nibbles and a good check.
The register changes at the ring edge after the one that samples the strobe
low, so ``ring_clk`` must give two more rising edges once the node has taken
the frame's last nibble. A frame cut short, a longer frame, a bad check, an
unknown command or a frame whose head the node did not see changes no register.
A node forwards no nibble of a frame whose head it did not see. Reads have no
side effects.

Top node registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Unused bits read 0. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x0
     - ``ID``
     - R
     - 0x6A51
     - chip identity
   * - 0x1
     - ``CONTROL``
     - RW
     - 0x00F0
     - [0] ``core_reset``; [7:4] ``lane_enable``
   * - 0x2
     - ``STATUS``
     - R
     - 0
     - [0] ``busy``; [1] ``aborted`` (last pulse); [2] ``rep_dropped``; [3] ``mem_busy``;
       [7:4] ``late_lanes`` (the lanes that held the last aborted pulse back);
       [11:8] ``included`` (last accepted pulse); [15:12] ``missed``, results
       that the ring did not take
   * - 0x3
     - ``TIMEOUT``
     - RW
     - 850
     - capture timeout in core cycles; the pulse is aborted in cycle
       ``TIMEOUT`` unless its 256th pop was decided earlier (see Cycle counts)
   * - 0x4
     - ``PULSE_COUNT``
     - R
     - 0
     - results taken by the ring (see Result handshake), modulo 2^16
   * - 0x5
     - ``EVENT_COUNT``
     - R
     - 0
     - [7:0] ``ignored`` triggers; [15:8] ``aborts``; each modulo 256
   * - 0x6
     - ``ANGLE``
     - R
     - 0
     - [10:0] angle of the pulse last taken, in 1/256 of a beam
   * - 0x7
     - ``BEAM``
     - R
     - 0
     - [2:0] strongest beam ``m*``; [15:8] its bin ``k*``
   * - 0x8
     - ``CAPTURE_CYCLES``
     - R
     - 0
     - core cycles from the first pop to the 256th, both included, pulse last
       taken (see Cycle counts)
   * - 0x9
     - ``PULSE_CYCLES``
     - R
     - 0
     - cycle of the result of the pulse last taken, from cycle 0 (see Cycle counts)
   * - 0xA
     - ``REP_ADDR``
     - RW
     - 0
     - [7:0] replica address; increments after each ``REP_DATA_LO`` write
   * - 0xB
     - ``REP_DATA_HI``
     - RW
     - 0
     - real part of the next replica word
   * - 0xC
     - ``REP_DATA_LO``
     - RW
     - 0
     - imaginary part; a write stores ``{REP_DATA_HI, REP_DATA_LO}`` at ``REP_ADDR``
   * - 0xD
     - ``MEM_ADDR``
     - RW
     - 0
     - [10:8] bank (0 to 3 transpose, 4 replica), [7:0] address; a write starts a read
   * - 0xE
     - ``MEM_DATA_HI``
     - R
     - 0
     - bits [31:16] of the word read
   * - 0xF
     - ``MEM_DATA_LO``
     - R
     - 0
     - bits [15:0] of the word read

``STATUS.busy`` is 1 from acceptance until the results are written or the abort
has ended. ``STATUS.aborted``, ``rep_dropped`` and ``late_lanes`` hold until the
next accepted trigger. Result registers change only when the ring takes a
pulse's results, all in the same ring cycle (see Result handshake).

``REP_ADDR`` increments after every ``REP_DATA_LO`` write, also when the word is
dropped. A ``MEM_ADDR`` write while ``STATUS.mem_busy`` is 1 is kept, and read
once the word of the read in progress has reached the ring. Like every read it
then waits while a pulse is in progress, so its word can come from a later
pulse than the one during which it was written. ``MEM_DATA`` holds the word of
the last address written once ``mem_busy`` falls. Banks 5 to 7 read 0.

Result handshake
~~~~~~~~~~~~~~~~

Each level passes its results from the core clock to the ring clock on a
handshake. When a pulse completes, the core holds its results and changes a
request toggle. The ring side takes the held results when its synchronised
copy of the toggle changes, and that copy goes back to the core as the
acknowledge. The core holds a new result only while the acknowledge equals the
request. The results are the partition's registers 0x3 to 0xA and its result
count, and the top's ``PULSE_COUNT``, ``ANGLE``, ``BEAM``, ``CAPTURE_CYCLES`` and
``PULSE_CYCLES``. A pulse completes when the top's ``STATUS.busy`` falls with a
result, and when a partition's result count would go up. Completion does not
wait for the handshake, so ``STATUS.busy``, ``smp_idle`` and the next trigger
are not held up by a result that the ring has not taken.

Counting ring edges from the core edge at which the toggle changes, the first
stage of the ring side's synchroniser samples at the first ring edge, the
second at the second, and the results are copied at the third. The core sees
the acknowledge at the second core edge after the copy and can hold a new
result in the cycle that begins there. A synchroniser that resolves late adds
one edge on either side, so the round trip takes at most 4 ring and 3 core
cycles, far less than the shortest pulse interval.

A pulse that completes while the level's last result is still unacknowledged is
dropped, and that level's ``STATUS.missed`` goes up by one. The ring therefore
keeps the first unacknowledged pulse, not the newest. We chose this because the
held registers then stay unchanged from the request until the acknowledge, so
the ring always copies one whole pulse without a second set of registers, and
``missed`` tells the host how many later pulses it did not get. A result that
the ring has taken is replaced by the next one that it takes, whether the host
read it or not; a result count or ``PULSE_COUNT`` that goes up by more than one
between two reads shows this.

``missed`` counts from ``rst_n``, stops at 15 (it does not wrap) and is not
cleared by the soft resets, so a level's results taken plus its ``missed`` give
the pulses that it completed since reset, up to that limit. ``missed`` reaches
the ring in Gray code through a two-flop synchroniser a bit, and reads the new
value from the second ring edge after the drop. It is not taken together with the results, so a
read may show the drop before or after the ring takes the pulse that was kept.

For example, with ``ring_clk`` stopped from before the partitions complete
pulse A until after they complete C, the ring takes A at the third edge after
the restart, each partition's result count goes up by one and its ``missed``
by two, and likewise at the top if its own completions of A to C fall inside
the stop.

Each level, and each partition, keeps its own first unacknowledged pulse. The
top completes a pulse up to 551 core cycles after the partitions, and the four
partitions' synchronisers can resolve one ring edge apart, so after the ring
clock stops the levels can hold results of different pulses. A host that reads
a pulse's results from every level takes them as one set only if no level's
``missed`` changed since its last accepted set and every level's result count,
and ``PULSE_COUNT``, went up by exactly one. Otherwise it discards the set and
takes the next pulse, which every level keeps once the ring clock runs.

The top's ``STATUS`` fields other than ``missed``, and ``EVENT_COUNT``, reach the
ring as a snapshot with its own handshake, which sends the newest values once
the ring has acknowledged the last snapshot, so they are never lost.

A read takes the whole 16-bit register in the cycle of its first data nibble,
so a copy in the middle of a read frame never gives a value that is half old
and half new.

Resets and the handshake
^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` clears both sides of every handshake at once: the held results, the
toggle, the acknowledge and ``missed`` at both levels read 0, and a result that
was held is lost with the rest of the core's state. No domain's reset asserts
alone, because every domain's reset comes from ``rst_n``, which asserts them all
together. Each domain leaves reset on its own clock, at the second rising edge
after ``rst_n`` rises, so one domain can stay in reset after the other has left
it:

- If ``ring_clk`` is stopped when ``rst_n`` rises, the ring domain stays in reset
  while the core runs. A pulse that completes meanwhile is held, later ones are
  counted in ``missed``, and the ring takes the held one at the fifth edge
  after its clock starts: the reset ends at the second, and the copy follows
  three edges later.
- If ``core_clk`` is stopped when ``rst_n`` rises, the core stays in reset and no
  result is held. The ring reads the reset values. A ``CONTROL`` write is seen
  by the core once it runs. The ring side sees the core's reset through a
  two-flop synchroniser on ``ring_clk``, and while it sees the core in reset
  it refuses ``TIMEOUT`` and ``REP_DATA_LO`` writes. A refused
  write changes nothing: ``TIMEOUT`` and ``REP_DATA_LO`` keep their values,
  ``REP_ADDR`` does not advance and nothing reaches the core. The write's
  returned frame does not show the refusal. A write is refused up to three
  ring edges after the core's reset has ended, and every write is taken from
  then on.
- The host sees a refusal by reading back. ``TIMEOUT`` then holds the value
  that the core uses, so a refused write of the value it already holds makes
  no difference. After each ``REP_DATA_LO`` write the host reads ``REP_ADDR``,
  and if it has not advanced, writes ``REP_ADDR``, ``REP_DATA_HI`` and
  ``REP_DATA_LO`` again, since the words that follow would otherwise land one
  address low. No register shows the core's reset itself, so the host
  repeats a refused write until it is taken.
- The toggles need a running core clock. If ``core_clk`` stops after the core
  has left reset, the ring side takes every ``TIMEOUT`` and ``REP_DATA_LO``
  write, but once the clock runs the core takes only the last value of each
  register, and none if an even number of its writes came. The host therefore
  writes each at most once while ``core_clk`` is stopped.
- A ``MEM_ADDR`` write while the core is in reset is kept, as during a read.
  ``STATUS.mem_busy`` stays 1, and once the core runs it reads the word at the
  last address written, which ``MEM_DATA`` then holds.
- The soft resets (the top's ``CONTROL.core_reset``, a partition's
  ``CONTROL.lane_reset`` and the flush) do not touch the handshake or
  ``missed``. A result held when one starts still reaches the ring. A soft
  reset or flush that is active in the cycle in which a pulse would complete
  ends that pulse without a result, which is neither taken nor counted.

A ring node sees a frame only if the strobe was low in the cycle before its
head, sampled with the node out of reset. A frame whose head comes at the first
ring edge after the node's reset ends is therefore ignored and not forwarded,
and a frame whose head comes one edge later is served.

Cycle counts
~~~~~~~~~~~~

The three cycle counts are exact, and the testbench works them out from the
edges at the pins. A core cycle begins at a rising edge of ``core_clk``, and the
cycles of a pulse are numbered from cycle 0, the first in which the start pulse
is high at the partition pins. Cycle 0 begins at the second core edge after
the first one that takes the trigger. That is the first core edge after the
trigger pad rises. After a chip reset that can be the first core edge after
``rst_n`` rises, so cycle 0 begins no earlier than the third; a trigger that is
high at the last core edge before ``rst_n`` rises is held through the reset and
is no edge.

The pops follow the samples. Sample 0 of a lane is the one whose I is on the
lane's pins at its fourth rising clock edge after the core edge that begins
cycle 1. Sample n is written into the FIFO at the second rising lane edge after
the one that takes its I, and the sequencer can decide pop n from the cycle that
begins at the third core edge after the first one following that write. With
``d(n)`` the latest such cycle over the included lanes, pop n is decided in cycle
``p(n) = max(d(n), p(n-1) + 1)``, with ``p(-1) = 7`` because no pop is decided
while the start pulse is high. A pop reaches the partition pins one cycle after
its decision.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``CAPTURE_CYCLES``
     - ``p(255) - p(0) + 1``, the cycles from the first pop decision to the
       256th, both included
   * - ``PULSE_CYCLES``
     - ``p(255) + XFORM_CYCLES + 551``, the cycle in which the sequencer
       updates the results; the top's held results change at the edge that
       ends it
   * - ``XFORM_CYCLES``
     - ``8 * (256 / (2 * BUTTERFLIES) + 9)``, the cycles from the first read
       of stage 0 to the last write of stage 7, both included (584 with two
       units, 1,096 with one)

After a completed pulse, the next pulse's cycle 0 can begin at the edge that
ends cycle ``PULSE_CYCLES``, for a trigger taken at the edge that begins cycle
``PULSE_CYCLES - 1``. A trigger taken at an earlier edge is ignored.

The sequencer compares the cycle number with ``TIMEOUT``, as taken at
acceptance, in every cycle of the capture. The pulse completes when
``p(255) < TIMEOUT`` and is aborted in cycle ``TIMEOUT`` when
``p(255) >= TIMEOUT``. At ``TIMEOUT = p(255)`` the 256th pop still reaches the
partitions, in the same cycle as the flush. After a ``TIMEOUT`` abort the
registers read as follows:

- ``STATUS.aborted`` is 1, ``STATUS.included`` holds the pulse's lanes and
  ``STATUS.late_lanes`` those whose count was not ahead of the pops issued.
  The pop of the abort cycle counts, so at ``TIMEOUT = p(255)`` every included
  lane is late.
- ``EVENT_COUNT.aborts`` has gone up by one.
- ``PULSE_COUNT``, ``ANGLE``, ``BEAM``, ``CAPTURE_CYCLES``, ``PULSE_CYCLES``
  and each partition's registers 0x3 to 0xA and result count keep their values.

The 551 cycles after the transform cover the bin read-out, the spatial transform
and the angle. They were found with two butterfly units in the chip testbench
(``+test=workload``), and every run that completes a pulse checks them. Both top
counts saturate at 65535 and change only with the other results of a completed
pulse. In silicon each synchroniser can add a cycle when its two clock edges
nearly meet. The figures hold exactly in simulation without delays, where a flop
does not take a value that another clock's flop launches at the same moment, but
does take a pad that changes at that moment.

Partition node registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x0
     - ``ID``
     - R
     - 0x6A5C
     - partition identity
   * - 0x1
     - ``CONTROL``
     - RW
     - 0
     - [0] ``lane_reset``
   * - 0x2
     - ``STATUS``
     - R
     - 0
     - [0] ``in_reset``; [1] ``busy``, 1 while ``smp_idle`` is 0 (a pulse in
       progress, or the lane side in reset or being cleared); [2] ``overflow``;
       [3] ``first_error``; [7:4] ``missed``, results that the ring did not
       take; [15:8] results taken modulo 256
   * - 0x3
     - ``PEAK_BIN``
     - R
     - 0
     - [7:0] peak bin ``p``
   * - 0x4
     - ``DELAY``
     - R
     - 0
     - ``256 p + frac``, modulo 2^16
   * - 0x5
     - ``PHASE``
     - R
     - 0
     - phase of bin ``p``, ``pi / 32768`` a step
   * - 0x6
     - ``PEAK_MAG``
     - R
     - 0
     - ``min(mag(X[p]), 65535)``
   * - 0x7
     - ``EXPONENT``
     - R
     - 0
     - [3:0] block exponent ``E``
   * - 0x8
     - ``XFORM_CYCLES``
     - R
     - 0
     - core cycles of the transform of the pulse last taken (see Cycle counts)
   * - 0x9
     - ``FIRST_I``
     - R
     - 0
     - [9:0] I of the first sample captured in the pulse last taken
   * - 0xA
     - ``FIRST_Q``
     - R
     - 0
     - [9:0] Q of the first sample captured in the pulse last taken

Addresses 0xB to 0xF read 0. ``STATUS.overflow`` (a sample arrived at a full
FIFO) holds until the first sample of the next capture, and a flush does not
clear it. ``first_error`` (the first pop of a pulse did not carry the
first-sample flag) holds until the next start pulse. ``FIRST_I`` and ``FIRST_Q``
come from the first pop of the pulse. The result count in ``STATUS`` goes up by
one in each ring cycle in which registers 0x3 to 0xA take a pulse's results,
also when the top aborts that pulse afterwards. ``bin_exp`` changes only when a
transform ends, and a flush leaves it as it was.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - replica write over the ring that the core takes during capture, from
       cycle 0 to the cycle in which the 256th pop or the abort is decided,
       both included
     - dropped; ``STATUS.rep_dropped`` is set. A write that the core takes in
       the first cycle of a core soft reset during capture is dropped without
       the flag. Outside capture it is written at once.
   * - ``MEM_ADDR`` written while a pulse is in progress
     - the read waits until ``STATUS.busy`` falls; ``STATUS.mem_busy`` is 1 meanwhile
   * - transpose bank port A (bin writes) and port B (spatial reads) on one address
     - cannot happen: spatial reads start after every included channel's last bin,
       and the next pulse's bins come after the next acceptance, which waits for the
       results
   * - trigger during a pulse
     - ignored and counted in ``EVENT_COUNT.ignored``; no lane starts
   * - ``CONTROL.lane_enable`` written during a pulse or just before an
       acceptance
     - an acceptance takes the old set or the new one whole, never a mix. A
       pulse whose cycle 0 begins at the fifth core edge after the ring edge
       that writes ``CONTROL``, or later, takes the new set (the sixth if a
       synchroniser bit resolves late). An earlier one takes the old set
   * - lane soft reset during a pulse
     - the pulse is aborted (*Garfish-PPC specification*, Pulse sequencing)
   * - chip reset during a pulse
     - the pulse ends without a result and without an abort; every register
       reads its reset value
   * - two ring writes to one register
     - applied in frame order, the last one holds
   * - a replica write and a ``MEM_ADDR`` read of that word, both sent while
       ``core_clk`` is stopped
     - the read returns the old or the new word
