#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/build/toprtl/unit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL \
  --top-module top_dsp_tb \
  --Mdir obj \
  "$root/rtl/garfish_pkg.sv" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/sram_256x32.sv" \
  "$root/rtl/sram_2p_256x32.sv" \
  "$root/rtl/replica_bcast.sv" \
  "$root/rtl/transpose_buf.sv" \
  "$root/rtl/pulse_seq.sv" \
  "$root/rtl/spatial_fft.sv" \
  "$root/rtl/angle_interp.sv" \
  "$root/tests/unit/top_dsp_tb.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > build.log 2>&1 || { cat build.log; exit 1; }

./obj/Vtop_dsp_tb | tee run.log
grep -Eq '^[0-9]+ passed, 0 failed$' run.log
