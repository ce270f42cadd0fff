Garfish-PPC specification
=========================

Garfish-PPC is a four-channel chirped-pulse phase comparator, a test chip for a
phased-array transmitter, built in IHP SG13G2. Four array elements feed four
10-bit I/Q converter lanes. For every pulse the chip measures, per channel, the
delay and phase of the received chirp, and across the four channels the angle of
arrival. Configuration and results travel on a 4-bit daisy-chained register ring.

The chip has two levels. The channel partition ``garfish_chan`` is hardened once
and placed four times (``u_chan0`` to ``u_chan3``). The top ``garfish_top`` holds
the pad ring, the replica bank, the transpose buffer, the spatial transform, the
pulse sequencer and its own ring node.

Ports, registers and the ring frame are specified in the interface document
(*Garfish-PPC interface*). This document gives the function, the arithmetic, the
clocks, the resets and the physical plan.

Data flow
---------

For one pulse:

1. A trigger on the ``trigger`` pad is accepted by the pulse sequencer, which
   sends a start pulse to each included partition.
2. Each included lane captures 256 samples (I on the rising edge of its forwarded
   clock, Q on the falling edge) and writes them into its asynchronous FIFO.
3. The top pops all included FIFOs in lockstep and broadcasts the matching
   replica word. Each partition multiplies the sample by the conjugate replica
   (dechirp) and writes the product into its FFT bank set A.
4. Each partition runs a 256-point radix-2 decimation-in-frequency FFT with a
   block exponent, on ``BUTTERFLIES`` butterfly units.
5. Each partition streams its 256 bins in natural order into its transpose bank
   at the top, finds the peak bin, interpolates the delay and runs a CORDIC for
   the phase. The results go into the partition's ring registers.
6. The top reads one bin across all four transpose banks per cycle, aligns the
   exponents, runs an 8-point zero-padded spatial FFT, finds the strongest beam
   and interpolates the angle.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - function
   * - ``fft_ctrl``
     - chan
     - core
     - sequences load, eight stages and read-out; block exponent; bank addresses
   * - ``fft_bfly``
     - chan
     - core
     - one radix-2 DIF butterfly, 9 cycles from SRAM read to write-back
   * - ``twiddle_rom``
     - chan
     - core
     - 64 twiddle factors, Q2.14, with the sums for a three-product multiply
       (generated table)
   * - ``fft_banks``
     - chan
     - core
     - two sets (A, B) of two 64x64 banks, with the port multiplexing
   * - ``lane_rx``
     - chan
     - adc
     - I and Q capture, start synchroniser, first-sample flag, 256-sample count
   * - ``cdc_fifo``
     - chan
     - adc to core
     - Gray-pointer FIFO, 8 words of 21 bits, reset on both sides
   * - ``dechirp``
     - chan
     - core
     - sample times conjugate replica, rounded to 16+16
   * - ``peak_interp``
     - chan
     - core
     - magnitude, peak bin, three-point interpolation with a sequential divider
   * - ``cordic_phase``
     - chan
     - core
     - vectoring CORDIC, 14 iterations, one per cycle
   * - ``bin_out``
     - chan
     - core
     - reads the bins in natural order and drives the ``bin_*`` ports
   * - ``ring_node``
     - chan, top
     - ring
     - ring segment, node registers, crossings to and from the core
   * - ``replica_bcast``
     - top
     - core
     - 256x32 replica bank, lockstep pop and broadcast
   * - ``transpose_buf``
     - top
     - core
     - four two-port 256x32 banks
   * - ``spatial_fft``
     - top
     - core
     - exponent alignment, 8-point FFT, beam magnitudes, strongest beam
   * - ``angle_interp``
     - top
     - core
     - three-point interpolation of the beam magnitudes
   * - ``pulse_seq``
     - top
     - core
     - trigger acceptance, start pulses, timeout, abort and flush, status

Wrappers: ``sram_64x64``, ``sram_256x32``, ``sram_2p_256x32``, ``clock_gate``
(``sg13g2_slgcp_1``), ``clock_mux``, ``sync_2ff``, ``reset_sync``, and the pad
cells at the top. One module is kept in each file.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic right shift (rounding
towards minus infinity). ``sat16(v)`` clamps ``v`` to [-32768, 32767].
``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``, with exact absolute
values (``|-32768| = 32768``). A complex word is 32 bits, real part in bits
[31:16] and imaginary part in bits [15:0].

