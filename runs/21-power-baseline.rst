Release 1.3 baseline: power on the sustained-pulse window
=========================================================

Release 1.2's sign-off power (12.0 mW for the partition, 67.3 mW for the
chip) is an average over the whole workload run. Two thirds of that run is
the start-up: the reset, the identity reads and the replica load over the
ring, during which the core is idle. The sustained case is the run's eight
sustained pulses, in which the core clock runs at its full rate and every
unit does its share of each pulse.

Run 62 is the sign-off command's power and ir checks on release 1.2's
layouts (a clean checkout of ``063a542``, the layouts of run 61), with the
window of ``signoff/garfish_chan_eco_window.toml`` and
``signoff/garfish_top_eco_window.toml``, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/garfish_chan_eco_window.toml --only power,ir -j 4 --out build/signoff/base_chan_window
   signoff run signoff/garfish_top_eco_window.toml --only power,ir -j 4 --out build/signoff/base_top_window

Release 1.2's sign-off configurations and their record stay as they are.

The window
----------

The workload run starts the chip, loads the replica, runs one pulse, and
then triggers eight sustained pulses one pulse interval apart. The window
runs from the first sustained trigger (239,118.625 ns) to eight intervals
of 1,959 cycles at 6.45 ns later (340,203.025 ns), 101.08 us of the run's
358.3 us. The times are the testbench's own: ``make power-window`` runs the
workload with a monitor that prints each trigger's time
(``scripts/power_window.sv``), and fails if a configuration's window differs
from them (``make power-window-bad``: a copy with the end one cycle late
fails).

The top takes each partition's power from the partition's signed-off run,
which for release 1.2 is the whole-run average. Its window configuration
therefore states the partition's window figure (``macro_mw``), 29.129 mW
from the partition's run above.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - partition
     - top, own cells
     - chip
   * - total
     - 29.13
     - 30.77
     - 147.28
   * - internal
     - 22.43
     - 22.30
     -
   * - switching
     - 6.69
     - 8.47
     -
   * - leakage
     - 0.006
     - 0.005
     -
   * - clock (tree and gates)
     - 5.26
     - 8.06
     - 29.1
   * - sequential
     - 13.59
     - 17.34
     - 71.7
   * - combinational
     - 4.59
     - 1.23
     - 19.6
   * - macro (SRAM)
     - 5.70
     - 0.90
     - 23.7
   * - pad
     - 0
     - 3.24
     - 3.24
   * - IR drop
     - 0.062% (0.75 mV)
     - 1.137% (13.6 mV)
     -

The chip is the top's figure: its own cells and the four partitions at
29.13 mW each. On the whole run the same layouts gave 12.0 and 67.3 mW
(run 61).

Power by unit
-------------

From the power check's per-instance table (``power/instances.tsv``).
Registers and macros keep their unit's name; the synthesized logic between
them does not, and stands as one row.

.. list-table::
   :header-rows: 1

   * - partition unit
     - mW
     - share
   * - transform engine (``u_engine``): banks 5.70, butterflies 3.19, bank ports and read words 2.41, twiddle 0.35
     - 12.80
     - 43.9%
   * - clock tree and gate buffers
     - 5.18
     - 17.8%
   * - logic between registers, fill and taps
     - 4.87
     - 16.7%
   * - peak search (``u_peak``)
     - 2.14
     - 7.3%
   * - dechirp (``u_dechirp``)
     - 1.19
     - 4.1%
   * - node registers (``u_regs``)
     - 0.71
     - 2.4%
   * - sample FIFO, pulse control, read-out, CORDIC, lane
     - 2.11
     - 7.3%

