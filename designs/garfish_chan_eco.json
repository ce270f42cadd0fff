{
  "top": "garfish_chan",
  "files": [
    "build/eco/src/rtl/garfish_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/edge_trim.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/cdc_fifo.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/chan_regs.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/twiddle_rom.sv",
    "build/eco/src/rtl/fft_bfly.sv",
    "build/eco/src/rtl/fft_banks.sv",
    "build/eco/src/rtl/fft_ctrl.sv",
    "build/eco/src/rtl/fft_engine.sv",
    "build/eco/src/rtl/dechirp.sv",
    "build/eco/src/rtl/peak_interp.sv",
    "build/eco/src/rtl/cordic_phase.sv",
    "build/eco/src/rtl/bin_out.sv",
    "build/eco/src/rtl/chan_ctrl.sv",
    "build/eco/src/rtl/garfish_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "adc_clk",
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
      "build/eco/src/rtl/sram_256x32.sv",
      "build/eco/src/rtl/sram_2p_256x32.sv",
      "build/eco/src/rtl/pad_in.sv",
      "build/eco/src/rtl/pad_out.sv",
      "build/eco/src/rtl/replica_bcast.sv",
      "build/eco/src/rtl/transpose_buf.sv",
      "build/eco/src/rtl/spatial_fft.sv",
      "build/eco/src/rtl/angle_interp.sv",
      "build/eco/src/rtl/pulse_seq.sv",
      "build/eco/src/rtl/top_regs.sv",
      "build/eco/src/rtl/garfish_top.sv",
      "build/eco/src/model/garfish_model_pkg.sv",
      "build/eco/src/tb/next_chip_node.sv",
      "build/eco/src/tb/garfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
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
  "model": "build/eco/src/model/garfish_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/garfish_chan/config.mk",
    "sdc": [
      "constraints/garfish_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