Dechirp
~~~~~~~

A sample is ``x = I + jQ`` with 10-bit I and Q. A replica word ``r`` is 16+16
bits (Q1.15, windowed). The product with the conjugate replica is::

   y_re = sat16((I * r_re + Q * r_im + 512) >>> 10)
   y_im = sat16((Q * r_re - I * r_im + 512) >>> 10)

Sample ``n`` (0 to 255) is multiplied by replica word ``n``.

Block-floating-point FFT
~~~~~~~~~~~~~~~~~~~~~~~~

The transform has 8 stages, ``s = 0 .. 7``. Stage ``s`` pairs point ``p`` with
point ``p + span``, ``span = 2^(7-s)``, for every ``p`` whose bit ``7-s`` is 0.
Before stage ``s`` a shift ``k_s`` is chosen from every value written by the step
before it (the dechirp load for ``s = 0``, stage ``s-1`` otherwise):

- ``k_s = 2`` if any real or imaginary part lies outside [-16384, 16383],
- else ``k_s = 1`` if any lies outside [-8192, 8191],
- else ``k_s = 0``.

With ``rnd(v, k) = (v + (k > 0 ? 2^(k-1) : 0)) >>> k``, the butterfly on ``x =
point[p]``, ``y = point[p + span]`` is::

   a    = (sat16(rnd(x_re + y_re, k)), sat16(rnd(x_im + y_im, k)))
   d    = x - y                                 (17 bits each part)
   m    = (p mod span) * 2^s                    (0 .. 127)
   b_re = sat16((d_re*w_re[m] - d_im*w_im[m] + 2^(13+k)) >>> (14+k))
   b_im = sat16((d_re*w_im[m] + d_im*w_re[m] + 2^(13+k)) >>> (14+k))
   point[p] = a ;  point[p + span] = b

The twiddles are ``w_re[m] = round(16384 cos(2 pi m / 256))`` and ``w_im[m] =
round(-16384 sin(2 pi m / 256))``, with ``round(v) = floor(v + 0.5)``. The thresholds
keep every sum and product inside 16 bits, so ``sat16`` never clamps in
practice. It remains in the definition, so that the model and the RTL agree on
any input.

After stage 7, bin ``k`` is ``X[k] = point[bitrev8(k)]`` and the block exponent is
``E = k_0 + ... + k_7``. The true spectrum is ``X * 2^E``. ``E`` is at most 15,
because a stage with ``k = 2`` leaves every part below 0.71 of the largest input,
and so ``bin_exp`` has 4 bits.

Peak and delay
~~~~~~~~~~~~~~

``m_k = mag(X[k])``. The peak bin ``p`` is the lowest ``k`` with the largest
``m_k``. With ``mL = m_((p-1) mod 256)``, ``mP = m_p``, ``mR = m_((p+1) mod 256)``
and ``D = 2 mP - mL - mR``::

   frac  = D == 0 ? 0 : clamp(trunc(128 (mR - mL) / D), -128, 127)
   DELAY = (256 p + frac) mod 65536

``trunc`` rounds towards zero. ``DELAY`` is in 1/256 of a bin.

Phase
~~~~~

A vectoring CORDIC on ``X[p]``, 20-bit working registers::

   x = X_re[p] ; y = X_im[p] ; z = 0
   if x < 0:  x = -x ; y = -y ; z = 32768
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A_i
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A_i
   PHASE = z mod 65536

with ``A_i = round(atan(2^-i) * 32768 / pi)``. ``PHASE`` is in units of ``pi /
32768``, so 0x8000 is ``pi``.

Spatial transform and angle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channels included in the pulse (see Pulse sequencing) take part. With
``e_c`` the block exponent of channel ``c`` and ``e_max`` the largest among the
included channels, bin ``k`` of channel ``c`` enters as ``v_c = (X_c_re[k] >>>
(e_max - e_c), X_c_im[k] >>> (e_max - e_c))``. An excluded channel enters as 0.

With ``J(v) = (v_im, -v_re)`` (times -j) and ``H(v) = (((v_re + v_im) * 23170 +
2^14) >>> 15, ((v_im - v_re) * 23170 + 2^14) >>> 15)`` (times ``e^(-j pi/4)``), let
``R(v, q) = J^(q div 2)(q odd ? H(v) : v)`` for ``q = 0 .. 7``. The beams are::

   B_m = R(v_0, 0) + R(v_1, m mod 8) + R(v_2, 2m mod 8) + R(v_3, 3m mod 8)

