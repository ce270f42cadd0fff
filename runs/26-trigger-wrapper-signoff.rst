The trigger synchroniser in its wrapper, and one sign-off run
=============================================================

Runs 95 to 100. Release 1.4's top, laid out again with the trigger's
synchroniser behind ``sync_2ff``, and both levels signed off by one
``make signoff`` run from a clean checkout. The partition's sources and
layout are unchanged: every build below gave its routed DEF and netlist
equal byte for byte to runs 85 and 87's.

The change
----------

In ``release/release_1_4_crossings.patch`` the trigger's synchroniser was
two plain flops (``trigger_first``, ``trigger_level``). The scan order, the
top's chain split and the floorplan and scan check find a synchroniser's
first stage by the wrapper's flop name (``first_stage``), so none of them
took this one. The patch now instantiates ``sync_2ff`` as ``u_trigger_sync``
with its reset input held at 1, and keeps only the edge history
(``trigger_history``) as a plain flop without reset. Synthesis maps both
stages to scan flops whose reset pin is tied inactive. The behaviour is that
of run 91's top: ``make trigger-lane-check`` and ``reset-write-check`` pass
on the patched sources (875 checks in the trigger and lane bench), and
``trigger-lane-gates`` and ``reset-write-gates`` on the routed top.

The floorplan and scan check gained two items. ``sync/trigger``: the one
flop that the ``trigger`` pad reaches, through buffers at most, is a
synchroniser's first stage, at its D pin. ``chainN/first_stages`` (the
partition's chain and chains 4 and 5): each first stage on a chain sits
directly ahead of the scan flop whose D it drives. On run 91's placed top
(release 1.4 before this change) the check failed on one item:

::

    FAIL  sync/trigger: the trigger pad's input reaches {u_pulse_seq.trigger_first$_DFF_P_/D}
    36 checks, 1 failed

Its failing copies (``scripts/check_floorplan_bad_top.sh`` with
``scripts/floorplan_bad_sync.tcl``) exchange the trigger's two stages in
chain 4, which keeps the chain whole, and rename its first stage as a plain
flop; each fails exactly its item:

::

    FAIL  chain4/first_stages: 11 synchroniser first stages, 1 not directly ahead of their second stage: {u_pulse_seq.u_trigger_sync.first_stage$_DFF_P_}
    FAIL  sync/trigger: the trigger pad's input reaches u_pulse_seq.trigger_first/D

Layout
------

Run 95 built the top at eight threads with the partition of run 85. The
floorplan and scan check passed (partition chain 29 first stages, chains 4
and 5 eleven each, all in place; 1,498 and 1,497 scan flops). Its routed
repair put in 250 hold buffers and left hold at +0.067 ns on the nominal
wires, and flat timing of both levels at the fast corner on the extraction
scaled to min RC read -0.002 ns on one path:

::

    -0.002  core_clk core_clk u_top_regs.rep_data[24]$_DFFE_PN0P_/Q -> u_replica_bcast.u_bank.u_macro/A_DIN[24]

The bank's data pin asks 0.345 ns of hold at the fast corner, and its
clock comes through a leaf of its own. The routed repair times the nominal
wires, as its setup aim of 0.3 ns already allows for; its hold aim of
0.05 ns covered the gap to min RC in run 91 but not here. Run 96 raised
the top's ``ROUTED_HOLD_MARGIN`` to 0.1 ns (``flow/garfish_top/spare.mk``):
576 hold buffers, hold +0.135 ns on the nominal wires, setup +0.328 ns.
Built once in a folder of its own with the value on make's command line and
once from the committed setting, it gave the same DEF and netlist byte for
byte.

.. list-table::
   :header-rows: 1

   * - figure
     - run 91
     - run 95
     - run 96
   * - flat timing, func: setup slow; hold slow / fast (ns)
     - +0.137; +0.175 / +0.048
     - +0.137; +0.132 / -0.002
     - +0.137; +0.265 / +0.048
   * - core clock skew, slow / fast (ns), 13,032 sinks
     - 0.559 / 0.326
     - not run
     - 0.534 / 0.321
   * - core clock insertion, slow / fast (ns)
     - 3.855 / 1.707
     - 
     - 3.819 / 1.679
   * - lanes, slow: insertion; spread; least setup / hold (ns)
     - 3.06 to 3.10; 0.73 to 0.79; 2.69 / 2.26
     - 
     - 3.06 to 3.09; 0.66 to 0.76; 2.68 / 2.31
   * - lanes, fast: insertion; spread (ns)
     - 1.45 to 1.46; 0.45 to 0.46
     - 
     - 1.45 to 1.46; 0.44 to 0.46
   * - spare groups, partition / top
     - 41 / 59
     - 41 / 59
     - 41 / 59

Every own check ran on run 96's layouts in the working build folder and
passed: route check, floorplan and scan check with its failing copies,
scan shift through all six chains (14,975 flops), equivalence of both
routed netlists with their RTL, flat timing, the core clock budget, lanes,
the TopMetal2 spacing check, the gate reset check, the spare report and
both benches on the routed top. Run 97 ran the sign-off command on run
96's top in that folder, after run 87's partition: SIGNOFF PASS with 31
checks, its record check within 2% of runs 87 and 93's figures.

