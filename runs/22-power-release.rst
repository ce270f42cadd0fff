Release 1.3: clock gates for the sustained-pulse window
=======================================================

Release 1.3 takes the chip's power on the workload's eight sustained pulses
down from release 1.2's 147.28 mW (baseline record, run 62) by gating the
core clock of every unit that waits for most of a pulse (*Garfish-PPC
specification*, Clock gates). The RTL change is ``power/release_1_3.patch``
on release 1.2's sources; ``flow/power.mk`` builds both levels afresh in
``build/power`` with the same flow. Run 63 was the first build, run 64 the
release, from a clean checkout of ``17ee5fe``.

Judged at the tree stage
------------------------

Each idea was judged on the tree stage's database with the window's
activity, before routing: ``flow/scripts/stage_power.tcl`` reads the
database, estimates the wires from the placement and applies the activity
that the sign-off command's workload run gives for the stage's netlist.
Release 1.2's tree-stage databases, read the same way, are the reference.
The estimate's wires are shorter than the routed ones, so it reads about a
quarter low; it is for comparing, not for the figure.

.. list-table::
   :header-rows: 1

   * - level, tree stage (mW)
     - release 1.2
     - release 1.3, run 63
   * - partition
     - 22.68
     - 17.45 (-23%)
   * - top, own cells
     - 22.57
     - 14.11 (-37%)
   * - chip, four partitions and the top
     - 113.3
     - 83.9 (-26%)

Clock tree
----------

The gates trail the ungated flops by the gate and the tree behind it. At
the partition's first tree stage (run 63), the peak search's and the held
results' flops came 0.3 ns after the ungated flops even from the earliest
tap, since the ``core_clk`` port's net had run out of free loads:

.. code-block:: text

   Gated branch: u_peak.u_clock_gate.u_cell 2.035 ns, was 2.661, ungated flops 1.712, on clknet_0_core_clk
   Gated branch: u_regs.u_held_gate.u_cell 1.943 ns, was 2.716, ungated flops 1.712, on clknet_0_core_clk

A first fix delayed the ungated tree's root until it trailed the latest
gate. It measured the latest gate after all fourteen gate inputs had
joined the port's net, whose wires had slowed everything behind it by
0.9 ns, and one buffer in front of the root then read 2.650 ns where the
gates needed 2.5. The fix that stayed gives the gates and banks three
buffers of their own beside the root as their earliest taps, and delays
the root only when a gate still trails; in run 63 and run 64 none did, and
after routing the gates lie within 0.05 ns of the ungated flops' mean:

.. code-block:: text

   Root delay: 0 buffers, ungated flops 2.124 ns, latest gated branch 1.959 ns
   Routed clock round 2: ungated core flops 2.189 ns over 262
   Gated branch: u_peak.u_clock_gate.u_cell 2.191 ns, was 2.191

At the top, a trial route with release 1.2's partition views put the top's
own flops at 3.476 ns against the partitions' 2.897 ns, which the routed
stage cannot mend, since it only adds delay. The gates had taken their
clock from the top's delay chain with their input buffers beside the gates,
so the chain's nets carried the long wires. With each input buffer moved to
its tap, the top's flops routed at 2.881 ns and were brought to 3.165 ns
against the partitions' 3.158 ns (run 63).

Die area
--------

Run 63's partition met every check but one of its goals: its outline,
sized from the cells at 62%, came to 936,590 um2 against the die goal of
931,200 um2. The gates and their enables had added 2,292 um2 of cells with
scan (374,978 to 377,270 um2). The dechirp's three stages and the peak
search's absolute value and magnitude stages had an ``if`` on a valid flag
in every bit; release 1.3 gates each of these stages on that flag and
takes the ``if`` away, which removes a multiplexer from 324 bits and opens
those stages only in 13.1% of the window's cycles, against 40.6% and 13.8%
for the whole units. The cells with scan came to 371,302 um2 and the
outline to 927,954 um2, 61.8% utilized.

Run 64
------

