Garfish-PPC reset test plan
===========================

Garfish-PPC has one reset pad and three resets that its own logic drives.
``rst_n`` enters every clock domain of both levels through a ``reset_sync``,
which asserts at once and releases on the domain's own clock. The ring
registers add a core soft reset at the top and a lane soft reset in each
partition, and the pulse sequencer flushes the partitions when it aborts a
pulse. The specification (*Garfish-PPC specification*, Resets) gives what
each of them clears and its minimum length. This plan lists, for each reset,
the chip testbench run that covers each case and what that run compares.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - applied by the testbench
   * - ``rst_n``
     - every control flop of the chip except the trigger synchroniser's two
       flops and its edge history, which follow the pad. Data registers read
       only behind a valid flag have no reset
     - 4 ring cycles (160 ns), every clock running
     - the pad, held for 160 ns or 200 ns
   * - domain reset (``reset_sync`` output)
     - the core, lane or ring domain of one level
     - two edges of the domain's clock after ``rst_n`` rises
     - ``rst_n`` with that domain's clock stopped, so that the domain stays
       in reset while the others run
   * - core soft reset, top ``CONTROL.core_reset``
     - the top's core domain and, through ``smp_flush``, each partition's
       pulse logic and FIFO
     - 3 lane cycles
     - a ring write that sets the bit and the next frame that clears it
   * - lane soft reset, partition ``CONTROL.lane_reset``
     - the lane and both sides of its FIFO
     - 3 lane cycles
     - as the core soft reset, on the partition's node
   * - flush, ``smp_flush``
     - as the lane soft reset, and dechirp, transform, read-out, peak and
       CORDIC
     - 16 core cycles, fixed
     - an abort (lane soft reset, stopped lane, ``TIMEOUT``) or a core soft
       reset

A soft reset written over the ring lasts at least one frame and its gap (10
ring cycles, 400 ns), so every soft reset in the chip testbench is longer than
its minimum. The minimum itself is met only in the unit testbench of the lane
and FIFO, which drives the clears directly.

Runs
----

The chip testbench (``tb/garfish_tb.sv``) checks every outcome below against
the reference model or a fixed expectation and fails the run on a mismatch.
Its runs are listed in the design files and run by the sign-off command.
Every pulse that a run follows to its results is also held to the exact cycle
counts of the interface (*Garfish-PPC interface*, Cycle counts): the bench
works out ``CAPTURE_CYCLES``, ``PULSE_CYCLES`` and each lane's first sample
from the edges it drove at the pins, and ``XFORM_CYCLES`` from the number of
butterfly units. Every ``STATUS`` read is held to the missed counts of the
result handshake model, which stay 0 unless a run drops results on purpose.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``+test=resets``
     - starts from the simulator's random state (``+verilator+rand+reset+2``,
       seed 2), then the chip reset, core soft reset and lane soft reset alone,
       in mid-traffic and with an access at once; the design's assertions stay
       off until the first reset
   * - ``+test=domains``
     - each clock domain held in reset by its stopped clock, the minimum chip
       reset released at each core cycle against the lanes, the ring clock
       paused across a result, a core soft reset with the chip idle, and a
       trigger in each cycle around the end of an abort
   * - ``+test=fifo_resets``
     - lane soft resets through a capture at every FIFO pointer value, core
       soft resets through a pulse, every soft reset at once
   * - ``+test=ring``
     - the chip reset released in each cycle of a frame strobe
   * - ``+test=lost_lane``
     - core soft reset in mid-pulse and in the partitions' delay division,
       ``TIMEOUT`` aborts, stopped lanes
   * - ``+test=extremes``
     - full-scale and silent inputs, lanes at twice their rate, and two
       pulses at one trigger phase with ``TIMEOUT`` at their 256th pop
       decision and one cycle later
   * - ``+test=disabled``
     - a lane soft reset held over a trigger; then test mode, with soft resets
       and the flush held off and the chip reset passed straight through (also
       alone as ``+test=test_mode``)
   * - ``+test=ring_restart``
     - The ring clock is stopped across one, two, three and eleven
       completions, and restarted so that the ring takes a waiting result in
       each of seven core cycles around the next pulse's result. After every
       restart each result register, result count and missed count of both
       levels is compared with the result handshake model, in which the first
       result is kept and later ones are dropped and counted up to 15. Every
       level drops more than 15. A core soft reset and a lane soft reset come
       inside a handshake, and the chip reset comes with the core clock or the
       ring clock held while a result waits. Each is followed by a read in the
       first ring cycle after the reset ends
   * - ``lane_fifo_tb`` (``make unit``)
     - unit testbench of ``lane_rx``, ``cdc_fifo`` and the wrappers, from a
       random start; each reset and clear alone and together, at and below the
       minimum length, at 18 points of a transfer

