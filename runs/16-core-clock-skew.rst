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