Run 64 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` at eight threads on
a clean checkout of ``66a1f37``, with the landing checks sharing the
machine. It built both levels, the hand-off, and ran the sign-off command
and every own check.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

Two builds of ``17ee5fe`` before it missed setup at the partition's
sign-off, each on paths into a gated stage from the ungated flops, which
the gates leave with 265 sinks spread over the partition on a deep tree:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10693 ns (at least 0), u_ctrl.sample_replica[24]$_DFFE_PN0P_/Q to u_dechirp.product_q_re[24]$_DFF_PN0_/D; 10 of 6526 endpoints miss

The sample and replica registers that feed the dechirp's multipliers
launched 0.32 ns after the product stage's gated flops captured. The
routed clock stage now aims the product stage 0.25 ns and the sum stage
0.15 ns after the ungated flops' mean (``GATED_BRANCH_OFFSETS``), and the
routed repair aims setup 0.05 ns above zero (``ROUTED_SETUP_MARGIN``). Run
64 still misses by 0.012 ns, on a path that the flow's own extraction read
as met:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.011978 ns (at least 0), rep_data[5] to replica_q[5]$_DFF_PN0_/D; 2 of 6526 endpoints miss, by 0.01738 ns in all

The replica port's budget (4.3 ns after the flops' mean arrival) lands on
``replica_q``, an ungated register whose clock comes early on the ungated
tree. Flat timing, which reads the partitions inside the top, misses by
0.020 ns on the CORDIC's iteration count into its ``y`` register, inside
the CORDIC's own gated branch. Both are listed in ``tb/pending``. The fix is
a scripted repair of these paths on the routed partition, which has not
been run; the gates bought the power, and the slack fell as the ungated
tree lost nine in ten of its sinks.

At the top, every check passed but three, with the mutant figure open:
the slack check on the partitions' minimum period above, the levels check
below, and the gate-level runs, 18 of 24 of which fail, all from the simulator's second random start,
on the synthesized and the routed top alike, with the partitions as their
RTL:

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL: 5 errors in workload, after: ERROR at 238858.0 ns: workload pulse 0 lane 1 result count is 2 (0x2), expected 1 (0x1)

Partition 1's result count is one above the model's from the first pulse
on, so one result toggle too many comes before it. Seeds 1 and 3 and the
all-ones start pass, and so do the partition's own 24 runs of release 1.3,
which simulate its netlist inside the top's RTL, and every RTL run. The
cause is not found yet; it is listed in ``tb/pending``. The top's levels
check fails too, since the partition's run did not pass. Its DRC, LVS, IR,
power and all four goals pass, and its mutant figure (83.3% against 85%) is
open as listed: SIGNOFF FAIL, 26 checks passed, gatesim, slack and levels
failed, mutants open.

Slack before and after
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst slack in each mode and corner, release 1.2 (run 61)
against release 1.3 (run 64):

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, 1.2 / 1.3 (ns)
     - hold, 1.2 / 1.3 (ns)
   * - partition, func, slow
     - +0.199 / -0.012 (-211 ps)
     - +0.293 / +0.284 (-9 ps)
   * - partition, func, typ
     - +1.055 / +0.727 (-327 ps)
     - +0.134 / +0.149 (+15 ps)
   * - partition, func, fast
     - +1.367 / +1.136 (-231 ps)
     - +0.019 / +0.062 (+43 ps)
   * - partition, shift, slow
     - +6.487 / +5.510 (-977 ps)
     - +0.293 / +0.284 (-9 ps)
   * - partition, shift, typ
     - +7.394 / +6.770 (-625 ps)
     - +0.134 / +0.149 (+15 ps)
   * - partition, shift, fast
     - +7.915 / +7.458 (-457 ps)
     - +0.019 / +0.062 (+43 ps)
   * - top, func, slow
     - +0.141 / +0.231 (+90 ps)
     - +0.235 / +0.326 (+91 ps)
   * - top, func, typ
     - +2.512 / +2.298 (-214 ps)
     - +0.171 / +0.182 (+11 ps)
   * - top, func, fast
     - +2.343 / +2.273 (-70 ps)
     - +0.095 / +0.092 (-3 ps)

The top's shift mode: setup +2.091 / +7.746 / +10.861 ns against +3.986 /
+8.948 / +11.590 ns, hold as in its functional mode. The top's slack check failed
on one item, the partitions' minimum period (-0.020 ns at each
``core_clk`` pin), which is the partition's own setup miss.

Flat timing across both levels, functional mode: setup +0.136 ns (run 61)
against -0.020 ns (run 64) at the slow corner, hold +0.231 and +0.051 ns
against +0.296 and +0.080 ns at the slow and fast corners. The falls of more
than 50 ps are the partition's setup at the slow corner (-211 ps, the
replica port path above, which the gates' tree leaves early), its setup at
the typical and fast corners (-328 and -231 ps, the same tree) and its
shift-mode setup at every corner (-457 to -977 ps, with more than 5.4 ns
left). The partition's
hold at sign-off rose from +0.019 to +0.062 ns.

Power, drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (mW), window
     - partition 1.2 / 1.3 (runs 62, 64)
     - top's own cells 1.2 / 1.3
   * - total
     - 29.13 / 21.81 (-25.1%)
     - 30.77 / 18.17 (-41.0%)
   * - internal
     - 22.43 / 15.94
     - 22.30 / 11.63
   * - switching
     - 6.69 / 5.87
     - 8.47 / 6.53
   * - leakage
     - 0.006 / 0.006
     - 0.005 / 0.005
   * - clock
     - 5.26 / 4.12
     - 8.06 / 4.40
   * - sequential
     - 13.59 / 8.73
     - 17.34 / 8.36
   * - combinational
     - 4.59 / 4.55
     - 1.23 / 1.27
   * - macro (SRAM)
     - 5.70 / 4.41
     - 0.90 / 0.90
   * - static IR drop
     - 0.062% / 0.060%
     - 1.137% / 0.686%

The chip's power, the top's own figure with the four partitions at their
own run's 21.81 mW, is 105.41 mW against 147.28 mW, 28.4% down, within the
goal of 125.19 mW. On the first build (run 63) the
sign-off command gave 107.12 mW for the chip.

The grid's current density (``make power-current-density``) on the same
drop analyses: the partition passes at 0.526 of its limit (VDD Via1; 0.536
in run 62's window), the top fails at 1.256 of the per-area cut limit on
VDD's via stacks from Metal1 to Metal5 near the east edge (1.771 in run 62,
where VDD's Metal1 rails also failed at 1.147; they pass now). Read per via,
as the kit's process specification gives the same figures, those vias
stand at under a tenth of the limit.

Other checks
~~~~~~~~~~~~

The partition: SIGNOFF FAIL, 28 checks passed and the slack check failed,
with all three goals met (power 21.81 mW, outline 927,953 um2, cycles).
Coverage 99.57% of lines and 98.99% of branches, mutants 96.7% and 90%.
Own checks of run 64: route check of both levels (no router DRC or antenna
violation, global overflow 113 and 42 tracks), floorplan and scan check,
TopMetal2 spacing, equivalence of both routed netlists with the patched RTL
(``scan_en`` and ``test_mode`` at 0), scan shift through all six chains
(2,981 flops a partition chain, 1,493 and 1,492 at the top, no mismatch),
core clock budget (insertion 3.683 ns slow and 1.487 ns fast, skew 0.509
and 0.214 ns over 12,968 sinks), every lane within budget at both corners
(insertion 3.03 ns, spread 0.65 to 0.69 ns slow), the pad order, the
hand-off with its reading, the power window and the gate proof, each with
its failing copy, all pass, and so does the density check of the chip's
GDS (GatPoly 16.77% against at least 15%, Metal2 37.21% against 35%) with
its unfilled copy failing; flat timing fails as above. The landing
checks on ``e3edf45`` passed, 28 steps, flat timing as a listed miss.

Release 1.1's tree stages, run again with release 1.3's scripts at eight
threads from the placed databases of run 61, gave databases identical to
run 61's at both levels (each level's tree-stage DEF compared byte for
byte). The scripts' new code is guarded by release 1.3's settings or by
the presence of top-level gates; the routed stages, whose scripts changed
the same way, were not run again.
