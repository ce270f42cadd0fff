Release 1.3 closed: resets behind gates, the partition's timing, the top's grid
===============================================================================

Run 64 built release 1.3 but left it unsigned: the top's gate-level runs
from the simulator's second random start, the partition's setup (-12 ps),
flat timing (-20 ps), the top's minimum period, a mutant survivor and the
top grid's via current density. This record follows each to its cause.
Runs 65 and 66 are diagnostic simulations, run 67 the first build of the
changed release, and the release runs follow it.

Gate-level runs from random start 2
-----------------------------------

Run 65 traced the failure on the synthesized top of run 64, the fastest
netlist that failed, with the partitions simulated as their RTL, as the
sign-off command's gate-level runs do. A probe bound into the bench printed
partition 1's result path in ``chan_regs`` on every change (times in ps;
``tog`` is ``result_toggle``, ``crst`` and ``rrst`` the core and ring
domain resets, ``sync`` and ``prev`` the ring side's copy of the toggle,
``cnt`` the result count). From random start 2:

.. code-block:: text

   PROBE1 start latch=1 held_clk=0
   PROBE1       0 tog=1 val=1 crst=0 rrst=1 sync=0 prev=0 ack=0 cnt=74
   PROBE1   27000 tog=1 val=0 crst=0 rrst=0 sync=0 prev=0 ack=0 cnt=0
   PROBE1  312825 core reset released: held_clk edges during reset 0, toggle 1, latch 0
   PROBE1  427000 tog=1 val=0 crst=1 rrst=1 sync=1 prev=0 ack=0 cnt=0
   PROBE1  467000 tog=1 val=0 crst=1 rrst=1 sync=1 prev=1 ack=0 cnt=1
   ERROR at 238858.0 ns: workload pulse 0 lane 1 result count is 2 (0x2), expected 1 (0x1)

From random start 1 the same register starts at 1 too, but the core
reset starts high and falls at 3.2 ns, and that edge clears it:

.. code-block:: text

   PROBE1       0 tog=1 val=1 crst=1 rrst=1 sync=1 prev=0 ack=0 cnt=228
   PROBE1    3225 tog=0 val=0 crst=0 rrst=1 sync=1 prev=0 ack=0 cnt=228
   PROBE1  312825 core reset released: held_clk edges during reset 0, toggle 0, latch 0

The extra result therefore starts at ``u_regs.result_toggle`` of partition
1, which holds its start value of 1 through the whole core reset and is
taken by the ring side as a result once the ring domain leaves reset
(467 ns). Each suspect:

.. list-table::
   :header-rows: 1

   * - suspect
     - verdict and evidence
   * - a register that no reset clears
     - Out. ``result_toggle`` has an asynchronous reset to 0
       (``always_ff @(posedge held_clk or negedge core_rst_n)``), and the
       core reset is low from 0 to 312.8 ns.
   * - a clock gate closed while its registers' reset should act
     - In. ``u_held_gate``'s enable is ``result_load``, which is low while
       the toggle and its acknowledge differ (1 and 0 here), so the gate
       passes no edge during the reset (count 0 above). In the RTL an
       asynchronously reset register is cleared only on the reset's falling
       edge or on a clock edge with the reset low. The reset was low from
       time zero, so it gave no edge, and the closed gate gave no clock.
       On silicon the flop clears on the reset's level; the fault is in
       how the RTL behaves from a random start.
   * - a gate latch's start state
     - Out. The latch started at 1 from both starts and was 0 by the first
       low phase of the clock, since its enable was 0; no edge passed.
   * - a toggle or synchronizer pair whose flops start unequal
     - Out. The ring side's pair was cleared at 27 ns by its own domain's
       reset edge, and took the toggle's value afresh (427 and 467 ns).
   * - a register that synthesis merged, duplicated or removed
     - Out. The register is in the partition's RTL; the top's netlist only
       carries the pad reset and the clocks to it.

The RTL run from the same start number passes because that run's random
values differ: there partition 1's core reset starts high, so its falling
edge clears the toggle, as from start 1 above.

