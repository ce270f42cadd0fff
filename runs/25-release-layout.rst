Release 1.4: one layout with the crossing mends
===============================================

Release 1.4 lays out both levels again from its own sources: release 1.3's
with the write refusal (``eco/release_1_4.patch``) and the trigger and lane
enable mends (``release/release_1_4_crossings.patch``), with the spare cell
groups of runs 72 to 75. The metal-only ECO of the write refusal (runs 74
and 75) is no longer built; its rules run at commit ``98f9769``. The
partition's sources are release 1.3's, unchanged. Every run below is at
eight threads.

Partition's minimum period
--------------------------

Run 79 rebuilt the partition from a clean build folder with run 75's
settings and gave the same timing view, whose ``core_clk`` has a minimum
period of 6.462 ns at the slow corner, 0.012 ns over 6.45 ns at the top.
The view is written in a session of the slow corner alone. In that session,
with the view's own constraints, ``report_clock_min_period`` reads 6.32 ns,
and ``report_clock_min_period -scale_port_delays`` 6.316 ns, so the view's
figure is not the worst register path. The view writer warns that it
leaves out exceptions with ``-to``; taking the cross-clock bounds out of
the session did not move the same-clock figure. Views written in that
session with false paths from groups of cells found the source:

.. list-table::
   :header-rows: 1

   * - paths left out of the view
     - view's minimum period
   * - none
     - 6.462 ns
   * - from input ports; from ``u_dechirp.*``; from ``u_ctrl.*``; from the lockup latches
     - 6.462 ns
   * - from ``u_engine.*``
     - 6.298 ns
   * - from ``u_engine.u_banks.*``, or from the four banks alone
     - 6.314 ns
   * - from ``u_engine.*`` but the banks
     - 6.462 ns

The figure follows the paths from the banks to their read flops
(``u_sram.data_out``): 5.493 ns of access, the read flop's 0.335 ns setup,
0.194 ns of uncertainty, and the read flop's clock 0.292 ns ahead of the
bank's (bank 2.203 ns, read flop 1.911 ns on the sign-off extraction). The
session times that path at +0.134 ns; the view asks 0.148 ns more of it.
The read flops' own paths had 2.97 ns of setup to spare.

Run 80 gave the banks a clock lead of 0.4 ns in place of 0.1. The view's
figure fell to 6.285 ns, but the banks became the earliest of all sinks:
with run 84's top the core clock budget read 0.707 ns of skew at the slow
corner against 0.6 (banks at 3.098 ns, the dechirp's product stage at
3.805 ns). Run 80's sign-off also failed clock slew: the lockup latch at the
end of a bank's read flop chain hung alone on a ``buf_1`` leaf with 490 um
of wire, 261 ps at the typical corner against 150. The partition's timing
ECO now sizes the driver of any clock pin over 0.25 ns at the slow corner
(``TIMING_ECO_CLOCK_SLEW``), legalising it where its row has no room; in run
83 the leaf went to ``buf_2`` and the pin to 0.230 ns, and sign-off's
clocks check passed.

Run 85 keeps the banks' 0.1 ns lead and aims the banks' read flops 0.10 ns
after the ungated flops' mean, and the dechirp's product and sum stages
0.10 ns (0.20 and 0.15 before, with +0.34 and +0.18 ns on the product
stage's paths in and out on run 80's layout). The view's minimum period is
6.361 ns. The timing ECO took setup from -0.050 to +0.056 ns on the flow's
extraction, and no clock pin needed sizing.

Trigger and lane enables
------------------------

The trigger's two synchroniser flops first lost their reset while the edge
history kept its reset to 1. The new bench (``tb/trigger_lane_tb.sv``) then
found a trigger that rises between ``rst_n``'s rise and the first core edge
after it lost, neither accepted nor counted, on the sources and on run
81's routed top; the history's reset is released only at the second core
edge, after the synchroniser has taken the pad. The history now follows the
pad too, without reset, and a trigger that rises after the last core edge
before ``rst_n`` rises is an edge. On the sources before the mends the bench
fails on the two faults and nowhere else: five errors where a trigger held
high through ``rst_n`` is counted as ignored, and four where a late lane
enable bit lets a pulse start with lanes 0xd, 0xe, 0x8 or 0x4.

