Garfish-PPC mutant survivors
============================

The sign-off command draws 30 mutants over all modules of a level and 20 more
in its control logic, and runs the chip testbench on each. The partition is
tested where it stands in the chip, so its mutants are placed in all four
copies and caught or missed through the chip's pins. A mutant that the command's proof
could not decide within its time stays counted as a survivor, also where we
show below that it is equivalent.

Every survivor got either a run that catches it or a written reason why no
input sequence can tell it apart. None is open.

The lane inputs' edge trim (``edge_trim``, design review DR-25) is a delay
line. Its one function is to pass a rising edge later than a falling one,
which no run without cell delays can see, so both levels' configurations
declare it to the command as a module whose delays are its function, and no
mutant is drawn inside it. The lane report measures its delays at the slow
and fast corners, and the equivalence check compares its gates with the RTL.

Runs
----

Both levels were first run with ``signoff run signoff/NAME.toml --only mutants
-j 4 --out FOLDER``, before and after the testbench changes below. The RTL was
the same in those runs, so the same mutants were drawn. The first run of the top
after the changes caught 105 but lost 100, which ``+test=lost_lane`` had
caught before only through the timing of that run; the final run adds the
check that catches it on purpose.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - output folder
     - all
     - control
   * - ``garfish_top``
     - before
     - ``build/signoff/verif_top_mutants_before``
     - 86.7% (26 of 30)
     - 80% (16 of 20)
   * - ``garfish_top``
     - after, first
     - ``build/signoff/verif_top_mutants_after``
     - 86.7% (26 of 30)
     - 80% (16 of 20)
   * - ``garfish_top``
     - after, final
     - ``build/signoff/verif_top_mutants_final``
     - 86.7% (26 of 30)
     - 85% (17 of 20)
   * - ``garfish_chan``
     - before
     - ``build/signoff/verif_chan_mutants_before``
     - 96.7% (29 of 30)
     - 70% (14 of 20)
   * - ``garfish_chan``
     - after
     - ``build/signoff/verif_chan_mutants_after``
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - ``garfish_top``
     - edge trim drawn (release 1.0, run 47)
     - ``build/signoff/garfish_top``
     - 83.3% (25 of 30)
     - 85% (17 of 20)
   * - ``garfish_top``
     - edge trim kept as a delay line
     - ``build/mut_top``
     - 86.7% (26 of 30)
     - 85% (17 of 20)
   * - ``garfish_top``
     - and the exact cycle counts and ``+test=ring_restart``
     - ``build/mut_top2``
     - 86.7% (26 of 30)
     - 95% (19 of 20)
   * - ``garfish_chan``
     - edge trim drawn (release 1.0, run 47)
     - ``build/signoff/garfish_chan``
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - ``garfish_chan``
     - edge trim kept as a delay line
     - ``build/mut_chan``
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - ``garfish_chan``
     - and the exact cycle counts and ``+test=ring_restart``
     - ``build/mut_chan2``
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - ``garfish_top_eco``
     - release 1.2, the patched sources
     - ``build/signoff/garfish_top_eco.function``
     - 86.7% (26 of 30)
     - 90% (18 of 20)
   * - ``garfish_chan_eco``
     - release 1.2, the patched sources
     - ``build/signoff/garfish_chan_eco.function``
     - 96.7% (29 of 30)
     - 90% (18 of 20)

The later rows follow the edge trim: release 1.0's sign-off run, then runs
with the trim kept as a delay line, before and after the exact cycle counts
and the ring restart run joined the testbench. The last two of each level
used ``-j 4`` (top) and ``-j 3`` (partition). The release 1.2 rows are
``make function-eco`` (``-j 8``) on the patched sources, whose new
expressions give each level a draw of its own. The partition's draw has the
three survivors of release 1.1 (13, 97 and the never-reset ``trigger_q``,
numbered 109 there). The top's has release 1.1's five under new numbers (1,
15, 18, 24 and 91 for 1, 15, 18, 23 and 92) and one more in control logic,
109 below, which no input sequence tells apart from the design. Its control
figure is therefore 90%, against 95% in release 1.1's draw.

