{
  "top": "garfish_top",
  "files": [
    "build/release/src/rtl/garfish_pkg.sv",
    "build/release/src/rtl/clock_gate.sv",
    "build/release/src/rtl/clock_mux.sv",
    "build/release/src/rtl/edge_trim.sv",
    "build/release/src/rtl/sync_2ff.sv",
    "build/release/src/rtl/reset_sync.sv",
    "build/release/src/rtl/lane_rx.sv",
    "build/release/src/rtl/cdc_fifo.sv",
    "build/release/src/rtl/ring_node.sv",
    "build/release/src/rtl/chan_regs.sv",
    "build/release/src/rtl/sram_64x64.sv",
    "build/release/src/rtl/twiddle_rom.sv",
    "build/release/src/rtl/fft_bfly.sv",
    "build/release/src/rtl/fft_banks.sv",
    "build/release/src/rtl/fft_ctrl.sv",
    "build/release/src/rtl/fft_engine.sv",
    "build/release/src/rtl/dechirp.sv",
    "build/release/src/rtl/peak_interp.sv",
    "build/release/src/rtl/cordic_phase.sv",
    "build/release/src/rtl/bin_out.sv",
    "build/release/src/rtl/chan_ctrl.sv",
    "build/release/src/rtl/garfish_chan.sv",
    "build/release/src/rtl/sram_256x32.sv",
    "build/release/src/rtl/sram_2p_256x32.sv",
    "build/release/src/rtl/pad_in.sv",
    "build/release/src/rtl/pad_out.sv",
    "build/release/src/rtl/replica_bcast.sv",
    "build/release/src/rtl/transpose_buf.sv",
    "build/release/src/rtl/spatial_fft.sv",
    "build/release/src/rtl/angle_interp.sv",
    "build/release/src/rtl/pulse_seq.sv",
    "build/release/src/rtl/top_regs.sv",
    "build/release/src/rtl/garfish_top.sv"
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
      "build/release/src/model/garfish_model_pkg.sv",
      "build/release/src/tb/next_chip_node.sv",
      "build/release/src/tb/garfish_tb.sv"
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
  "model": "build/release/src/model/garfish_model_pkg.sv",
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
