Garfish-PPC mutant survivors
============================

The sign-off command draws 30 mutants over all modules of a level and 20 more
in its control logic, and runs the chip testbench on each. The partition is
tested where it stands in the chip, so its mutants are placed in all four
copies and caught or missed through the chip's pins. A mutant that the command's proof
could not decide within its time stays counted as a survivor, also where we
show below that it is equivalent.

Each survivor of the first run at each level got either a run that catches
it or a written reason why no input sequence can tell it apart. Two at the
top got neither and stay open.

Runs
----

Both levels were run with ``signoff run signoff/NAME.toml --only mutants -j 4
--out FOLDER``, before and after the testbench changes below. The RTL was the
same in every run, so the same mutants were drawn. The first run of the top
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
     - Open. ``held_angle`` then follows the angle in every cycle except that
       of ``result_valid``. The ring takes it about three ring cycles after the
       result, and the angle changes next at the end of the following pulse's
       spatial stage, at least 5 us later. Only a ring clock that stops for a
       whole pulse and returns in the two core cycles between that pulse's
       angle and its result shows the difference. No run is timed to that
       window.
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
     - Open. The sweep then restarts in every transform cycle until the last
       bin is written, and its last start comes one cycle before the right one,
       when the last bin is already in its bank. The spatial stage starts again
       at bin 0 each time, so every result matches and only ``PULSE_CYCLES`` is
       one cycle shorter. The specification gives no exact figure for
       ``PULSE_CYCLES``, so the testbench has nothing to compare it with.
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

Open survivors
--------------

Mutant 96 only brings the results one core cycle earlier, and a check for
it needs an exact ``PULSE_CYCLES`` in the specification. Mutant 90 shows only
when the ring clock stops across a whole pulse, and a run for it would have
to restart that clock inside a two-cycle window at the top, which depends on
internal timing that the testbench cannot see.

The equivalent survivors stay in the figures because the command counts
them. The partition's control figure can reach at most 90% with 97 and 110
left, and the top's all-modules figure at most 86.7% with 1, 15, 18 and 23.

Draw after the edge trim
------------------------

The lane inputs' edge trim (design review DR-25) changed the RTL, and the
command drew the top's mutants anew. In the landing checks' run on that RTL
(``build/signoff/garfish_top.function``) the all-modules figure is 83.3%
(25 of 30) against 85%, and the control figure 85% (17 of 20). The
survivors are the same changes as above under new numbers, and one new one:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - level
     - mutant
     - outcome
   * - top
     - 1: ``rtl/bin_out.sv:65``, ``accept`` stuck at 1
     - Equivalent, as mutant 1 above.
   * - top
     - 14: ``rtl/chan_regs.sv:55``, ``held_xform_cycles`` never reset
     - Equivalent, as mutant 15 above.
   * - top
     - 17: ``rtl/transpose_buf.sv:111``, ``~sweep_active`` stuck at 1
     - Equivalent, as mutant 18 above.
   * - top
     - 19: ``rtl/edge_trim.sv:26``, ``high[2]`` of one trim stuck at 1 at pin A
       of its NAND4
     - Equivalent. ``high`` is the output of a tie-high cell and is 1 in
       every cycle, so the mutant changes nothing.
   * - top
     - 24: ``rtl/sram_64x64.sv:44``, ``read_pending`` never reset
     - Equivalent, as mutant 23 above.
   * - top
     - 90 and 92 (control)
     - As mutants 90 (open) and 92 (equivalent) above.

With five equivalent survivors the all-modules figure can reach at most
83.3% in this draw. The miss is listed in the pending list with this reason.