Survivors
---------

Mutants are named as in the report, by number and change.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - level
     - mutant
     - outcome
   * - top
     - 1: ``rtl/bin_out.sv:65``, ``u_chan3.u_bin_out.accept`` stuck at 1 in
       ``accept && next_addr == 8'd255``
     - Equivalent. ``active`` would fall early only if ``next_addr`` were 255
       in a cycle without a returned word. The engine returns the 256 bins in
       consecutive cycles, because a read-out never meets a load: loads come
       from pops, which the sequencer issues only while capturing, and a
       capture starts only when every included partition is idle. A flush
       clears ``active`` first.
   * - top
     - 15: ``rtl/chan_regs.sv:55``, ``u_chan3.u_regs.held_xform_cycles`` is
       never reset
     - Equivalent. The ring copies ``held_xform_cycles`` only on a change of
       the result toggle, and the same ``result_valid`` that flips the toggle
       loads the register. A chip reset clears the toggle on both sides, so a
       value from before the reset is overwritten before the ring can take it.
   * - top
     - 18: ``rtl/transpose_buf.sv:111``, ``~sweep_active`` stuck at 1 in the
       logic of ``mem_valid_delay``
     - Equivalent. A memory read is issued only while ``busy`` is 0. The sweep
       runs only in the spatial state, while ``busy`` is 1, and an abort or a
       core soft reset stops it at the clear, before ``busy`` falls, so
       ``mem_read`` and ``sweep_active`` are never 1 together.
   * - top
     - 23: ``rtl/sram_64x64.sv:44``, ``read_pending`` of set 1, bank 0 in
       ``u_chan1`` is never reset
     - Equivalent. Without its reset the read data flop can take one more word
       at the first core edge of a chip reset. Every user of ``data_out`` reads
       it only in the cycle after its own read, which reloads it.
   * - top
     - 90: ``rtl/top_regs.sv:308``, ``u_pulse_seq.result_valid`` inverted as
       the condition of ``end else if (result_valid)``, in the logic of
       ``u_top_regs.held_angle``
     - Killed by ``+test=ring_restart``. ``held_angle`` then follows the
       angle in every cycle except that of ``result_valid``, which shows only
       when the ring takes a result in the two core cycles between the next
       pulse's angle and its result. The run stops the ring clock while one
       pulse's result waits and restarts it so that the ring takes that result
       in each of six core cycles around the next pulse's result. At the two
       offsets inside the window the mutant returns the newer pulse's
       ``ANGLE`` where the older one's is expected (374 against 1224).
   * - top
     - 92: ``rtl/fft_ctrl.sv:229``, the case match for ``RUN`` stuck at 1, in
       the logic of ``u_chan2.u_engine.u_ctrl.seen_half``
     - Equivalent. The mutant clears ``seen_half`` in the single ``DRAIN``
       cycle. The first load of the next transform, in ``IDLE``, sets
       ``seen_half`` from the loaded words without reading it, and nothing
       else reads it outside the stages.
   * - top
     - 96: ``rtl/pulse_seq.sv:245``, ``bins_done == 4'hF`` inverted, in the
       logic of ``u_pulse_seq.sweep_start``
     - Killed by every run that completes a pulse. The sweep then restarts in
       every transform cycle until the last bin is written, so every result
       matches and only ``PULSE_CYCLES`` is one cycle short. The interface now
       gives the exact count (*Garfish-PPC interface*, Cycle counts), and the
       testbench compares it on every pulse (``PULSE_CYCLES`` 1947, expected
       1948, in ``+test=workload``).
   * - top
     - 100: ``rtl/cdc_fifo.sv:84``, ``u_chan0.u_fifo.full`` stuck at 0
     - Killed by ``+test=lost_lane``. Caught before only when the late lanes
       of an abort happened to show it, and missed once that run's timing
       moved. A FIFO that never reports full never sets the overflow flag. A
       stopped lane holds back the pops while the others keep capturing, so
       the run now expects ``STATUS.overflow`` in every running partition after
       the abort, which the flush leaves set (partition 0 read 0).
   * - top
     - 105: ``rtl/reset_sync.sv:12``, ``u_chan3.u_core_reset_sync.first_stage``
       stuck at 1
     - Killed by ``+test=domains``. Partition 3's core domain leaves reset one
       core cycle before the others. The run stops the core clock through a
       minimum chip reset, starts it after the lanes have left their reset,
       and sends a trigger in each core cycle from 10 to 18 after, at five lane
       phases. Partition 3's FIFO then opens a lane cycle early, and one
       trigger takes lane 3 alone (``STATUS 0801``).
   * - chan
     - 13: ``rtl/clock_gate.sv:9``, ``test_enable`` inverted at pin ``SCE`` of
       the read data gate of set 1, bank 0
     - Equivalent. The read data flop is then clocked in every functional
       cycle, and only after reads in test mode. The macro changes ``A_DOUT``
       only at a read, so the flop holds the same word either way.
   * - chan
     - 91: ``rtl/chan_ctrl.sv:109``, ``u_ctrl.phase_ready`` is never reset
     - Killed by ``+test=resets``, which now starts from the simulator's
       random state (seed 2). A ``phase_ready`` that starts at 1 survives the
       chip reset and keeps the partition busy (partition 3 ``STATUS`` reads
       0x0002 after the reset). The command's own start of all ones does not
       show it.
   * - chan
     - 97: ``rtl/bin_out.sv:55``, ``u_bin_out.accept`` stuck at 1 as the
       condition of ``if (accept)``, in the logic of ``u_bin_out.bin_data``
     - Equivalent at the chip's pins. ``bin_data`` then takes the engine's
       read data in every cycle. The transpose buffer writes its bank, and
       ``peak_interp`` takes a bin, only with ``bin_valid``, so nothing sees
       ``bin_data`` between bins.
   * - chan
     - 98: ``rtl/chan_regs.sv:66``, ``u_ctrl.result_valid`` stuck at 1, in the
       logic of ``u_regs.held_exponent``
     - Killed by ``+test=domains``. ``held_exponent`` then follows ``bin_exp``.
       The run stops the ring clock while one pulse completes and the next is
       transformed, and restarts it before the next result. The ring then
       hands over the new exponent with the old pulse's results
       (``EXPONENT`` 0, against 6 for the pulse before).
   * - chan
     - 108: ``rtl/cdc_fifo.sv:175``, ``u_fifo.read`` inverted as the condition
       of ``rd_data <= memory[...]``
     - Killed by ``+test=extremes``. The read data flop then loads the word at
       the read pointer in idle cycles and holds in read cycles, which repeats
       a word when pops come in consecutive cycles. At 50 MHz lanes the
       sequencer pops at most once every three core cycles. The run adds a
       pulse with the lanes at twice their rate, where pops come in
       consecutive cycles as the partition's port allows (``PEAK_BIN`` 8,
       expected 173).
   * - chan
     - 109: ``rtl/peak_interp.sv:221``, the case match for ``FORM`` stuck at 0,
       in the logic of ``u_peak.step``
     - Killed by ``+test=lost_lane``. The division count is then not cleared
       when a division is formed. The run times a core soft reset into the
       partitions' delay division, which leaves the count part way, and the
       next pulse divides in fewer steps (``DELAY`` 31236, expected 31304).
   * - chan
     - 110: ``rtl/garfish_chan.sv:84``, ``trigger_q`` is never reset
     - Equivalent. ``trigger_q`` is loaded from the top's start pulse in every
       core cycle, and the top holds that pulse low through a chip reset. Both
       users, the lane's start synchroniser and the edge detector in
       ``chan_ctrl``, leave reset with their history at 1, so a 1 left in
       ``trigger_q`` by a stopped core clock is never taken as an edge.