Fix. Release 1.3's patch now opens each gate whose registers have an
asynchronous reset while that reset is active (``| ~rst_n`` in the enable;
*Garfish-PPC specification*, Clock gates): the dechirp's three stage gates,
the peak search's three, and the gates of the CORDIC, the read-out, the
held results and the angle fit. The gate proof still holds every exact
gate (in a cycle where the gate is closed the reset is inactive, so
nothing changed).

The class has its own check, ``make gate-reset-check``
(``scripts/gate_reset_check.py``): for every kit clock gate in a netlist it
finds the registers clocked behind it with a live reset, traces the reset
to its net, and proves by SAT that the gate's enable is 1 whenever that net
holds the reset active. On run 64's netlists it fails at every instance of
the class, the same in the synthesized and the routed netlist of each
level:

.. list-table::
   :header-rows: 1

   * - netlist (run 64)
     - gates
     - failing
     - time
   * - partition, synthesized and routed
     - 18
     - 9: ``u_bin_out``, ``u_cordic``, ``u_dechirp.u_out_gate``,
       ``u_product_gate``, ``u_sum_gate``, ``u_peak.u_absolute_gate``,
       ``u_clock_gate``, ``u_mag_gate``, ``u_regs.u_held_gate`` (29 to 226
       registers each, all reset from ``u_core_reset_sync.u_bypass``)
     - 6 s each
   * - top, synthesized and routed
     - 6
     - 1: ``u_angle_interp.u_clock_gate`` (29 registers)
     - 5 s each

The other gates hold registers without a reset and pass as such. A copy
of the partition's synthesized netlist with the held results' gate tied
closed must fail there alone (``make gate-reset-check-bad``).

Run 66 put the fixed synthesized top (with run 64's partition views)
through the workload from ten random starts, as a diagnostic and not as a
check. Run 64's synthesized top failed from starts 2, 4, 5 and 9 (lanes 1,
0, 3 and 3, each with one result too many at the first pulse). The fixed
top passed nine; from start 6 the partition's own FIFO checks fired at
3.0 ns:

.. code-block:: text

   [3000] %Error: cdc_fifo.sv:164: Assertion failed in garfish_tb.dut.u_u_chan0.u_fifo.read_within_depth: 'assert' failed.

That is the first clock edge, before the FIFO's domain reset has acted:
the reset synchroniser's own flops start at 1 from that start, and are
cleared only at that edge, so the FIFO's registers run one cycle on their
start values and the checks read them. On silicon the synchroniser holds
its output low from power-up. A guard that made the checks wait for their
domain's reset (simulation only, behind ``ifndef SYNTHESIS``) passed all
ten starts, but the sign-off command's design check refused it:

