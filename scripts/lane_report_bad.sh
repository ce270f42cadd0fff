#!/usr/bin/env bash
set -uo pipefail

make=${MAKE:-make}
top_def=${TOP_DEF:-build/garfish_top/placed.def}
out=build/lanes/bad
mkdir -p "$out"
failures=0

# Each case reads its level from the DEF alone, in a views folder of its own.
lanes() {
  local case=$1
  shift
  $make --no-print-directory lanes FLAT_CORNERS=slow FLAT_VIEWS=$out/$case/views LANES_BUILD=$out/$case "$@" \
    > "$out/$case.log" 2>&1
}

# MISSING DEF
if lanes missing FLAT_CHAN_DEF=$out/missing.def FLAT_CHAN_NETLIST= FLAT_CHAN_SPEF=; then
  echo "lane report passed without a partition DEF"
  failures=$((failures + 1))
elif ! grep -q "no DEF at '$out/missing.def'" "$out/missing.log"; then
  echo "lane report failed without a partition DEF but did not name it"
  failures=$((failures + 1))
else
  echo "lane report fails without a partition DEF, as it should"
fi

# CUT LANE WIRE
# Lane 1 loses the wire from its adc1_data[4] pad to the partition pin, so
# two of its capture flops can no longer be found. The other lanes keep all
# twenty.
cut_def=$out/cut_top.def
sed 's/ ( u_chan1 adc_data\[4\] )//' "$top_def" > "$cut_def"
if cmp -s "$top_def" "$cut_def"; then
  echo "could not make the cut copy of the top"
  exit 1
fi
lanes cut FLAT_TOP_DEF=$cut_def FLAT_TOP_NETLIST= FLAT_TOP_SPEF=
code=$?
report=$out/cut/lane_report_slow.txt
if [ $code -eq 0 ]; then
  echo "lane report passed a lane with a cut data wire"
  failures=$((failures + 1))
elif ! grep -q "^lane 1 slow: flops 18 of 20 (9 rising) FAIL" "$report"; then
  echo "lane report did not find lane 1 short of two capture flops"
  failures=$((failures + 1))
elif [ "$(grep -c "^lane [023] slow: flops 20 of 20 (10 rising) pass" "$report")" -ne 3 ]; then
  echo "lane report lost capture flops of the lanes that were not cut"
  failures=$((failures + 1))
else
  echo "lane report fails a lane with a cut data wire, as it should"
fi

exit $((failures > 0))