Release 1.2's top draws one survivor that release 1.1's draw did not:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - verdict
   * - top (release 1.2)
     - 109: ``rtl/peak_interp.sv:221``, the case match for ``FORM`` stuck at 1,
       in the logic of ``u_chan2.u_peak.negative``
     - Equivalent. ``negative`` then also takes the sign of the drop
       difference in ``DIVIDE``, ``FRACTION`` and the unused states, as
       ``IDLE`` and ``LOCATE`` come first in the case. The drops change only
       in ``LOCATE``, which always passes ``FORM`` before ``DIVIDE``, so the
       value taken is the one that ``FORM`` took. ``negative`` is read only in
       ``FRACTION``, after ``FORM``.

Release 1.3's draws change with the clock gate patch. The partition's
first draw (run 64), 96.7% and 90% as in release 1.2, left 15 (the bank data
gate's test enable inverted, release 1.1's 13), 97 and 110; its draw on
run 68's sources, with the CORDIC's one-hot shift select, gives 93.3% and
90% and leaves 6, 14, 92 and 98 (below). The top's all-modules
draw leaves 1, 16, 19 and 24: the same changes as release 1.2's 1, 18 and
23, and 19, which is new. Its other new mutant, 3, holds a clock gate open
and changes no port value. The clock gate check catches it (*Garfish-PPC
reset test plan*, Clock gates), and each level's configuration runs that check
as an extra bench, which the command counts only outside a release. With it
the top's figures are 86.7% (26 of 30) and 95% (19 of 20; 91 survives, and
the control draw's 109 is now a state bit of the transform's control, which
``+test=lanes`` catches), from ``signoff run
signoff/garfish_top_power.toml --only mutants -j 4`` on the patched sources
of run 68 (15 minutes). By the design file's own bench alone, which is what
a release counts, the all-modules figure stays 83.3% against 85%. The top's two new mutants:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - verdict
   * - top (release 1.3)
     - 3: ``rtl/fft_banks.sv:140``, ``|read_pipe`` stuck at 1 in the read
       path gate's enable, in ``u_chan3``
     - Killed by the clock gate check in the extra bench's
       ``+test=workload``. The read path gate then stays open, so the read
       words and bank selects take a clock in every cycle, as in release
       1.2. No port value changes (*Garfish-PPC specification*, Clock
       gates), so the design file's own runs pass. The check at the bank
       macros' pins sees ``u_chan3``'s read word gate pulse at 338.625 ns
       with no read request in that cycle or the three before, and fails the
       run there.
   * - top (release 1.3)
     - 19: ``rtl/chan_ctrl.sv:157``, ``u_chan3.u_ctrl.sample_index[6]`` stuck
       at 1 on the hold input of ``if (fifo_read)``
     - Equivalent. ``sample_index`` is read only with ``sample_valid``, which
       is high only in the cycle after the ``fifo_read`` that loads it, so
       the bit set in the cycles between is never read.