for ``m = 0 .. 7`` (19 bits each part), and ``M_m = mag(B_m)``. Over bins
``k = 0 .. 255`` and beams ``m = 0 .. 7``, in that order, the strongest beam
``(k*, m*)`` is the first with the largest ``M``. The eight ``M`` of bin ``k*``
are kept. With ``mL = M_((m*-1) mod 8)``, ``mP = M_m*``, ``mR = M_((m*+1) mod 8)``,
``frac`` follows the delay's formula and::

   ANGLE = (256 m* + frac) mod 2048

Memories
--------

.. list-table::
   :header-rows: 1

   * - bank
     - wrapper
     - kit macro
     - count
   * - FFT sets A and B, banks 0 and 1 each
     - ``sram_64x64``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4 per partition, 16 in all
   * - replica
     - ``sram_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
   * - transpose, one per channel
     - ``sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4

Every macro read takes one cycle and its output goes straight into a flop, with
no logic between. ``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST ports are
tied off.

FFT bank mapping
~~~~~~~~~~~~~~~~

A 64-bit word holds two points, bits [63:32] and [31:0]. A set holds 128 words
in two banks of 64. In the layout of stage ``s`` a word holds the pair ``(p, p +
span)`` of one butterfly. Its key is the 7-bit index ``p`` with bit ``7-s``
removed, its bank is the parity of the key, and its address is key bits [5:0].
The load (dechirp) writes point ``n`` into the stage-0 word of ``n mod 128``,
upper half for ``n < 128``, using the bit mask.

Stage ``s`` reads from one set and writes the other: A to B for even ``s``, B to A
for odd. With two butterfly units it processes in each cycle the two words whose
keys differ in bit ``6-s`` of the point index (bit 1 for ``s = 7``). Their parities
differ, so the two reads hit different banks. Stage ``s`` writes its outputs in
the layout of stage ``s+1``: the four outputs of the two butterflies form
exactly two stage-``s+1`` words, which again differ in one key bit and so lie in
different banks. Stage 7 writes in its own layout. The result lies in set A,
where ``bin_out`` reads bin ``k`` from point ``bitrev8(k)``.

With one butterfly unit the same order is kept, one word read per cycle. In
stages 0 to 6 each output word is written in two halves in consecutive cycles,
selected by the bit mask, so both banks are written every cycle and every
butterfly keeps its 9 cycles. Stage 7 writes one whole word per cycle.

The table holds ``w[m]`` for ``m < 64`` only. ``w[m + 64] = -j w[m]`` holds exactly
for the rounded values, and the generator checks it, so the butterfly applies
``-j`` to its difference instead. The complex product uses three real products,
which is exact in integers. Read-out returns a bin 4 cycles after its request.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - step (per pulse)
     - core cycles, 2 units
     - 1 unit
   * - capture and dechirp, 256 samples at 50 MS/s
     - 794
     - 794
   * - transform, 8 stages of (256 / (2 x units) + 9)
     - 584 (limit 600)
     - 1,096 (limit 1,100)
   * - bins into the transpose banks
     - 256
     - 256
   * - spatial FFT and angle
     - about 290
     - about 290
   * - pulse interval
     - at most 2,000
     - at most 2,500

A butterfly takes 9 cycles from SRAM read to write-back, and a stage starts after
the previous stage's last write, because its shift depends on every output of
that stage. The partition counts the transform's cycles in ``XFORM_CYCLES``.

Pulse sequencing
----------------

The pulse sequencer alone accepts the ``trigger`` pad. The pad is synchronised
into the core clock and a rising edge is a trigger. It must be high for at least
30 ns and low for at least 30 ns before it rises again.

A lane is *included* in a pulse when it is enabled in ``CONTROL.lane_enable`` and
its partition does not report reset on ``smp_in_reset``. A trigger is accepted
when the sequencer is idle, at least one lane is included, and every included
lane reports ``smp_idle``. Any other trigger is ignored and counted in
``EVENT_COUNT.ignored``. An ignored trigger never reaches a lane.

On acceptance the sequencer drives the ``trigger`` port of each included
partition high for 8 core cycles (51.6 ns). Excluded partitions see no start
pulse, do nothing, and enter the spatial transform as zero.

