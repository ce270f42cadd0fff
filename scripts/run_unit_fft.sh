#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/fft/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
mkdir -p "$out"

# The kit's models are not ours to lint, and the package holds constants of
# other units.
cat > "$out/waivers.vlt" <<'EOF'
`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_1P_*.v"
lint_off -rule UNUSEDPARAM -file "*garfish_pkg.sv"
EOF

design=(
  rtl/clock_gate.sv
  rtl/sram_64x64.sv
  rtl/twiddle_rom.sv
  rtl/fft_bfly.sv
  rtl/fft_banks.sv
  rtl/fft_ctrl.sv
  rtl/fft_engine.sv
)

# FUNCTIONAL selects the SRAM model without timing checks.
kit=(
  +define+FUNCTIONAL
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

cd "$root"

# TWO UNITS AND ONE
# Each build takes a copy of the package with its BUTTERFLIES.
status=0
for units in 2 1; do
  build=$out/units_$units
  mkdir -p "$build"
  sed -E "s/(BUTTERFLIES += )[0-9]+;/\1$units;/" rtl/garfish_pkg.sv > "$build/garfish_pkg.sv"
  grep -q "BUTTERFLIES = $units;" "$build/garfish_pkg.sv"

  verilator --lint-only -Wall --timescale 1ns/1ps --top-module fft_engine \
    "$out/waivers.vlt" "$build/garfish_pkg.sv" "${design[@]}" "${kit[@]}"

  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module fft_engine_tb -Mdir "$build/obj" -o fft_engine_tb \
    "$out/waivers.vlt" "$build/garfish_pkg.sv" "${design[@]}" "${kit[@]}" \
    tests/unit/fft_engine_tb.sv > "$build/build.log" 2>&1 || {
      tail -40 "$build/build.log"
      exit 1
    }

  run_status=0
  "$build/obj/fft_engine_tb" "+seed=$seed" +verilator+error+limit+100 > "$build/sim.log" 2>&1 || run_status=$?
  grep -v "^- " "$build/sim.log" | head -60
  if [ $run_status -ne 0 ] || ! grep -q "^PASS" "$build/sim.log" || grep -q "%Error" "$build/sim.log"; then
    echo "FAIL: FFT engine unit test with $units butterfly units"
    status=1
  fi
done

exit $status
