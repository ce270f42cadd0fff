#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/bench/verilator"
design="$root/designs/garfish_top.json"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

# OPTIONS
# --random SEED starts every register and memory at random values. Runs named
# on the command line replace those of the design file. BENCH_MODELS adds model
# files, such as cells not yet modelled in tb/models.
random_start=""
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --random) random_start="+verilator+rand+reset+2 +verilator+seed+$2"; shift 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

# SOURCES
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
models=(tb/models/*.v
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
if [ -n "${BENCH_MODELS:-}" ]; then
  models+=($BENCH_MODELS)
fi
bench=(model/garfish_model_pkg.sv tb/next_chip_node.sv tb/garfish_tb.sv)

# BUILD
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module garfish_tb --Mdir "$work/obj" -o bench \
  -Irtl "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || {
  grep -m 5 "%Error" "$work/build.log" || tail -n 20 "$work/build.log"
  echo "bench: build failed, see $work/build.log"
  exit 1
}

# RUNS
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $random_start $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    printf "%-24s PASS %6.1f s\n" "$name" "$seconds"
  else
    printf "%-24s FAIL %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 -e ERROR -e '%Error' "$log" || echo "$verdict")"
    failed=1
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done
exit $failed