During capture the sequencer pops all included FIFOs together. It keeps the
number of pops issued and pops again when every included lane's ``smp_count`` is
larger. The counts arrive two cycles late, which only delays a pop. The replica
word for pop ``n`` is read one cycle ahead and sent with the pop.

Cycle 0 of a pulse is the first cycle in which the start pulse is high at the
partition pins. No pop is decided while the start pulse is high, because the
counts seen then may still be those of the last pulse. The partition clears
``smp_count`` at the start pulse, at a flush and when its results are taken, so
the count reads 0 whenever ``smp_idle`` is 1. A pop beyond the 256th or from an
empty FIFO is ignored. The lane takes its first I at the fourth rising edge of
its clock after the partition has registered the start pulse. Its start
synchroniser and edge history reset to 1, which loses no start, because the
sequencer raises a lane's start only once the lane's FIFO write side is active,
at least three lane edges after the lane's reset ends, when both stages
already hold the start's own level.

A pulse is aborted when an included lane reports reset at any point before the
results, or in cycle ``TIMEOUT`` (850 after reset) when its 256th pop has not
been decided in an earlier cycle. The interface gives the boundary in terms of
the pin edges (*Garfish-PPC interface*, Cycle counts). ``TIMEOUT`` is taken at
acceptance, so a write during a pulse acts on the next one. An abort drives
``smp_flush`` to all four partitions for 16 core cycles, which clears capture,
FIFO, dechirp, transform, read-out and results in progress. It records in
``STATUS.late_lanes`` the included lanes that held the pulse back and counts the
abort. A lane is late if it reported reset, or if the abort came during capture
and its count was not ahead of the pops issued (a pop issued in the abort cycle
counts). After the 256th pop only a lane in reset is named, since no lane can
then be ahead. After an abort by a lane soft reset during capture,
``late_lanes`` holds the reset lane and may hold any other included lane,
because a lane in step reads as not ahead just after its sample is popped. No
result register changes. The sequencer stays busy for 32 cycles after the
flush, because a flushed FIFO takes up to 13 cycles to report both sides active
again. A trigger right after an abort therefore never leaves a lane out.

The partition clears its lane side with a request that it holds until the lane
side acknowledges it. A lane whose clock has stopped cannot acknowledge. After a
flush it reports ``smp_in_reset``, so later pulses leave it out, until its clock
runs again, the clear completes and the lane rejoins by itself. The lane soft
reset reaches the lane side through the same request.

The core soft reset drives ``smp_flush`` for as long as it is held and ends a
pulse in progress without counting an abort. A trigger during it is neither
accepted nor counted. Status fields, counters and results keep their values,
and replica writes and memory reads still work.

The trigger synchroniser (``u_trigger_sync``, a ``sync_2ff`` whose reset input
is held inactive) and the edge history behind it (``trigger_history``, a flop
without reset) follow the pad while the core is held in reset, with ``core_clk``
running. A trigger held high through a chip reset or a core soft reset is
therefore no edge. One that rises after the last core edge before ``rst_n``
rises is an edge, however soon after the reset, and it is accepted with the
enabled lanes that no longer report ``smp_in_reset``, or ignored and counted if
none does yet.

``CAPTURE_CYCLES`` counts from the cycle in which the first pop is decided, the
first in which every included lane holds a sample, to the cycle of the 256th,
both included. It measures the lockstep pop rate, so the lane skew and the start
latency stay out of it. ``PULSE_CYCLES`` is the cycle in which the sequencer
updates the results, counted from cycle 0. The interface gives both exactly, in
terms of the edges at the pins (*Garfish-PPC interface*, Cycle counts).

After the last bin of every included channel is written, the top runs the
spatial transform (256 cycles and its pipeline) and the angle interpolation,
waits for every included partition to report idle, updates its results and
counts the pulse in ``PULSE_COUNT``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name = port)
     - functional period
     - domain
     - shift mode
   * - ``core_clk``
     - 6.45 ns (155 MHz)
     - DSP, FFT, top datapath
     - 40 ns, the only clock
   * - ``adc0_clk`` to ``adc3_clk`` (``adc_clk`` in a partition)
     - 20 ns, both edges
     - lane capture, FIFO write side
     - muxed to ``core_clk``
   * - ``ring_clk``
     - 40 ns
     - register ring
     - muxed to ``core_clk``

