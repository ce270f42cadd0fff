#!/usr/bin/env bash
# Runs the route check on a copy of the final report with one negative slack,
# and passes only if the check fails there.
set -uo pipefail
reports=$1
logs=$2
bad=build/route_bad
mkdir -p "$bad"
cp "$reports/5_route_drc.rpt" "$bad/"
awk '/^core_clk / && !done { $0 = "core_clk                               -0.12"; done = 1 } { print }' \
  "$reports/6_modes.rpt" > "$bad/6_modes.rpt"
if scripts/check_route.sh "$bad" "$logs" > "$bad/check.log" 2>&1; then
  echo "route check passed a negative slack"
  exit 1
fi
grep -q "FAIL  slack" "$bad/check.log" || { echo "route check failed for another reason"; exit 1; }
echo "route check fails a negative slack, as it should"