Chip reset
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - checked
   * - alone
     - ``resets``, every run
     - every register of every node reads its reset value; the next pulse
       matches the model
   * - in mid-traffic
     - ``resets``
     - reset in mid-capture and with frames on the ring; the pulse after it
       matches the model
   * - access in the first cycle after
     - ``resets``, ``domains``, ``ring``
     - a frame whose strobe rises in the first ring cycle is served whole or
       dropped; a trigger in the first core cycle starts a pulse that matches
       the model or is ignored; a trigger in each core cycle from 10 to 18
       takes all four lanes or none; a release in each cycle of a strobe writes
       no register and forwards no frame
   * - minimum length, alone
     - ``resets``, ``domains``
     - 160 ns, then as above (``domains`` repeats it 45 times with every
       clock running and 45 times with the core clock held)
   * - minimum length, together
     - ``resets``
     - 160 ns over all five soft resets set: every register, ``CONTROL``
       included, reads its reset value
   * - from a random start
     - ``resets``
     - as alone
   * - in each cycle of a transfer
     - ``domains``, ``resets``
     - release at five phases 4 ns apart against the lane clock, with the
       core clock running or started after the lanes, so that the FIFO's reset
       handshake starts at each core edge position within a lane cycle; reset
       at four points 9 ns apart behind a ring write that crosses into the
       core, after which ``TIMEOUT`` reads 850

Domain resets
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - checked
   * - lane domain alone
     - ``domains``
     - lane 1's clock stopped through the chip reset: only partition 1 reports
       ``in_reset``, a trigger takes lanes 0, 2 and 3 and their pulse matches
       the model; with its clock back the lane leaves reset by itself and the
       next pulse takes all four
   * - ring domain alone
     - ``domains``, ``ring_restart``
     - ring clock stopped through the chip reset: the core takes a trigger and
       completes the pulse, which reaches the ring registers when the clock
       returns and matches the model. In ``ring_restart`` the reset comes
       while a result waits for the stopped ring, which loses it. Of the three
       pulses that complete while the ring is in reset, the first reaches
       every level's registers and the other two are counted in ``missed``
   * - core domain alone
     - ``domains``, ``ring_restart``
     - core clock stopped through the chip reset: the ring serves ``ID`` and
       ``TIMEOUT``, reports every partition in reset and holds a memory read
       with ``mem_busy`` until the core runs; the word then matches. In
       ``ring_restart`` the reset comes while a result waits for the stopped
       ring. The result is lost, every result register, result count and
       missed count reads its reset value, and the next pulse reaches the ring
   * - access in the first cycle after
     - ``domains``, ``ring_restart``
     - a frame whose strobe is high when the ring leaves reset is dropped and
       the next frame served; a trigger in the first core cycle after the core
       leaves reset is accepted with all four lanes or ignored. A read whose
       head meets the first ring edge after the ring's reset ends is ignored
       and not forwarded, and one edge later it is served. A read at the first
       ring edge after the core's reset ends is served
   * - ring clock paused across a result
     - ``domains``, ``ring_restart``
     - the ring takes a finished pulse whole, its block exponent included,
       while the next pulse is transformed. With the clock stopped across
       several results, each level keeps the first and counts the others
   * - minimum length, together, random start, each cycle of a transfer
     - as the chip reset
     - a domain reset is the chip reset seen in one domain
   * - writes with the core in reset
     - ``tb/reset_write_tb.sv``, a bench of its own
     - core clock stopped as the chip reset ends, then one, two and three
       writes of ``TIMEOUT``, ``REP_DATA_LO`` and ``MEM_ADDR``, each count in a
       reset of its own; once the core runs, ``TIMEOUT`` reads 850 and a pulse
       shows that the core kept it, ``REP_ADDR`` has not advanced and no
       replica word changed, and ``MEM_DATA`` holds the word at the last
       address with ``mem_busy`` low; a write after the core runs is taken.
       Writes at 13 points around the end of the core's reset are refused
       up to the ring edge at which it ends, taken from the fourth edge after
       it, and either way in between, whole. It fails on release 1.3's
       sources and on that release's top synthesized whole, and passes on
       release 1.4's sources and routed top