The partition's survivors of run 68's draw, from ``signoff run
signoff/garfish_chan_power.toml --only mutants -j 6`` with the extra bench
and its four random starts (13 minutes):

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - verdict
   * - partition (release 1.3, run 68)
     - 6: ``rtl/cordic_phase.sv:68``, ``u_cordic.x[19]`` stuck at 0 in
       ``shifted_x | (x >>> i)``
     - Equivalent. In vectoring mode ``x`` starts at the magnitude of the
       real part (the left half-plane is turned over first) and only grows,
       by at most 1.65 times, so it stays below 2^17 and bit 19, its sign,
       is 0 in every state that the CORDIC reaches.
   * - partition (release 1.3, run 68)
     - 14: ``rtl/clock_gate.sv:9``, a bank data gate's ``test_enable``
       inverted at pin ``SCE``
     - Equivalent, as release 1.1's 13 and release 1.3's first draw's 15:
       the gate then stays open in functional mode, and the bank's data
       register is read only in the cycle after a read, which loads it.
   * - partition (release 1.3, run 68)
     - 98: ``rtl/bin_out.sv:59``, ``accept`` stuck at 1 as the condition of
       ``if (accept)`` for ``bin_data``
     - Equivalent at the chip. ``bin_data`` then takes the bank's read data
       in every cycle of the read-out's clock, but ``bin_valid`` is
       unchanged, and the top writes ``bin_data`` into the transpose banks
       only with ``bin_valid``, in whose cycle the value is the accepted one.
   * - partition (release 1.3, run 68)
     - 92: ``rtl/chan_ctrl.sv:109``, ``u_ctrl.phase_ready`` never reset
     - Killed by the extra bench's ``+test=workload`` from Verilator's
       random start (``+verilator+rand+reset+2``, seed 3). A partition whose
       ``phase_ready`` is 1 after the chip reset never reports ``smp_idle``,
       so the sequencer ignores the first trigger and the run fails at its
       first pulse (``STATUS.busy is 0 after the trigger``, partition
       ``STATUS`` 0002 in partitions 0 and 3). The resets runs seldom show
       this, because they leave the reset pad high for their first 100 ns.
       In the mutant netlist the register was 0 in every partition when the
       reset came: seed 2 starts it at 0, and seeds 3 to 5 clear it
       within 23 ns. Traced in random starts of the four-state simulator,
       such clears come from a flush (the partition's own flush register or
       the top's ``smp_flush``, both random at the start) or from a result
       completed on a random ``peak_ready``. The workload run holds the pad
       low from time zero, so the start value is kept. We checked with a
       probe in a hand-built copy of this draw's mutant bench that seed 3
       leaves the register at 1 in two partitions. The start value depends
       on the build (seed 2 starts it at 1 in the RTL with the reset taken
       out by hand), so a new draw needs the seed checked again. From
       ``signoff run
       signoff/garfish_chan_power.toml --only bench,mutants -j 4`` (24
       minutes) the partition's figures are 93.3% (28 of 30) and 95% (19 of
       20), and 93.3% and 90% by the design file's own bench alone. The same
       run passes on the design in the four-state simulator from its
       two-state random start of ``garfish_top`` (seed 3), and fails there in
       the same way on a copy of the sources with the reset taken out by
       hand. Release 1.4's base configuration has the same sources and
       draws the same mutants; the same run catches 92 there (runs 73 and
       75), and the figures are the same.

