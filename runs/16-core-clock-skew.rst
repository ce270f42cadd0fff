Core clock skew after the lane changes
======================================

The core clock budget, flat over both levels at the slow corner with max RC,
read a skew of 0.846 ns over its 12,926 sinks on run 41, against 0.6 ns.
Run 36 had read 0.543 ns with one nominal extraction at every corner. At
nominal RC run 41 still read 0.798 ns, so the corner is not the cause.

::

   run 41, clock budget, slow
   level        registers bank_pins earliest_ns  latest_ns  spread_ns
   garfish_top       2689         9      3.037      3.360      0.323
   u_chan0           2553         4      2.734      3.529      0.795
   all              12901        25      2.685      3.531      0.846

Cause
-----

Inside the partition the early sinks were the four banks' clock pins and the
read flops behind two banks' data gates (133 sinks from 2.69 to 3.0 ns),
the late ones the bank address, data and read-word flops (313 sinks from
3.43 to 3.53 ns). The scripts that tap the core tree for the banks and the
gated branches aim at the core flops' mean as the placement estimate gives
it at the tree stage, 1.68 ns. Routed, that mean came to 2.14 ns, while the
short taps high in the tree grew by about 0.1 ns, so the banks and their
read flops ended about 0.45 ns before the mean.

Attempts
--------

Each attempt aims the taps a fixed lag past the estimated mean
(``CORE_TREE_ROUTING_LAG``). Runs 43 and 44 also hold the lane pins' nets
from repair, which changes no clock.

.. list-table::
   :header-rows: 1

   * - run
     - taps aimed late
     - partition spread
     - skew, both levels
     - earliest and latest sinks
   * - 41
     - none
     - 0.795 ns
     - 0.846 ns
     - bank pins, bank flops
   * - 42 (four threads)
     - every gated branch and bank, 0.35 ns
     - 0.775 ns
     - 0.806 ns
     - bank pin, pipe-gated flops
   * - 43
     - banks and read-flop gates, 0.3 ns
     - 0.462 ns
     - 0.663 ns
     - the top's transpose bank pins (2.82 ns), read flops (3.49 ns)
   * - 44
     - banks and read-flop gates, 0.15 ns
     - 0.671 ns
     - 0.713 ns
     - read flops of one bank early, of another late

Each setting builds another tree, so the lag does not move the sinks as a
whole. Run 43's setting is kept. At the fast corner every run passes (0.33
ns). Insertion passes at 3.49 ns against 5.9.

Later runs
----------

Runs 45 and 46 keep run 43's setting and change only the lane inputs (a 1x
buffer on each lane pin, then the Q branch's balance). They read 0.517 and
0.511 ns at slow, 0.225 and 0.221 ns at fast, within the 0.6 ns. The
partition's own spread fell to 0.41 ns in both, with the top's sinks between
its earliest and latest. The check passes on the released layout, but its
margin rests on the tree that each run builds: runs 42 to 44 show that a
small change elsewhere can move the skew by 0.15 ns. A tap chosen on routed
parasitics, after global routing, would make it robust; we have not
written it.

Taps chosen on the routed wires
-------------------------------

The banks' and gates' taps are now chosen in two steps. The tree stage aims
every bank clock and every gated branch ``CLOCK_TAP_LEAD`` (0.15 ns) before
the core flops' mean as the placement estimates it, so that routing leaves
them early. After detailed routing a scripted stage
(``flow/scripts/chan_route_clock.tcl``) extracts the layout, measures the
ungated core flops' mean and each group, and puts buffers (1x, 2x or 4x) in
front of each gate's clock pin and each bank clock pin, one at a time, until
the group's mean comes nearest the flops' mean, or that mean less
``BANK_CLOCK_ADVANCE`` for a bank pin. The changed nets are routed again, and
up to two more rounds on the new extraction mend the estimate, taking out a
buffer of an earlier round where the group came late. The same stage at the
top (``flow/scripts/top_route_clock.tcl``) sets the delay in front of the
top's own tree, and then of each top bank pin, so that the top's flops meet
the middle of the partition's range of sinks. The partition writes that
range in its final report, counted from the loads of its ``core_clk`` pin
with the pin driven by the top's branch buffer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition spread
     - skew, both levels, slow (fast)
   * - 47
     - release 1.0, taps from the placement estimate
     - 0.468 ns
     - 0.511 ns (0.221 ns)
   * - 48
     - partition only, first routed stage; the bank pins' buffers stood at
       the bank's origin, outside its read flop strip
     - 0.61 ns (nominal RC, partition alone)
     - not run
   * - 49
     - buffers beside the pin's driver, in its strip; pipe gates aimed early
       too; the top's stage only added delay and its first estimate left the
       top's flops 0.2 ns late
     - 0.24 ns (nominal RC, partition alone)
     - not run
   * - 50
     - rounds may take buffers out; the top's flops met the partition's
       range as read with the constraints' 4x driving cell on ``core_clk``
     - 0.256 ns
     - 0.592 ns (0.253 ns)
   * - 51
     - the partition's range counted from its pin's loads, the pin driven by
       the top's 8x branch buffer
     - 0.256 ns
     - 0.308 ns (0.139 ns)
   * - 52
     - the partition's routed hold margin 0.08 ns
     - 0.257 ns
     - 0.300 ns (0.142 ns)