Core soft reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - checked
   * - alone
     - ``domains``
     - with the chip idle: status, counters and results keep their values and
       the next pulse matches the model
   * - in mid-traffic
     - ``fifo_resets``, ``lost_lane``, ``resets``, ``ring_restart``
     - at twelve points through a pulse, one of them inside the partitions'
       delay division: busy falls, no abort is counted, no result register changes,
       and the next pulse matches the model. In ``ring_restart`` the write acts
       at the first ring edge after the top holds a result, so the core sees
       it inside the handshake: the result reaches the ring and ``missed``
       keeps its value
   * - access in the first cycle after
     - ``resets``, ``ring_restart``
     - a trigger at 0, 6, 24 and 54 core cycles after the clearing frame: a
       pulse that matches the model or an ignored trigger, never an abort. A
       read whose head reaches the top at the first ring edge after the
       clearing write acts is served and shows the new ``PULSE_COUNT``
   * - minimum length
     - all of the above
     - longer than the minimum, as written over the ring
   * - together
     - ``fifo_resets``, ``resets``
     - with all four lane soft resets, then a pulse; under the chip reset
   * - from a random start
     - none
     - soft resets reach the chip only through the ring, after a chip reset
   * - in each cycle of a transfer
     - ``fifo_resets``, ``lane_fifo_tb``
     - six points through a pulse on the chip; the read-side clear at each lane
       cycle of a transfer in the unit testbench

Lane soft reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - checked
   * - alone
     - ``disabled``
     - held over a trigger: the pulse leaves the lane out and the lane keeps
       its results; written and cleared while the lane clocks are stopped, it
       leaves every partition reporting ``in_reset``
   * - in mid-traffic
     - ``fifo_resets``, ``resets``, ``ring_restart``
     - 18 points through a capture and the transform: the pulse aborts with
       the lane in reset named late, no result changes, the next pulse matches
       the model. In ``ring_restart`` partition 2 takes the write while the
       ring clock is stopped across a result, and the reset starts at the
       restart, inside the partition's handshake: the result reaches the ring
       and ``missed`` keeps its value
   * - access in the first cycle after
     - ``resets``, ``ring_restart``
     - a trigger right after the clearing frame: a pulse that matches the
       model or an ignored trigger. A read of the partition's ``STATUS`` whose
       head reaches it at the first ring edge after the clearing write acts is
       served
   * - minimum length
     - ``lane_fifo_tb``
     - three lane cycles and one lane cycle, alone and with the core side
   * - together
     - ``fifo_resets``, ``resets``
     - as the core soft reset
   * - from a random start
     - none
     - as the core soft reset
   * - in each cycle of a transfer
     - ``fifo_resets``, ``lane_fifo_tb``
     - lane resets 13.7 ns apart in phase, so that each FIFO pointer value is
       met; each lane cycle of a transfer in the unit testbench

Flush
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - checked
   * - alone
     - ``lost_lane``, ``extremes``
     - a ``TIMEOUT`` abort with every lane running: ``STATUS`` and
       ``EVENT_COUNT`` as specified, the next pulse matches the model. The
       testbench works out the 256th pop decision ``p(255)`` from its edges
       before the trigger. ``TIMEOUT`` at ``p(255)`` aborts with every lane
       late and no result changed, and at ``p(255) + 1`` the same stimulus
       completes with ``PULSE_CYCLES`` as predicted
   * - in mid-traffic
     - ``fifo_resets``, ``lost_lane``
     - every abort above, and a lane stopped in mid-capture
   * - access in the first cycle after
     - ``domains``
     - a second trigger in each core cycle from 144 to 156 after one that
       aborts at ``TIMEOUT`` 100: it is ignored while the sequencer waits and
       then starts a pulse with all four lanes
   * - minimum length
     - every abort
     - the flush has one length
   * - together
     - ``fifo_resets``, ``resets``
     - with the lane soft reset that caused it, and with a core soft reset
   * - in each cycle of a transfer
     - ``fifo_resets``, ``lane_fifo_tb``
     - as the lane soft reset

Not covered
-----------

- A chip reset in each cycle of a result crossing from the core to the ring.
  The chip reset clears both sides, and no run steps it through the toggle.
- The restart offsets step the ring's take through seven core cycles around
  one result cycle. Three of them fall where the interface allows both
  outcomes, and there the testbench accepts either as long as every register
  and count agrees with it.
- A chip reset behind a ring write is checked on the ring side only
  (``TIMEOUT``); the core's copy is not read back.
- The end of a core soft reset is met at four points, not in each core cycle.
- Soft resets at their minimum length are driven only in the unit testbench,
  which the sign-off command does not run.
- The core clock stopped after the core has left reset is not driven with
  writes; two ``TIMEOUT`` or ``REP_DATA_LO`` writes then cancel (DR-49).
- A random start is taken in the ``resets`` run alone, and in the
  partition configuration's extra bench, which also runs the workload from
  a random power-up state with the reset pad low from time zero. ``make
  bench-four-state-random`` runs every run from the simulator's two-state
  random start of ``garfish_top`` as a further check outside the landing
  checks.