Limits of the figures
---------------------

The equivalent survivors stay in the figures because the command counts
them. The partition's control figure can reach at most 90% with 97 and 110
left, and the top's all-modules figure at most 86.7% with 1, 15, 18 and 23,
and its control figure 95% with 92.

What the delay line took out
----------------------------

Each level's draw of release 1.0 held one mutant inside the edge trim:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - level
     - mutant (release 1.0 draw)
     - outcome then
   * - top
     - 19: ``rtl/edge_trim.sv:26``, ``high[2]`` of one trim stuck at 1 at pin A
       of its NAND4
     - Survived, and equivalent: ``high`` is the output of a tie-high cell
       and is 1 in every cycle, so the mutant changes nothing.
   * - chan
     - 16: ``rtl/edge_trim.sv:26``, ``high[2]`` of one trim inverted at pin A
       of its NAND4
     - Killed by ``+test=extremes``, since the lane bit then reads 1.

Keeping the module took these two out, and each draw took one other mutant
in their place, both caught by ``+test=lanes``: at the top mutant 7, a
converter data pad stuck at 0, and in the partition mutant 32, the read-out
condition ``state == IDLE`` stuck at 0. The rest of each draw is the same,
renumbered, so the top's survivors 1, 14, 17 and 24 of release 1.0 are 1, 15,
18 and 23 above.

Release 1.4's top draw (run 98, the sign-off of ``signoff/garfish_top_spare.toml``
on release 1.4's sources) is release 1.3's: it leaves 1, 16, 19 and 24 of the
all-modules draw and 91 of the control draw, the rows above, and the command
set aside 28 by its own rule (a bank's address pin inverted, which changes
only the order of words in the replica bank) and drew again. With the write
bench and the trigger and lane bench among the extra benches the figures
stay 86.7% (26 of 30) and 95% (19 of 20); by the design file's own bench
alone the all-modules figure is 83.3%, as in release 1.3.
