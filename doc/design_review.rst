Garfish-PPC design review
=========================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. Each finding below is a case worked through the
plan that failed. The specification and the implementation carry the fix named
in the table. Rows DR-13 to DR-17 come from a second reading of the plan, and
rows DR-30 to DR-39 from a reading of the result handshake of release 1.2,
with only the requirements, the interface and the change's plan. Rows
DR-40 to DR-44 come from a reading of release 1.3's clock gates and their
enables against the requirements and the interface, by a reader who had no
part in them; the reader also ran the chip bench on both releases and
compared the changed units with release 1.2's in simulation. Rows DR-47 to
DR-50 come from a reading of release 1.4's write refusal, its RTL patch and
the logic that its ECO splices in, by a reader who had no part in them and
who evaluated release 1.3's netlist gates and simulated the patched
register block. Rows DR-51 to DR-54 come from a reading of release 1.4's
top, its constraints and its list of open items against the specification
and the interface, and DR-55 from a reading of the trigger's mend against the
wrapper rule and the scan rules. The last column names the bench run (``+test=NAME``), script or flow run that covers
the row. A row whose cover is not yet run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - West and east rows need 22 lane pads and 4 supply pads, 26 in all, but a
       7 mm2 die holds 25 pads of 80 um on an edge.
     - high
     - VDD and VSS only on west and east (24 pads); IOVDD and IOVSS on north and
       south; fillers between abutting supply pads.
     - pad placement script with its per-edge count and row check; floorplan
       check in CI
   * - DR-02
     - At 62% the partitions and the band need a core of 4.1 to 4.9 mm2, and a
       7 mm2 die gives 3.86 mm2.
     - high
     - Cells counted at both sizings at the first synthesis; ``BUTTERFLIES`` set
       by cell count; outlines derived from 62%; the die is a separate target,
       listed as a miss with its figure if over.
     - first synthesis (runs table); floorplan notes; floorplan check
   * - DR-03
     - The lane pad's falling edge is about 0.6 ns slower than its rising edge
       at the slow corner, so the Q flops see the clock late and the spread
       reaches about 1.08 ns against 1.0.
     - high
     - Q flops on their own clock branch, shortened to cancel the pad's
       difference; spread measured per flop over both data transitions at both
       corners.
     - per-lane skew report at both corners; with the routed partition (run 15)
       the spread is 1.33 ns at slow and 0.96 ns at fast, still a miss (DR-20)
   * - DR-04
     - A 40 um halo around each 64x64 bank leaves the partition's rows 86% to
       over 100% full.
     - medium
     - Halos of 10 to 20 um, counted as blocked; banks flush with the edges.
     - floorplan check; placement run of the partition
   * - DR-05
     - Utilization over the whole core counts the partitions as macros, so the
       top reads 94% to 115%.
     - medium
     - The top's utilization is its own cells and macros over the core less the
       partitions and channels.
     - floorplan check on the top
   * - DR-06
     - The block exponent cannot share the transpose bank with 256 bins, so the
       spatial stage cannot align channels.
     - medium
     - Separate ``bin_exp`` port; the top aligns to the largest exponent.
     - ``+test=strong``: one channel 6 dB stronger, angle bit-exact, all bins of
       every bank read back
   * - DR-07
     - A registered ready level makes the lockstep pop loop about 5 cycles, so
       popping on stale status overruns a FIFO and waiting gives 31 MS/s.
     - medium
     - Running sample count from each partition; the top pops while every
       included lane is ahead; the replica is read one ahead.
     - ``+test=lanes``: phases and +-100 ppm, ``CAPTURE_CYCLES`` at most 800
   * - DR-08
     - Shifting a 1 into a soft-reset bit or a 0 into a reset synchroniser clears
       most flops in mid-shift.
     - high
     - In ``test_mode`` every ``reset_sync`` passes ``rst_n`` and soft resets are
       forced inactive.
     - scan shift simulation through every chain (not run yet)
   * - DR-09
     - A lane soft reset clears the FIFO's write pointer but not its read
       pointer, so the FIFO stays offset by 8.
     - high
     - Every FIFO reset clears both sides; empty until both are out of reset;
       minimum length three lane cycles.
     - ``+test=fifo_resets``: resets at every point of a pulse, then two pulses
       against the model; pointer assertion in the FIFO
   * - DR-10
     - A stopped lane clock, a short trigger or a trigger during processing
       stalls or misaligns all channels.
     - medium
     - ``pulse_seq`` owns each pulse: lane mask, timeout, abort and flush,
       late-lane report, ignored-trigger count, minimum trigger width.
     - ``+test=lost_lane``: a lane clock stopped before a trigger and in
       mid-capture, a short trigger, a trigger in mid-pulse and a core soft
       reset in mid-pulse, each followed by pulses against the model
   * - DR-11
     - A ring node released from reset in mid-frame takes a data nibble as the
       hop count.
     - medium
     - Frames start only on a rising strobe seen out of reset; only frames whose
       head was seen are forwarded; writes act only on a whole, checked frame.
     - ``+test=ring``: reset released in each cycle of a write frame, cut frames,
       a second chip on ``ring_out``
   * - DR-12
     - In shift mode the crossings become hold paths that the flow never repairs
       from the functional constraints.
     - medium
     - Hold repaired with the shift constraints as well.
     - the partition's final report after routing (run 15): shift-mode hold
       +0.09 ns at the fast corner; sign-off's own timing not run yet
   * - DR-13
     - Each lane synchronised the raw trigger, so a trigger ignored during a
       transform still made every lane capture 256 samples into its FIFO, and
       the next pulse started on stale samples.
     - high
     - Only the pulse sequencer takes the trigger pad. It drives each included
       partition's ``trigger`` port with a start pulse of 8 core cycles, and
       only for accepted pulses.
     - ``+test=overrun``: a trigger during the transform, then pulses against the
       model
   * - DR-14
     - An abort flushed the FIFOs only, so lanes kept capturing into the next
       pulse, and a late abort left a transform running while the next pulse
       loaded its banks.
     - high
     - The flush clears capture, FIFO, dechirp, transform, read-out and results
       in progress; the next trigger waits for every enabled lane's
       ``smp_idle``.
     - ``+test=lost_lane`` and ``+test=fifo_resets``: aborts early and late, then
       pulses against the model
   * - DR-15
     - Soft resets cleared core flops asynchronously while the logic they feed
       kept running, so a count could be taken half cleared, and the replica
       bank's inputs could change at its clock edge.
     - medium
     - Soft resets and the flush are synchronised into the core clock and act
       synchronously there; only ``rst_n`` clears core flops asynchronously.
     - ``+test=resets``; structure of the crossings in sign-off (not run yet)
   * - DR-16
     - With ``scan_en`` fixed at 1 in the shift constraints, capture paths
       between domains were timed in neither mode.
     - medium
     - The shift constraints set ``test_mode`` only and leave ``scan_en`` free,
       so shift and capture are timed at 25 MHz and repaired for hold.
     - the partition's final report after routing (run 15): shift setup over
       6 ns, hold +0.09 ns; the top is not routed yet
   * - DR-17
     - The plan both aborted a pulse for a disabled lane and continued it, and a
       continued pulse read the old bins of the missing lane.
     - medium
     - A lane disabled or in reset at the trigger is left out and enters the
       spatial transform as zero; a lane lost during a pulse aborts it.
     - ``+test=disabled``: a lane disabled, angle against the model with that
       lane zero
   * - DR-18
     - With one bank flush on each edge of the partition, the west bank leaves
       only 85 um of the lane edge open, 360 um below its middle. The 11 pads
       of lanes 0 and 1, centred on their mirrored partitions' lane pins, would
       then overlap near the band. No wire can cross a bank towards the edge,
       since Metal1 and Metal3 are blocked over it and Metal2 and Metal4 run
       upright.
     - medium
     - All four banks lie horizontal, two stacked on the north edge and two on
       the south edge, so the west edge is free and the lane pins sit at its
       middle. The band pins cross the south banks on Metal2.
     - partition placement and global route after the change (runs table)
   * - DR-19
     - A lane whose clock stopped during capture never saw the 16-cycle flush.
       When its clock returned it wrote the rest of the aborted pulse into the
       reopened FIFO, nothing popped it, and the partition never became idle, so
       every later trigger was ignored. With one lane stopped, the other lanes'
       full FIFOs also kept every count below 256, so ``late_lanes`` named all
       four.
     - high
     - The partition holds the lane clear as a request until the lane side
       acknowledges it; ``late_lanes`` names the lanes that held the pops back.
     - ``+test=lost_lane``; a sweep of clock stops over every point of a pulse
       (2,120 trials, 1,737 failed before the fix, none after)
   * - DR-20
     - The spread is measured over both data transitions, and the lane's data
       pads themselves rise and fall about 0.84 ns apart at the slow corner
       (0.56 ns at the fast one). A separate clock branch for the Q flops
       cancels the clock pad's difference but not the data pad's, which alone
       takes most of the 1.0 ns.
     - high
     - An edge trim behind each of the lane's eleven partition inputs, built
       from stacked gates, passes a rising edge later than a falling one
       (DR-25), after the wiring and constraints of DR-24.
     - per-lane report at both corners (run 41: spread 0.68 to 0.75 ns slow,
       0.41 to 0.43 ns fast)
   * - DR-21
     - In test mode the lane capture flops are clocked from ``core_clk``
       through the lane clock mux and tree, 4.2 ns after the core clock pad's
       edge at the slow corner. A tester that changed the converter data pads
       2 ns after that edge, as it does the ring pads, broke hold at every
       capture flop by up to 1.55 ns in flat timing.
     - medium
     - The tester changes the converter data pads no earlier than 8 ns after
       the core clock edge in test mode (interface notes, test timing).
     - flat timing, shift mode, slow and fast (hold +0.16 ns after)
   * - DR-22
     - All four partitions' band pins meet at the middle of the die, where the
       replica bank stands, and their wires to the transpose banks had to
       pass its ends in 11 um gaps. Global routing overflowed by 1,725 tracks
       there.
     - high
     - A 180 um channel on either side of the replica bank, which takes the
       transpose banks to the core's edges (floorplan notes, band).
     - top global route (runs 21 to 23: overflow 1,725, 194, 39 tracks)
   * - DR-23
     - The top's own sinks and the partitions' flops are both fed from one
       root, but the partitions' flops lie 1.8 ns behind their pins. Left to
       the tree builder, which did not count that latency, the top's sinks
       came 2 ns before the partitions' flops, far over the 0.6 ns skew.
     - high
     - Each partition pin has its own branch buffer from the root, and the
       top's tree hangs behind a chain of buffers sized after the tree until
       its sinks meet the partitions' flops.
     - core clock budget over every sink of both levels (own script)
   * - DR-24
     - The lane pins stood 6.3 um apart, 880 um of pads away, and half the
       lane bits passed a hold delay cell inside the partition, because its
       shift constraints let the lane data change 2 ns after the core clock.
       The partition's data delays then ran from 0.20 to 0.86 ns at slow.
     - high
     - The lane pins step 69.3 um, as near the pad pitch as the west edge
       allows, the cells each pin alone drives sit on the pin's row, and the
       shift constraints take the tester's 8 ns (DR-21), so no delay cell is
       needed (run 40).
     - per-lane report, breakdown (run 40: partition data 0.18 to 0.26 ns)
   * - DR-25
     - The input pads fall 0.84 ns later than they rise at slow (0.57 ns at
       fast), in data and clock alike, which alone took most of the lane's
       1.0 ns spread.
     - high
     - ``edge_trim`` behind each lane input, the clock's included: three
       pairs of a NAND4 and a NOR4, one input used and the rest tied, so a
       rising edge meets two stacked transistors a pair, then a 2x buffer.
       It delays a rising edge 0.95 ns more than a falling one at slow and
       0.39 ns at fast. Kept whole by synthesis and held from repair.
     - per-lane report (run 41: every lane within budget at both corners);
       equivalence and scan shift on the routed netlists
   * - DR-26
     - The tree builder took inverters in one run, and the scripts that tap
       the core tree for the banks and gated branches do not follow
       polarity, so the bank read flops came on the inverted clock (setup
       -2.41 ns).
     - high
     - Both levels' trees are built of buffers alone, and the path walk
       keeps only nets of the pin's own polarity.
     - route check of the partition (run 40)
   * - DR-27
     - Behind the edge trim the falling lane clock reaches the Q flops 0.95
       ns sooner inside the partition, and the latest tap with room for the
       Q branch left them 0.43 ns before the I flops overall, so three lanes
       missed their spread by up to 0.03 ns (run 45).
     - medium
     - Each lane pin gets a 1x buffer of its own with its nets held from
       repair, and the Q branch aims 0.84 ns ahead of the I flops with
       buffers in front of its inverters to make up what the tap leaves
       early.
     - per-lane report (run 46: clock edges 0.09 ns apart at slow, every lane
       within budget)
   * - DR-28
     - The taps of the banks and the gated branches were chosen from the
       placement's wire estimate, which routing moved by up to 0.45 ns
       against the deep tree, so the core clock's skew over both levels
       passed by 0.09 ns and moved by 0.15 ns from one run to the next.
     - medium
     - The tree stage aims those taps, and the top's sinks, early, and a
       stage after detailed routing sets the delay in front of each gate,
       bank pin and the top's tree on the extracted wires.
     - core clock budget over every sink of both levels (run 52: 0.300 ns
       slow, 0.142 ns fast; run 53 at four threads, another layout)
   * - DR-29
     - Each level hands its results to the ring on a toggle. Two pulses that
       complete while ``ring_clk`` is stopped return the toggle to the level
       that the ring last saw, and the ring takes neither.
     - low
     - Release 1.2, as an ECO on the released layouts: the ring side's copy
       of the toggle returns to the core as an acknowledge, the core holds a
       new result only once the last one is acknowledged, and a pulse that
       finds the last one unacknowledged is dropped and counted in
       ``STATUS.missed`` (*Garfish-PPC interface*, Result handshake).
     - ``+test=ring_restart``: one, two and three completions with the ring
       clock stopped, and the restart at each core cycle around a completion
   * - DR-30
     - After a ring clock stop, the top completes pulse A up to 551 core
       cycles after the partitions, so with the clock stopped in between the
       top keeps A while each partition keeps B, and the four partitions'
       synchronisers can resolve one ring edge apart. A host then pairs the
       top's angle with the channels' phases of another pulse.
     - medium
     - The interface states that each level and each partition keeps its own
       first unacknowledged pulse, and gives the host a rule for accepting a
       set: no level's ``missed`` changed and every count went up by exactly
       one.
     - ``+test=ring_restart`` compares each level with its own model after
       every restart; no run stops the clock between the partitions' and the
       top's completions of one pulse
   * - DR-31
     - The reset text said that no domain is reset while the other side keeps
       a handshake open, which is false where ``ring_clk`` is stopped as
       ``rst_n`` rises and the core completes a pulse before the ring leaves
       reset.
     - low
     - Reworded: no domain's reset asserts alone, but one domain can stay in
       reset after the other has left it, and the case is given.
     - ``+test=ring_restart``, ring domain held in reset
   * - DR-32
     - The copy cycle was given as about three ring cycles. With the ring
       domain held in reset when its clock starts, the copy comes at the
       fifth edge, which broke the stated four.
     - low
     - The interface counts the edges: copy at the third ring edge after the
       toggle changes, or after a restart, the fifth after a held ring reset
       ends; the acknowledge at the second core edge after the copy.
     - ``+test=ring_restart`` reads ``PULSE_COUNT`` in the first frame after
       each restart
   * - DR-33
     - ``PULSE_COUNT`` was "completed pulses", which no longer holds once
       pulses are dropped, and results taken plus missed had no taken count
       at the top.
     - medium
     - ``PULSE_COUNT`` is the results taken by the ring; taken plus
       ``missed`` give the completed pulses at each level.
     - ``+test=ring_restart``
   * - DR-34
     - Register text still read "last pulse", and it was not said whether
       completion, ``STATUS.busy`` and the next trigger wait for the
       handshake.
     - low
     - "The pulse last taken"; completion does not wait for the handshake.
     - ``+test=ring_restart`` (triggers while a result waits)
   * - DR-35
     - A copy between the data nibbles of a read could return a value half
       old and half new.
     - medium
     - No fault in the RTL: the node takes the whole register at the first
       data nibble. The interface now says so.
     - the node's RTL (``ring_node``); no run places a copy at each nibble
   * - DR-36
     - A result that the ring took can be replaced by the next before the
       host reads it, with ``missed`` unchanged.
     - low
     - Documented: the result count or ``PULSE_COUNT`` going up by more than
       one shows it.
     - not run as a case of its own
   * - DR-37
     - With ``core_clk`` stopped as ``rst_n`` rises, a ``TIMEOUT``,
       ``REP_DATA_LO`` or ``MEM_ADDR`` write crosses on a toggle that the core's
       reset holds still, and two such writes cancel.
     - medium
     - Up to release 1.3 not changed, and the interface asked the host to
       wait. Release 1.4 refuses ``TIMEOUT`` and ``REP_DATA_LO`` writes while
       the ring sees the core in reset, and the host reads the refusal back
       (*Garfish-PPC interface*, Resets and the handshake). ``MEM_ADDR`` had
       no fault: its busy handshake toggles once for any number of writes,
       and the read is made at the last address once the core runs.
     - ``make reset-write-check`` (release 1.4's sources pass, the base's
       fail), ``make reset-write-gates`` on the ECO's netlist and
       ``reset-write-gates-base`` on the base's
   * - DR-38
     - A soft reset or flush in the cycle of a completion had no stated
       outcome.
     - low
     - Stated: the pulse ends without a result, neither taken nor counted.
     - ``+test=resets`` ends pulses with a soft reset at twelve points;
       ``+test=ring_restart`` puts one inside a handshake after the
       completion; none in the completion cycle itself
   * - DR-39
     - The ECO plan did not say that a new flop takes a leaf of its own
       clock, nor that shift mode times the new flops and chain links.
     - low
     - The ECO takes each flop's leaf from the tree of a released flop of
       the same domain, and times and repairs both modes at both corners.
     - ECO stage logs, sign-off crossings and slack, scan shift run on the
       ECO netlists (run 60)
   * - DR-40
     - Every new gate takes ``test_mode`` as its test enable, so in scan
       capture (``test_mode`` 1, ``scan_en`` 0) every gate is open and its
       enable logic is never observed: the peak search's enable stuck at 0
       passes every capture, yet in function the pulse never completes and
       ``STATUS.busy`` stays high. Release 1.1's gates already had this.
     - low
     - Not changed: the gates follow release 1.1's, whose test enable the
       shift SDC and the flow's hold repair rely on (DR-16). The project has
       no pattern generation; the scan shift run checks the chains only. The
       gate enables are covered by the proof and the bench instead.
     - ``make gating-proof``; every chip bench run (an enable stuck at 0
       stops the pulses)
   * - DR-41
     - Some enable terms are not needed in any reachable state: the
       read-out's ``read_valid``, the peak search's ``located``, the angle
       fit's clear (its ``step`` is reloaded before it is read) and the
       spatial transform's ``valid[7]``. Each keeps a gate open for cycles
       that load nothing, and a mutant on such a term is equivalent.
     - low
     - Kept, and the reason stated: the gates are proved over every state,
       reachable or not (*Garfish-PPC specification*, Clock gates), and
       these terms are what makes a closed gate change nothing from any
       state. The cost is a few open cycles a pulse.
     - ``make gating-proof``; the window's open shares (baseline record)
   * - DR-42
     - The scan chain table of the integration notes gave release 1.1's
       lengths; release 1.3's read pipe adds three scan flops to each
       partition.
     - low
     - Table recounted from release 1.3's routed netlists (2,981 flops a
       partition chain, 14,909 in all).
     - ``make power-scan-shift`` (run 63)
   * - DR-43
     - The chip's tightest hold, the bank port data into the bank's
       ``A_DIN`` (+0.051 ns at the fast corner in flat timing, release 1.2),
       now starts on the new port gate's branch, whose flops must stay at
       the mean clock arrival.
     - medium
     - The routed clock stage brings the port gate's flops to the ungated
       mean like every gate (within 0.05 ns, run 63).
     - flat timing and sign-off hold at the fast corner (run 63)
   * - DR-44
     - The enable of each transpose write gate comes straight from a
       partition's ``bin_valid`` pin over the top's long wires, and a gated
       branch starts about 1 ns before its flops.
     - low
     - None needed: on release 1.2's layout that path had +3.54 ns at the
       slow corner, about +2.5 ns once the gate's early clock is taken off.
     - sign-off setup and clock gating checks at the top (run 63)
   * - DR-45
     - The top's gate-level runs from the simulator's second random start
       failed: partition 1's held result toggle, behind the held results'
       gate, kept its start value of 1 through the whole core reset, because
       that reset was low from time zero (no edge) and the gate was closed
       (no clock). Ten of release 1.3's gates hold registers with an
       asynchronous reset.
     - high
     - Each of those gates is open while its registers' reset is active
       (*Garfish-PPC specification*, Clock gates). A netlist check proves
       that for every gate of both levels, and fails at the ten gates on
       run 64's netlists.
     - ``make power-gate-reset-check`` and its bad copy; the top's
       gate-level runs from all four starts (run 68); the workload from ten
       random starts on the synthesized top (run 66, diagnostic)
   * - DR-46
     - From a sixth random start the partition FIFO's own checks fired in
       the first clock edge, before the reset synchroniser's flops, which
       start at 1 there, had been cleared by a clock edge, so the FIFO ran
       one cycle on its start values.
     - low
     - Not changed. On silicon the synchroniser holds its output low from
       power-up, and the first cycle's values are cleared by the reset that
       follows; only the checks, which simulation alone reads, see them. A
       guard that made the checks wait for the reset was tried, and the
       sign-off command's design check refuses such simulation-only code.
     - the workload from ten random starts on the synthesized top (run 66,
       diagnostic: start 6 fails so); the sign-off command's gate-level runs
       of both netlists from all four starts (run 69) and the chip bench's
       reset run from ten random starts pass
   * - DR-47
     - Release 1.4's ECO first gated the decode of a ``REP_DATA_LO`` write
       that feeds its toggle. Synthesis builds that decode twice: a second,
       active-high copy advances ``REP_ADDR`` and loads two bits of
       ``REP_DATA_LO``, so a refused write would still have moved
       ``REP_ADDR`` and the host would have read it as taken.
     - high
     - The ECO gates the write strobe itself for the two addresses, where
       every decode starts, and its netlist is proved equal to the patched
       RTL.
     - equivalence of the ECO's netlist with the patched RTL; the gate-level
       run of ``tb/reset_write_tb.sv`` on it
   * - DR-48
     - A refused ``REP_DATA_LO`` write leaves ``REP_ADDR`` where it was, so the
       words written next land one address low, and a read-back of
       ``REP_DATA_LO`` alone cannot show a refusal when the new word equals
       the last one. No register shows the core's reset.
     - medium
     - The interface tells the host to check ``REP_ADDR`` after each
       ``REP_DATA_LO`` write and, if it has not advanced, to write
       ``REP_ADDR``, ``REP_DATA_HI`` and ``REP_DATA_LO`` again.
     - ``tb/reset_write_tb.sv`` checks ``REP_ADDR`` and the replica words
       after one, two and three refused writes, and a write after the core
       runs
   * - DR-49
     - With ``core_clk`` stopped after the core has left reset, the ring side
       still takes ``TIMEOUT`` and ``REP_DATA_LO`` writes, and two of them
       before the clock runs again cancel.
     - medium
     - Not changed: the refusal follows the core's reset, not its clock. The
       interface states that these toggles need a running core clock.
     - not run
   * - DR-50
     - A ``MEM_ADDR`` write with the core in reset changes ``memory_address``
       after its toggle, and the core copies the address a few core cycles
       after it leaves reset, at a time unrelated to the ring, so the first
       read may take a mixed address.
     - low
     - Not changed: the busy handshake reads again at the last address
       before ``STATUS.mem_busy`` falls, so ``MEM_DATA`` is right. A metastable
       bank number could leave the read waiting, which ``mem_busy`` shows.
     - ``tb/reset_write_tb.sv`` (one, two and three writes in reset)
   * - DR-51
     - The trigger's synchroniser reset to 0 and its edge history to 1. With
       the pad held high through ``rst_n``, the history took the
       synchroniser's 0 at the first core edge after the core's reset, the
       synchroniser then showed the pad's 1, and the sequencer counted an
       ignored trigger, while the partitions still reported reset. Both
       stages at 1 lose instead a trigger that rises in the first core
       cycles after the reset.
     - high
     - The synchroniser, a ``sync_2ff`` with its reset input held inactive,
       and the history, a flop without reset, follow the pad while the core
       is held in reset, with its clock running.
     - ``tb/trigger_lane_tb.sv``: a trigger held high through ``rst_n`` and
       through the core soft reset for 50 to 400 cycles, and triggers rising
       0 to 12 cycles after ``rst_n``, on the sources and the netlists
   * - DR-52
     - The four lane enables crossed to the core on a two-flop synchroniser
       a bit and were used at once, so a pulse accepted in the core cycle in
       which the bits resolve could take a mixed set: no lane (ignored), or
       lanes that the host had just switched off.
     - high
     - A new set is taken only when two successive synchronised samples
       agree, and the bits' wires to their first stages are bounded to 3 ns,
       under half a core period, so a mixed set lasts one sample at most.
     - ``tb/trigger_lane_tb.sv``: the switch from lanes 0 and 1 to 2 and 3
       with each bit held one cycle late, the trigger swept over 13 core
       edges around the change
   * - DR-53
     - The top's ``rst_n`` had a maximum delay and no input delay in both
       modes, so its bound was not timed, and in shift mode the first stage
       that takes the core's reset on the ring clock was an unconstrained
       endpoint. The pending row that listed it passed every failure of the
       whole flat timing check.
     - medium
     - ``rst_n`` has an input delay at the pad in both modes. A pending row
       no longer passes an own check: each must pass.
     - flat timing of both levels, no unconstrained endpoint in either mode
       (run 86); the sign-off command's constrained check
   * - DR-54
     - Two exceptions of the metal-only ECO's configuration were wider than
       what they named: a pending row for the fanout of one pin listed every
       fanout failure, and a crossing entry took every spare flop of 52
       groups where two were used.
     - low
     - The crossing entry names the two flops. The ECO is no longer built,
       and its rows left the pending list.
     - not run: the ECO's configuration runs at commit ``98f9769`` only
   * - DR-55
     - The trigger's mend of DR-51 took its synchroniser out of ``sync_2ff``
       into two plain flops. The scan order, the top's chain split and the
       floorplan and scan check find a first stage by the wrapper's flop
       name, so the trigger's first stage was ordered like any other flop,
       its output could reach another chain flop's scan input, and no check
       held it to the scan rules.
     - low
     - The synchroniser is a ``sync_2ff`` again, its reset input held
       inactive; only the edge history is a plain flop. The floorplan and
       scan check requires the flop that takes the ``trigger`` pad to be a
       first stage, and each first stage to sit directly ahead of its
       second stage in its chain.
     - the floorplan and scan check fails release 1.4's first placed top and
       passes the new one; two broken copies of the placed top fail it;
       ``tb/trigger_lane_tb.sv`` passes on the sources and the routed top
