#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/chaninfra
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
mkdir -p "$out"
cd "$root"

rtl_files="rtl/garfish_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv"
rtl_files="$rtl_files rtl/lane_rx.sv rtl/cdc_fifo.sv rtl/ring_node.sv rtl/chan_regs.sv"
modules="sync_2ff reset_sync clock_gate clock_mux lane_rx cdc_fifo ring_node chan_regs"
kit_models="-v $kit/verilog/sg13g2_stdcell.v -v $kit/verilog/sg13g2_udp.v"
passed=0
failed=0

report() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (log in $3)"
  fi
}

# LINT WAIVERS
# The kit's cell models are not ours to lint. The package holds constants for
# every unit, and the partition registers use only bit 0 of written data.
cat > "$out/waivers.vlt" <<WAIVERS
\`verilator_config
lint_off -file "$kit/verilog/*"
lint_off -rule UNUSEDPARAM -file "*/garfish_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/chan_regs.sv" -match "*reg_wdata*"
WAIVERS

# LINT
for module in $modules; do
  log=$out/lint_$module.log
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timing --timescale 1ns/1ps \
    "$out/waivers.vlt" $rtl_files $kit_models --top-module "$module" > "$log" 2>&1
  report "lint $module" $? "$log"
done

# PARSE
for module in $modules; do
  log=$out/parse_$module.log
  yosys -q -l "$log" -p "read_liberty -lib $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    read_slang $rtl_files --top $module; hierarchy -check -top $module; proc; check -assert" > /dev/null 2>&1
  report "parse $module" $? "$log"
done

# SIMULATION
# Each run lists the bench, its name and its plusargs.
runs="lane_fifo_tb nominal +seed=1
lane_fifo_tb phase_shifted +lane_ps=20011 +core_ps=6449 +phase_ps=7300 +seed=2
lane_fifo_tb slow_core +lane_ps=19990 +core_ps=6470 +phase_ps=13100 +seed=3
lane_fifo_tb equal_clocks +lane_ps=20000 +core_ps=20003 +phase_ps=5000 +seed=4
ring_node_tb nominal +seed=1
ring_node_tb reseeded +seed=7"

for bench in lane_fifo_tb ring_node_tb; do
  build=$out/$bench
  log=$out/build_$bench.log
  verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4 \
    -Mdir "$build" -o "$bench" $rtl_files $kit_models "tests/unit/$bench.sv" \
    --top-module "$bench" > "$log" 2>&1
  report "build $bench" $? "$log"
done

while read -r bench name plusargs; do
  log=$out/run_${bench}_$name.log
  seed=${plusargs##*+seed=}
  if [ -x "$out/$bench/$bench" ]; then
    timeout 120 "$out/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" $plusargs > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" != "BENCH PASS" ]; then
      status=1
    fi
    if grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      status=1
    fi
  else
    status=1
  fi
  report "run $bench $name" $status "$log"
done <<< "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