The functional clocks are mutually asynchronous. The modes are ``func``
(``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1). A
``clock_mux`` at the root of every lane and ring domain, inside the level that
owns the domain, selects ``core_clk`` when ``test_mode`` is 1. The setup
uncertainty is 3% of the period (0.194, 0.6 and 1.2 ns), and 50 ps for hold.

Clock gates
~~~~~~~~~~~

The core clock of each unit that is idle for most of a pulse is gated, so
that its registers take no clock while they would hold their value or while
nothing reads them. Every gate is a ``clock_gate`` on ``core_clk``, with
``test_mode`` as its test enable, so that the shift mode clocks every
register from the core clock pad. No gate changes a value at a port or a
register of the interface, or any cycle count.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - ``u_dechirp.u_product_gate``, ``u_sum_gate``, ``u_out_gate``
     - the data of each of the dechirp's three stages
     - a point enters the stage (``in_valid``, ``product_valid``,
       ``sum_valid``)
   * - ``u_peak.u_absolute_gate``, ``u_mag_gate``
     - the data of the peak search's absolute value and magnitude stages
     - a bin enters the stage (``bin_valid``, ``absolute_valid``)
   * - ``u_peak.u_clock_gate``
     - the rest of the peak search and the division
     - a bin arrives, the search or division runs, or ``located`` or
       ``done`` is high
   * - ``u_cordic.u_clock_gate``
     - the CORDIC
     - ``start``, busy or ``done``
   * - ``u_bin_out.u_clock_gate``
     - the read-out
     - the engine's ``done``, a read request or a read-out in progress
   * - ``u_regs.u_held_gate``
     - the held results and their toggle
     - a result is loaded
   * - ``u_engine.u_banks.u_port_gate``
     - the banks' address, data and mask registers
     - an access is issued
   * - ``u_engine.u_banks.u_read_gate``
     - the read words and their bank selects
     - from a read request until its word is registered, three cycles later
   * - ``u_engine.u_twiddle_gate``
     - the twiddle register
     - the butterflies run (``running``)
   * - ``u_spatial_fft.u_pipe_gate``
     - the spatial transform's seven data stages
     - a vector enters or one is in the pipeline
   * - ``u_angle_interp.u_clock_gate``
     - the angle fit
     - the strongest beam arrives, the division runs, ``done`` is high, or
       the datapath clear
   * - ``u_transpose_buf.gen_write[k].u_write_gate``
     - lane ``k``'s bin address and data registers
     - ``bin_valid[k]``

The stage gates of the dechirp and the peak search are their registers'
only load enable, so these registers have no hold multiplexer. The peak
search's own gate and the gates of the CORDIC, the read-out, the held results
and the angle fit are exact: in a cycle in which the gate is closed, no
register behind it would change, from any state. Their enables
therefore also carry terms that the reachable states do not need (the
read-out's ``read_valid``, the peak search's ``located``, the angle fit's
clear). The others hold registers that would otherwise load
values that nothing reads: the banks read the port registers only with an
access, the transpose banks and ``bin_last`` read a lane's registers only
with its valid flag, and the spatial transform reads a stage only in the
cycle that its valid bit marks. The read words and the twiddle are read by
the butterflies, whose own pipeline takes a clock only while they run, and
the words taken in a stage's idle cycles lead only to the cycles of the
stage that write nothing.