In run 50 the partition's own session read its core flops 0.4 ns later than
flat timing did. The constraints' 4x driving cell gives the pin's net a slew
of 0.53 ns, and the tree's first buffer switched 0.74 ns after the pin, where
flat timing has it 0.35 ns after the top's branch buffer. The top's flops
then came 0.35 ns after the partitions' in flat timing.

Run 52, clock budget at slow with max RC, against run 47:

::

   run 47   level        registers bank_pins earliest_ns  latest_ns  spread_ns
            garfish_top       2689         9      2.881      3.239      0.358
            u_chan0           2553         4      2.853      3.321      0.468
            all              12901        25      2.810      3.321      0.511
   run 52   garfish_top       2689         9      3.017      3.203      0.186
            u_chan0           2553         4      3.061      3.317      0.257
            all              12901        25      3.017      3.317      0.300

In run 47 the earliest sink was a butterfly flop of ``u_chan2`` (2.810 ns)
and the latest a read flop behind the data gate of set 0, bank 0 of
``u_chan0`` (3.321 ns). In run 52 the earliest is the B clock of the top's
transpose bank 3 (3.017 ns), which leads the top's flops by
``BANK_CLOCK_ADVANCE``, and the latest a butterfly flop of ``u_chan3``
(3.317 ns) on the ungated tree. The partition's spread is now the ungated
tree's own, and every gated group and bank lies inside it: the data gates'
read flops within 0.06 ns of the flops' mean, the bank pins within 0.05 ns of
their aim, as the stage's log gives them at nominal RC.

Insertion is 3.317 ns at slow (5.9 allowed). Flat timing of run 52: setup
+0.149 ns at slow, hold +0.264 ns at slow and +0.054 ns at fast. In run 51
the fast hold was +0.023 ns, at the banks' data inputs, which the
partition's repair had held to 0.05 ns alone. Its routed hold margin went to
0.08 ns for run 52.

Other layouts
-------------

Runs 53 to 58 changed the partition's repairs and, in run 54, the placement
density of both levels, so each built another tree. The routed stage brought
every one within the aim of 0.45 ns at slow:

.. list-table::
   :header-rows: 1

   * - run
     - what differs from run 52
     - partition spread
     - skew, slow (fast)
   * - 53
     - hold margin 0.15 ns, capacitance and slew margins in every repair
     - 0.297 ns
     - 0.358 ns (0.172 ns)
   * - 54
     - run 53's settings, both levels placed at a density of 0.66
     - 0.352 ns
     - 0.400 ns (0.161 ns)
   * - 55
     - capacitance margin in every repair, hold margin 0.12 ns
     - 0.264 ns
     - 0.339 ns (0.158 ns)
   * - 56
     - capacitance margin on the routed nets only
     - not kept
     - 0.330 ns (0.137 ns)
   * - 57
     - both limit margins on the routed nets, after the routed repair
     - not kept
     - 0.309 ns (0.143 ns)
   * - 58
     - the same before the routed repair (the released settings)
     - 0.257 ns
     - 0.350 ns (0.148 ns)

Runs 53 to 57 failed on other grounds (runs table), not on the clock. In
run 54, with its wider tree, the ungated flops alone spread over 0.35 ns.
The stage does not shorten the ungated tree, so that spread is what is left
to a later change. In run 58 the earliest sinks are the top's bank pins,
0.1 ns ahead of the top's flops by design, at 2.971 ns, and the latest a
butterfly flop of ``u_chan0`` at 3.321 ns.