.. image:: ../doc/images/garfish_top_release.png
   :width: 400

Sign-off
--------

Run 98 is the release's sign-off: a clean clone of commit ``09531b4``, its
build folder new and empty, and ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8``. It built both levels to GDS and the hand-off, ran the
sign-off command on the partition's configuration and then on the top's,
ran every own check on the same layouts beside them, and ended with status
0 after 94 minutes (5,657 s). Its routed DEFs and netlists equal those of
the working build folder (run 96, and runs 85 and 87 at the partition)
byte for byte. The summary lines of its log::

    SIGNOFF PASS garfish_chan_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS garfish_top_spare: 30 passed; not applicable: frozen, rebuilt, faults, record
    current density garfish_chan: PASS, worst VSS Via1 at (995.4000, 302.4000), 0.425 of its limit, 8 s
    current density garfish_top: PASS, worst VDD Via1 at (1443.1200, 1372.1400), 0.844 of its limit, 9 s
    rc=0 elapsed=5657s

The own checks' result lines in the same log, one for each check::

    ROUTE CHECK PASS (both levels; the failing copy fails a negative slack)
    FLOORPLAN CHECK PASS (13 checks at the partition, 36 at the top; the
      failing copies fail chain4/complete, chain4/first_stages, sync/trigger)
    SCAN SHIFT PASS (six chains, 14,975 flops, 0 mismatches, 0 unknown)
    garfish_chan EQUIVALENT, garfish_top EQUIVALENT
    result func slow: PASS (setup WNS 0.137 ns, hold WNS 0.265 ns, 0 unconstrained endpoints)
    result func fast: PASS (setup WNS 2.323 ns, hold WNS 0.048 ns, 0 unconstrained endpoints)
    result slow: PASS (insertion 3.819 ns, skew 0.534 ns over 13032 sinks)
    result fast: PASS (insertion 1.679 ns, skew 0.321 ns over 13032 sinks)
    lanes: result slow: PASS, result fast: PASS (0 of 4 lanes miss a budget)
    spare report: PASS 41 groups, 257.7 um (limit 270), 98.0 um (limit 100);
      PASS 59 groups, 203.0 um (limit 220), 81.7 um (limit 100); the failing copy fails
    reset-write-check, trigger-lane-check: PASS on build/release/src
    reset-write-gates, trigger-lane-gates: PASS on both routed netlists;
      each bench fails on the sources and the netlist before its mend

The TopMetal2 spacing check, both density checks with the failing copy,
the gate reset check with its failing copy, the power window check, the
clock gate proof and the gate clock check with their failing copies also
passed, and the make target's status counts each of them.

.. list-table::
   :header-rows: 1

   * - figure, run 98 sign-off
     - partition
     - top
   * - setup, func, slow / typical / fast (ns)
     - +0.051 / +0.780 / +1.173
     - +0.314 / +2.316 / +2.323
   * - hold, func, slow / typical / fast (ns)
     - +0.265 / +0.146 / +0.048
     - +0.310 / +0.154 / +0.049
   * - setup, shift, slow (ns)
     - +5.957
     - +3.924
   * - power on the sustained-pulse window (mW)
     - 21.97
     - 106.13, the four partitions included
   * - static IR drop
     - 0.046%
     - 0.531%
   * - logic cells (sign-off count)
     - 21,657
     - 15,171; 101,799 for both levels
   * - coverage, lines / branches
     - 99.79 / 99.75%
     - 99.61 / 98.89%
   * - mutants, all / control
     - 93.3 / 95%
     - 86.7 / 95% (83.3% all by the design's own bench)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The top's mutant draw is run 93's: survivors 1, 16, 19 and 24 of the
all-modules draw and 91 of the control draw, with 28 set aside by the
command's rule and drawn again.

``--record`` wrote run 98's figures to ``runs/signoff.csv`` in its clone,
which was removed after the run, so the file did not reach the tree. Run
99 ran the top's sign-off again with ``--record`` in the working build
folder, on the same top layout and partition layout (DEFs and netlists
equal byte for byte to run 98's): SIGNOFF PASS with 30 checks in 28 minutes at
``-j 8``, and every figure of its report equal to run 98's but the RTL
simulation's own time (28.05 against 27.93 s). ``runs/signoff.csv`` holds
run 99's top figures, which are run 98's, and the partition's of run 87,
equal to run 98's::

    SIGNOFF PASS garfish_top_spare: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=3.7838e+05 wire_length_um=1.3073e+06 power_mw=106.13 period_ns=6.45 setup_slack_ns=0.31365 hold_slack_ns=0.049226 ...

Run 100 is the CI dry run of commit ``4a8a904``, which changes documents
and records alone after ``09531b4``: a clean clone, an empty HOME and
``.ci/run`` at eight threads. 42 steps passed and none failed in 27
minutes 30 seconds (1,650 s), and both levels' routed DEFs and netlists
equal run 98's byte for byte.