Each gate whose registers have an asynchronous reset is also open while
that reset is active: the dechirp's three stage gates, the peak search's
three gates, and the gates of the CORDIC, the read-out, the held results and
the angle fit. The flops clear on the reset level, so on silicon this only
adds clock pulses during reset. In simulation from a random start state, a
reset that is low from time zero gives no edge, and a register behind a
closed gate would then keep its start value through the reset. The other
gates hold no register with a reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - core
     - adc
     - start pulse (``trigger`` port), flush, soft reset
     - two-flop synchroniser
   * - adc
     - core
     - FIFO write pointer (Gray), write side active, capture busy
     - two-flop synchroniser
   * - adc
     - core
     - FIFO words
     - held data, read behind the synchronised pointer
   * - ring
     - core
     - soft resets
     - two-flop synchroniser per bit
   * - ring
     - core
     - lane enables
     - two-flop synchroniser per bit, and a new set is taken only when two
       successive samples agree, at the fourth core edge after the ring edge
       that writes ``CONTROL`` (one later if a bit resolves late). The bits'
       wires to the first stages are bounded to 3 ns (under half a core
       period), so a mixed set lasts one sample at most and is never taken.
   * - ring
     - core
     - ``TIMEOUT``, replica word, memory address
     - held data, taken on a synchronised toggle
   * - core
     - ring
     - results
     - held data, taken on a synchronised toggle that the ring side returns as
       the acknowledge
   * - ring
     - core
     - result acknowledge
     - two-flop synchroniser
   * - core
     - ring
     - missed count (Gray)
     - two-flop synchroniser per bit
   * - core
     - ring
     - the top's status fields other than ``busy``, event counts, memory data
     - held data, taken on a synchronised toggle
   * - core
     - ring
     - the top's ``STATUS.busy`` and core reset, the partition's ``STATUS``
       bits [3:0]
     - two-flop synchroniser per bit
   * - pad
     - core
     - ``trigger``
     - two-flop synchroniser and edge history, without reset

Each level holds a completed pulse's results in the core until the ring side
has taken them, and drops and counts a pulse that completes before then.
The interface gives the handshake, the count, the cycles and what the resets
do (*Garfish-PPC interface*, Result handshake).

Resets
------

``rst_n`` resets every domain through a ``reset_sync`` in each domain of each
level: asserted asynchronously, released on the domain's own clock. In
``test_mode`` every ``reset_sync`` passes ``rst_n`` straight through, and the soft
resets and the flush are forced inactive, so that shifting a chain never resets a
flop.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - seen across the crossings
   * - ``rst_n`` (pad)
     - every control flop of the chip, ring registers included, except the
       trigger synchroniser's two flops and its edge history, which follow the
       pad. Data registers
       that are read only behind a valid flag have no reset, and the SRAMs
       keep their contents.
     - 4 ring cycles (160 ns), with every clock running
     - every domain is in reset together
   * - core soft reset, top ``CONTROL.core_reset``
     - the top's core domain (sequencer, broadcast, spatial, angle, results) and,
       through ``smp_flush``, each partition's pulse logic and FIFO
     - 3 lane cycles (60 ns); one ring frame is longer
     - partitions report ``smp_in_reset``; the ring keeps its registers
   * - lane soft reset, partition ``CONTROL.lane_reset``
     - the lane's capture and both sides of its FIFO
     - 3 lane cycles (60 ns)
     - ``smp_in_reset`` is 1; the FIFO reads empty until both sides are out of
       reset
   * - flush (``smp_flush``, from the sequencer)
     - as the lane soft reset, plus dechirp, transform, read-out, peak and CORDIC
     - 16 core cycles, fixed
     - ``smp_idle`` is 0 until the flush has cleared the lane side

Soft resets and the flush are synchronised into the core clock and act there
synchronously. Only ``rst_n`` clears core flops asynchronously. The lane side
takes them through a two-flop synchroniser, so it resets within two lane cycles.
A reset or clear on either side of the FIFO empties both sides. Each side
stays inactive while it sees the other inactive, its pointers return to zero
only after its own active flag has dropped, and a flag rises only when both
pointers read zero. The FIFO opens about 4 lane cycles plus 6 core cycles after
the last reset ends, and reads empty until then. The minimum length of three
lane cycles covers the lane side's synchroniser with a cycle to spare.

Scan
----

Six chains: chain ``n`` (0 to 3) threads partition ``n``, chains 4 and 5 thread
the top. Falling-edge capture flops lead their chain, and a lockup latch
separates clock domains in a chain. No chain ends on a synchroniser's first
stage, and each first stage sits directly ahead of its second stage in its
chain, so that its output reaches no other flop. The scan ports are declared in
the RTL, with the outputs tied low until the flow stitches the chains.

Floorplan
---------

The die is square with the pad ring on all four edges. Pads are 80 x 180 um.
The partitions sit in the four quadrants of the core, mirrored so that one
hardened view serves all four, with the top band between the north and south
pairs. Lanes 0 and 1 enter on the west edge, 2 and 3 on the east; the ring,
the trigger and ``core_clk`` (first pad from the south-west corner) on the south;
reset, test and scan on the north. The derivation of the die and of each level's
outline is in the floorplan notes (*Garfish-PPC floorplan*).