.. code-block:: text

   fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: build/power/src/rtl/cdc_fifo.sv:92 `ifndef SYNTHESIS

The guard was taken out again (the netlists do not change). With the
checks as before, the top's gate-level runs of run 68's synthesized and
routed netlists pass from all four of the command's starts (96 runs,
rebuilt by hand from its command lines), and the chip bench's reset run
passes from random starts 2 to 11. The first-edge case stays a listed
weakness (DR-46). The sign-off command's gate-level runs of the fixed
synthesized top passed all 48 runs (twelve tests from three random starts
and the all-ones start).

The partition's setup and flat timing
-------------------------------------

Run 64's partition missed at sign-off on ``rep_data[5]`` into
``replica_q[5]``: the port's budget is 2.15 ns after the flops' mean clock
arrival, and the path held two hold delay cells (``hold7794`` from the tree
stage's hold repair, ``input2625``, the input buffer, made a delay cell by
the global route stage's repair), 1.33 ns at the slow corner, while its hold
at the fast corner had +0.50 ns (own timing session on sign-off's
extraction). The capture flop's clock came 0.23 ns before the mean
register's, almost all of it the 5% derates on a 2.1 ns tree, which the
port's reference register does not share. Flat timing's worst path ran
from the CORDIC's iteration count through a decoded barrel shift and a
20-bit ripple carry into ``y[19]`` (-0.020 ns).

Three changes followed, each at its cause:

- The CORDIC's shifts select on a one-hot copy of the iteration count
  (release 1.3's patch), which takes the count's decoder out of the path.
  At the partition's sign-off extraction the CORDIC's worst endpoint went
  from +0.000 to +0.074 ns (run 67).
- Run 67 found the views and flat timing reading the partition's paths
  0.09 ns slower than its sign-off: the dechirp's product-to-sum path at
  -0.067 ns in flat timing and in the top's minimum period, +0.021 ns at the
  partition's sign-off. On the same partition DEF the router's extraction
  read 266.0 pF against 259.4 pF from OpenROAD's, the extractor that
  sign-off runs (about 1.9 fF more on every net), and the flow's corners
  scaled resistance with capacitance where sign-off's scale capacitance
  alone (``*C_UNIT 1.12 PF`` at slow, 0.88 at fast, ``*R_UNIT 1 OHM``).
  Release 1.3's views, flat timing and hand-off SPEFs now come from
  OpenROAD's extraction of each routed DEF, scaled as sign-off's are
  (``EXTRACT_OPEN``, ``flow/extract.mk``); the partition's slow view then
  read +0.021 ns, its sign-off's figure, and the top's minimum period
  passed.
- A timing ECO is the partition's last stage (``CHAN_TIMING_ECO``,
  ``flow/scripts/chan_eco_timing.tcl``): after fill it times both modes at
  slow on max RC and at fast on min RC, trims delay cells on failing setup
  paths where hold keeps 0.03 ns, sizes cells in place, repairs the rest
  with every placed cell locked, and routes the changed nets again. Tried
  on run 64's partition it took sign-off setup from -0.012 to +0.053 ns
  (eight delay cells trimmed, four sized, 45 buffers; hold unchanged). In
  run 68 it timed on the router's own extraction, which reads slower than
  sign-off's, changed 21 cells over three rounds and routed 241 nets again
  with no router or antenna violation:

.. code-block:: text

   Timing ECO: mode corner  setup_before  setup_after  hold_before   hold_after
   Timing ECO: func slow         -0.0870      -0.0384       0.2880       0.2881
   Timing ECO: func fast          1.1971       1.1971       0.0672       0.0672
   Timing ECO: endpoint u_dechirp.shifted_im[16]$_DFF_PN0_/D -0.0870 -0.0384
   Timing ECO: endpoint u_cordic.x[19]$_DFFE_PN0P_/D -0.0311 0.0645

On sign-off's extraction the partition of run 68 then has setup +0.068 ns
(the dechirp's product-to-sum path) and hold +0.062 ns, and flat timing
+0.067 ns setup, +0.265 / +0.057 ns hold (slow / fast). The tree stages
were not changed for this.

Clock skew. The core clock budget of run 68 reads 0.577 ns of skew at slow
(0.257 at fast) over 13,024 sinks, against 0.509 ns in run 64: 0.023 ns of
margin is left, where 0.091 was. The latest sinks are the dechirp's
product-stage flops (112 in each partition, 3.674 to 3.746 ns), which the
routed clock stage aims 0.25 ns after the ungated flops' mean; the
earliest are in partitions 1 and 2 (from 3.169 ns), 0.05 ns before
partitions 0 and 3. Nothing gives the margin back in this release. On
run 68's paths the product stage could come 0.05 ns earlier (paths into it
+0.118 ns, out of it +0.068 ns on sign-off's extraction), which would take
the latest sinks to about 3.70 ns; that was not run.

The top's grid
--------------

Run 64's check found 22 VDD stacks of 10 cuts under the band's outermost
east TopMetal1 strap (x 2543.12 um, y 1364.6 to 1538.5 um), beside the east
supply pad, at 1.256 of the technology LEF's cut limit read per unit of cut
area. The band's TopMetal2 straps stopped at the outermost TopMetal1 straps
and never reached the ring, so the band's east end drew its current (3.87
mA over 26 rows) from the ring up the Metal1 rails; the cells under the
stacks draw 0.16 mA. The grid script now draws TopMetal2 feeds from the
ring to those straps at both ends of the band where a feed keeps 5 um to
every other TopMetal2 shape (nine feeds, found on a trial build of the
grid). Run 68: current density passes at both levels, the top's worst 0.720
of its limit (VSS Via1 at 1458.4, 1701.0 um; VDD 0.543), 28% margin; static
IR drop at the top 0.263% (0.686% in run 64); the TopMetal2 spacing check
holds over 1,646 shapes. The report no longer cites a per-via reading.

Release 1.2 rebuilt
-------------------

The routed stage scripts changed for release 1.3 (the tree stage's early
taps, the extraction rules, the partition's last stage, the grid's feeds),
each switched on by release 1.3's settings alone. ``make eco`` at eight
threads, each in its own empty build folder, rebuilt release 1.1's layouts
and both ECOs from commit ``4949d33``, from ``f93dac2`` and, as run 71,
from the release commit ``5d28c42`` (17 minutes 26 seconds). Each gave
ECO DEFs and routed netlists at both levels equal byte for byte to those
of run 61, the clean build of ``063a542`` from which release 1.2 was signed
off (``cmp`` of ``build/eco/garfish_chan/final.def``, ``final.v`` and the
top's two).

Release runs
------------

Run 69 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` at eight threads
from a clean checkout of ``5d28c42``, with an empty build folder, the CI
run sharing the machine for its first hour. Its layouts equal run 68's byte
for byte (``cmp`` of both levels' routed DEFs). A first start of the same
run on ``f93dac2`` was stopped when the design check refused the FIFO
checks' simulation-only guard (above).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``garfish_chan_power``, ``--record -j 4`` (run 69)
     - SIGNOFF PASS, 29 checks
     - setup +0.068 / +0.811 / +1.200 ns (slow / typical / fast, func),
       hold +0.284 / +0.155 / +0.062 ns, shift setup +6.039 ns; power
       21.91 mW; IR 0.066%; outline 929,593 um2; coverage 99.79 / 99.75%,
       mutants 93.3 / 90% (extra bench counted)
   * - ``garfish_chan_power``, ``--release -j 4`` (run 70, a run of its
       own after run 69's record)
     - SIGNOFF PASS, 30 checks
     - the same figures; coverage 99.58 / 99.00% and mutants 93.3 / 90% by
       the design file's own bench; record within limits
   * - ``garfish_top_power``, ``--record -j 4`` (run 69)
     - SIGNOFF PASS (30 checks)
     - chip power 105.74 mW on the window (28.2% below release 1.2's
       147.28 mW), the top's own cells 18.11 mW; setup +0.271 / +2.375 / +2.329 ns, hold
       +0.265 / +0.198 / +0.057 ns (func, slow / typical / fast); IR 0.529%; coverage
       99.60 / 98.89%, mutants 86.7 / 95.0% (extra bench counted)

The own checks of run 69: route check, floorplan and scan check, scan shift through the six chains, equivalence of both routed netlists, flat timing (setup +0.067 ns, hold +0.265 / +0.057 ns), core clock budget (insertion 3.746 / 1.600 ns, skew 0.577 / 0.257 ns over 13,024 sinks), lanes (insertion 3.06 to 3.08 ns slow, spread 0.58 to 0.69 ns), TopMetal2 spacing (1,646 shapes), the GDS density check, the power window, the gate proof, the gate reset check (18 of 18 and 6 of 6 gates, synthesized and routed netlists) and the clock gate bench check (12 runs, 54 of 54 gates) all pass, and each failing copy fails as it should; 145 minutes from start to end. The grid's current density: partition 0.557 of its limit (VSS Via1), top 0.778 (VSS Via1 at 1458.4, 1217.2 um), 22% margin, on the sign-off command's drop analysis of run 69 (the top's IR drop 0.529%, the partition's 0.066%); a copy with one Metal5 segment at 1 A fails.

A first attempt at the partition's ``--release`` run started beside run
69's partition run and read the figures recorded by run 64, and so failed
its record check alone (``excepted_endpoints: 2904, recorded as 2858``);
run 70 followed run 69's record.

