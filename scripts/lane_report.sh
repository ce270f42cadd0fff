#!/usr/bin/env bash
set -uo pipefail

corners=${*:-slow fast}
out=${LANE_OUT:-build/lanes}
run=${FLAT_RUN:?the layout tool command}
mkdir -p "$out/logs"
status=0

for corner in $corners; do
  report=$out/lane_report_$corner.txt
  log=$out/logs/report_$corner.log
  rm -f "$report"

  # FLAT TIMING
  FLAT_MODE=func FLAT_CORNER=$corner FLAT_SDC=constraints/garfish_top_flat_func.sdc FLAT_REPORT=$report \
    $run scripts/lane_report.tcl > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] && ! grep -q "^result $corner: FAIL" "$report" 2>/dev/null; then
    echo "result $corner: FAIL (the timing run stopped with code $code, see $log)" >> "$report"
  fi

  # A corner passes only on a clean exit and its own result line.
  grep "^lane [0-9]\|^could not time\|^result" "$report"
  if [ $code -ne 0 ] || ! grep -q "^result $corner: PASS" "$report"; then
    status=1
  fi
done

exit $status
