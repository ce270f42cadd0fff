{
  "top": "garfish_top",
  "files": [
    "rtl/garfish_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/edge_trim.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_rx.sv",
    "rtl/cdc_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/chan_regs.sv",
    "rtl/sram_64x64.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_bfly.sv",
    "rtl/fft_banks.sv",
    "rtl/fft_ctrl.sv",
    "rtl/fft_engine.sv",
    "rtl/dechirp.sv",
    "rtl/peak_interp.sv",
    "rtl/cordic_phase.sv",
    "rtl/bin_out.sv",
    "rtl/chan_ctrl.sv",
    "rtl/garfish_chan.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/replica_bcast.sv",
    "rtl/transpose_buf.sv",
    "rtl/spatial_fft.sv",
    "rtl/angle_interp.sv",
    "rtl/pulse_seq.sv",
    "rtl/top_regs.sv",
    "rtl/garfish_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "adc0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc2_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc3_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "garfish_tb",
    "files": [
      "model/garfish_model_pkg.sv",
      "tb/next_chip_node.sv",
      "tb/garfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strong",
      "+test=lanes",
      "+test=fifo_resets",
      "+test=lost_lane",
      "+test=overrun",
      "+test=disabled",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=extremes",
      "+test=domains",
      "+test=ring_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/garfish_model_pkg.sv",
  "macros": [
    "garfish_chan",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/garfish_top/config.mk",
    "sdc": [
      "constraints/garfish_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}