.. list-table::
   :header-rows: 1

   * - top unit
     - mW
     - share
   * - spatial transform (``u_spatial_fft``)
     - 11.07
     - 36.0%
   * - clock tree
     - 8.05
     - 26.2%
   * - transpose buffer (``u_transpose_buf``)
     - 2.94
     - 9.5%
   * - ring output pads
     - 2.98
     - 9.7%
   * - chip registers (``u_top_regs``)
     - 1.62
     - 5.3%
   * - pulse sequencer (``u_pulse_seq``)
     - 1.23
     - 4.0%
   * - angle fit (``u_angle_interp``)
     - 0.94
     - 3.1%
   * - logic, replica broadcast, ring node, other pads
     - 1.94
     - 6.3%

Largest consumers
-----------------

1. The top's spatial transform, 11.07 mW (1,758 registers). Its seven
   pipeline stages have no enable and take every core clock, but a vector
   passes through them only during the sweep of 256 bins at the end of a
   pulse: the pipeline holds a vector in 2,104 of the window's 15,672 core
   cycles (13.4%). The other 86.6% of its clock power moves nothing.
2. The partitions' registers outside the butterflies, about 7.1 mW each.
   The peak search (356 registers, 2.14 mW) works on the read-out's 256
   bins and then on its division, 13.8% of the window; the dechirp (197
   registers, 1.19 mW) on the captured samples, 40.6%; the held results
   (97 registers) load once a pulse; the CORDIC and read-out registers
   likewise wait most of each pulse. Their registers have enables, but the
   clock still reaches every flop. The bank port registers (156, 1.29 mW)
   load the next address, data and mask in every cycle, although a bank
   reads them only with an access (55.9% of cycles), and the read words
   (140, 1.12 mW) take the banks' outputs in every cycle, although a word
   is used only four cycles after a request (40.6%).
3. The clock trees, 5.18 mW in each partition and 8.05 mW at the top.
   Every leaf of these trees toggles in every cycle, so the tree's power
   follows the registers above: a leaf that feeds only idle flops costs as
   much as one that feeds busy ones.

The banks themselves (5.70 mW) draw power only on an access: their enable
is low in every cycle without a read or write, and the kit's views give no
clock power then. Their figure follows the transform's reads and writes.
The ring output pads (2.98 mW) follow the ring's traffic.

Planned fixes
-------------

Each fix gates the clock of registers that would otherwise take it
without changing, or that take values which nothing reads. The share of
the window in which each gate is open was measured on the patched RTL's
workload run (``scripts/gate_duty.sv``); the saving is the registers'
window power times the share in which the gate is closed, an upper bound
for the registers themselves, to which the clock leaves behind each gate
add.

.. list-table::
   :header-rows: 1

   * - fix
     - registers
     - window power (mW)
     - open
     - saving (mW)
   * - spatial transform: data stages gated while no vector is in them
     - 1,532
     - 9.78
     - 13.4%
     - 8.47
   * - peak search gated outside bins, search and division
     - 356
     - 2.14
     - 13.8%
     - 1.84 a partition
   * - dechirp gated outside samples in flight
     - 197
     - 1.19
     - 40.6%
     - 0.71 a partition
   * - read words and bank select gated outside requests in flight
     - 140
     - 1.12
     - 40.6%
     - 0.67 a partition
   * - bank port registers gated outside accesses
     - 156
     - 1.29
     - 55.9%
     - 0.57 a partition
   * - held results gated outside a result load
     - 97
     - 0.56
     - 0.1%
     - 0.56 a partition
   * - read-out, CORDIC and twiddle registers gated while idle
     - 173
     - 1.13
     - 13.4%, 0.8%, 29.8%
     - 0.97 a partition
   * - angle fit and transpose write registers gated while idle
     - 323
     - 1.94
     - 0.6%, 13.1%
     - 1.80
   * - clock leaves behind the gates
     -
     -
     -
     - not estimated here

Together the register savings come to about 5.3 mW a partition and 10.3
mW at the top, 31.5 mW of the chip's 147.28 (21%), before the leaves. The
gates need a clock tree behind each of them, and the flow must bring their
flops to the ungated flops' latency, which the partition's tree stage did
only for the six gates that release 1.1 already had.
