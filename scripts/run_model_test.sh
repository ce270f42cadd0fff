#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/bench/model_test"
mkdir -p "$work"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal \
  --top-module model_tb --Mdir "$work/obj" \
  model/garfish_model_pkg.sv tests/unit/model_tb.sv > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log"
  echo "model test: build failed"
  exit 1
}

"$work/obj/Vmodel_tb" +verilator+quiet > "$work/run.log" 2>&1 || true
grep -v '^- ' "$work/run.log"
if ! grep -qx "MODEL PASS" "$work/run.log" || grep -q "FAIL" "$work/run.log"; then
  echo "model test: failed"
  exit 1
fi
