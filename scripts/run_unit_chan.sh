#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/chan/unit
mkdir -p "$out"
cd "$root"

units="rtl/garfish_pkg.sv rtl/dechirp.sv rtl/peak_interp.sv rtl/cordic_phase.sv rtl/bin_out.sv"

# Lint of the units, except the package's parameters that other modules use
for unit in dechirp peak_interp cordic_phase bin_out chan_ctrl; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$unit" rtl/garfish_pkg.sv "rtl/$unit.sv"
done

verilator --binary --timing -j 4 \
  --top-module chan_dsp_tb -Mdir "$out/obj" -o chan_dsp_tb \
  $units tests/unit/chan_dsp_tb.sv > "$out/build.log"

for seed in ${SEEDS:-1 2 3}; do
  "$out/obj/chan_dsp_tb" +seed="$seed"
done