Clock gates
-----------

The clock gates (*Garfish-PPC specification*, Clock gates) change no
reset's effect. ``rst_n`` and the domain resets clear the registers
behind a gate asynchronously, whatever the gate's state, and each
synchronous clear (the datapath clear, ``smp_flush`` and the soft resets)
either opens the gate or reaches only registers that already hold their
cleared value. The chip testbench's runs above pass unchanged on release
1.3's sources, with the same cycle counts. ``make gating-proof`` proves, for
every register state and input with the asynchronous reset inactive, that
a closed exact gate changes no register behind it, that a closed bank port
or transpose write gate leaves no access in the next cycle, and that a
closed spatial transform gate leaves every valid bit low; a copy of the
RTL without ``done`` in the peak search's enable fails it at that gate
(``make gating-proof-bad``). The read word and twiddle gates are not proved
by it, and are left to the testbench's transform results.

The testbench also checks the gated clocks themselves, which no port value
shows. ``tb/gate_clock_check.sv`` is bound into every module that holds a
gate of the specification's table, and at every core clock edge it holds the
gate's output clock to the table's open condition, written on the RTL signals
that the table names. The read word gate may pulse with a read request in
that cycle or in the three before, and every other gate only with its
condition in that cycle. A pulse at any other edge is an error of the run,
reported through the testbench's own error count. No edge is judged while
the module's reset is asserted or in the cycles that its condition looks
back over after it, or while ``test_mode`` is 1, which opens every gate.

A flat netlist keeps the names of its kit cells and macros alone, so the
check also holds the bank port gate and the read word gate of each partition
to the pins of their four bank macros. An access reaches a macro's memory
enable one cycle after it is issued, and a read request its read enable, so
a read at the macros from the third falling edge before a pulse to the first
after it allows the read word gate's pulse. The chip reset pin stands in for
the banks' reset there. Each run prints a ``NOTE clock gate check`` line for
every level with the number of its gates checked, and ``not applied`` for a
level whose gates it cannot see.

.. list-table::
   :header-rows: 1

   * - build
     - gates checked
     - not applied
   * - RTL: ``make gate-clock-check``, and the sign-off command's extra bench
     - all 54
     - none
   * - top's mutant runs, the chip flattened with only its cell and macro
       names
     - the port and read word gates of each partition (8), at the macro pins
     - the other 46
   * - partition's mutant runs, the partitions flattened and the top as RTL
     - the top's 6, and the partitions' 8 at the macro pins
     - the other 40
   * - top netlist with the partitions as RTL, as in the top's gate-level
       runs
     - the partitions' 48
     - the top's 6, whose hierarchy the netlist does not keep
   * - partition netlist with the top as RTL, as in the partition's
       gate-level runs
     - the top's 6
     - the partitions' 48

``make gate-clock-check`` runs every run of the design file in four states
on release 1.3's sources with the check added, and fails unless each run
passes with all 54 gates checked. ``make gate-clock-check-bad`` holds the
read word gate's enable at 1 in a copy of the sources and must see the
workload run fail on that gate in all four partitions, and on no other.

The sign-off command's bench may not reach inside the design, so the check
is not in the design files' bench. Each level's configuration runs it as an
extra bench of three runs (``+test=workload``, ``+test=resets`` from the
random start and ``+test=disabled``, which enters test mode), which the
mutant and coverage runs take. The gate-level rows of the table above come
from the netlists of run 64, built by hand as the command builds its
gate-level runs, with the check added.

A gate whose registers have an asynchronous reset must be open while that
reset is active, or a register behind it keeps its start value through a
reset that was low from time zero (design review DR-45).
``make gate-reset-check`` (``make power-gate-reset-check`` for release 1.3,
``scripts/gate_reset_check.py``) reads the synthesized and routed netlists
of both levels and finds, for every kit clock gate, the registers clocked
from its output through clock buffers and inverters. Each register's reset
or set pin that is not tied is traced back through buffers and inverters to
its first other driver, and a SAT proof on the logic between register
outputs, macro outputs and ports shows that GATE or SCE is 1 whenever that
net holds the reset active; test mode is free, so in functional mode the
enable itself must be 1. Gates with no live reset behind them pass as such;
a gate fails when its clock reaches other logic or its proof does not
finish. On run 64's netlists the check failed at the nine such gates of the
partition and at the angle fit's gate of the top; on run 68's it passes at
all 18 and 6. ``make gate-reset-check-bad`` ties GATE of the held results'
gate low in a copy of the partition's synthesized netlist, and passes only
when the check fails there and nowhere else.