The mutant runs simulate a flattened copy of the top, in which the bench
cannot reach the lane enable synchroniser. The bench reaches it through a
probe bound into ``top_regs``, which that copy lacks; the late-bit cases are
then left out with a note, and ``make trigger-lane-check`` requires the note
that they ran.

Top
---

Run 82 is the top with the mended sources on run 80's partition. Its
timing groups (slack, clocks, electrical, crossings, constrained, sdc,
exceptions, structure) passed but for the pending row of the minimum
period, which the sign-off command then found nothing under. ``rst_n`` has
an input delay at both modes now, and the lane enables' wires to their
first stages a 3 ns bound; no endpoint is unconstrained.

Run 86 is the top on run 85's partition:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 69)
     - release 1.4, run 75 base
     - release 1.4, run 86
   * - core clock skew over all sinks, slow / fast
     - 0.577 / 0.257 ns
     - 0.565 / 0.306 ns
     - 0.559 / 0.326 ns
   * - core clock insertion, slow / fast
     - 3.75 / 1.60 ns
     - 3.93 / 1.73 ns
     - 3.855 / 1.707 ns
   * - flat timing, func: setup slow; hold slow / fast
     - +0.067; +0.265 / +0.057 ns
     - +0.040; +0.207 / +0.052 ns
     - +0.137; +0.175 / +0.048 ns
   * - partition view's minimum period, slow
     - 6.383 ns
     - 6.462 ns
     - 6.361 ns

The earliest sink is a transpose bank's clock pin at the top, the latest a
partition's bank read flops, which now hold the partition's latest sinks.

Run 87 signed off run 85's partition: SIGNOFF PASS with 29 checks, and run
92 with ``--release``, SIGNOFF PASS with 30. Run 88, the top's sign-off on
run 86's layout, passed every group it reached (20, LVS and routing among
them) but parasitics, on one net of 20,939: ``spare_g042_tie_2_net``, a
spare group's tie to nine inputs, read in two pieces at every corner. The
net's wires are whole, as the command's routing check and LVS found. Two
of its paths meet at ``(2039040, 1389360)``: one ends there and three start
there, and the DEF reader joins a path at its first point only, so the
extraction from the DEF kept the path that ends there apart; the flow's
own extraction from the same DEF split it the same way. Routed again
alone after the routed repair (run 90), the net took the same wires. The
top's DEF now has that net's paths written in an order that the reader
joins (``scripts/def_path_order.py``, ``DEF_PATH_ORDER_NETS``); every point
stays as it was, and in the flow's extraction from that DEF no net's
network was in pieces (counted by hand over the SPEF's resistors, once).
Run 91 is the top so written.

.. image:: ../doc/images/garfish_top_release.png
   :width: 400

Sign-off
--------

Run 93 signed off run 91's top after run 87's partition: SIGNOFF PASS with
30 checks. Lines of its report:

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS garfish_top_spare: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition, run 87
     - top, run 93
   * - setup, func slow; hold, func fast
     - +0.051; +0.048 ns
     - +0.313; +0.070 ns
   * - power on the sustained-pulse window
     - 21.97 mW
     - 105.98 mW, the chip (goal at most 125.19)
   * - static IR drop
     - 0.046%
     - 0.530%
   * - coverage, lines / branches
     - 99.79 / 99.75%
     - 99.61 / 98.89%
   * - mutants, all / control
     - 93.3 / 95%
     - 86.7 / 95%
   * - grid current density, worst share of the limit
     - 0.425
     - 0.794

Every own check that ``make signoff`` runs passed on the same layouts, run
one after another (flat timing, core clock budget, lanes, equivalence, scan
shift, spare report, both benches on sources and netlists with their
failing copies, the power window, the gate proof and bench check, both
density checks and the hand-off). Run 92, the partition's ``--release``
run, gave SIGNOFF PASS with 30 checks. Run 94, a CI dry run on a clean
clone of ``96e1950`` with an empty HOME, passed 42 steps and failed none in
33 minutes 14 seconds; its routed DEFs equal runs 85 and 91's byte for
byte, and its GDS files have the same size and differ in 2,760 bytes, which
were not examined further.
