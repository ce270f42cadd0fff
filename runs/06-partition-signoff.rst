Partition sign-off
==================

The routed partition of run 15 went through a whole run of the sign-off
command, every check at the three corners and in both modes. It took 23
minutes, most of it in the kit's DRC deck.

.. code-block:: text

   PASS  size, structure, placement, antenna, grid, bench, equiv, macros,
         coverage, parasitics, corners, slack, constrained, clocks, exceptions,
         sdc, routing, lvs, gatesim, rtl, power, ir, mutants, drc, goals
   FAIL  crossings    unlisted/func: 292 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/slow_1p08V_125C: 7 pins over; worst
                      u_data_gate.u_cell/SCE 2.805 ns (at most 2.507)
                      port_buffers: scan_in meets logic with no buffer
   ERROR record       runs/signoff.csv has no row for garfish_chan
   SIGNOFF FAIL garfish_chan: 27 passed; failed: crossings, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - +0.443 ns
   * - hold slack, worst (fast, both modes)
     - +0.059 ns
   * - shift setup, slow
     - +5.85 ns
   * - power on the workload
     - 17.3 mW
   * - static IR drop
     - 0.06% (limit 1.5%)
   * - coverage, lines and branches
     - 97.8% and 96.2%
   * - mutants, all and control
     - 93% and 70%
   * - router violations, DRC, LVS
     - 0, clean, clean

The crossings were then listed by scheme, each with its reason, from the
command's own draft. The seven slow pins were on ``test_mode``, which both
modes hold constant, so the flow's repair never saw a slew there; the stitch
now repairs that net once with it freed. A repair step had also taken away the
``scan_in`` port buffer, which is now kept. After these, the
electrical, crossings and structure checks passed on the rerouted partition
(run 16).

Run 16 moved the clock tree with its placement. Its whole run, with
``--record``, passed 28 checks and failed only ``clocks``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/adc_clk: 0.63949 ns (at most 0.6),
        u_lane_rx.capture_q[1]$_DFF_N_/CLK at 0.4472, mean 1.087
   fail slew/func/typ_1p20V_25C: 230.11 ps (at most 150),
        u_engine.u_banks.g_set[1].g_bank[1].u_sram.data_out[38]$_DFF_P_/CLK;
        29 of 2966 pins over
   SIGNOFF FAIL garfish_chan: 28 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup slack (ns)
     - +0.443
     - +0.097
   * - hold slack (ns)
     - +0.059
     - +0.033
   * - clock-pin slew at typical (ps)
     - 145
     - 230
   * - sign-off's clock skew figure (ns)
     - 1.22
     - 1.52
   * - power (mW)
     - 17.3
     - 17.1

The port-skew item is the Q capture flops' own branch, which is early on
purpose (DR-03); they are now listed as registers clocked apart for pin timing.
A clocks-only run on the same layout then read ``OPEN clocks 14 of 16 items
passed``, the two slew items being the pending ones.
The slew item stays in the pending list. The reroute also cost 0.35 ns of
setup, so the next tree run has to bound the leaves' size and keep run 15's
figures; ``runs/signoff.csv`` holds run 16's figures as recorded.
