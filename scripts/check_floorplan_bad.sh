#!/usr/bin/env bash
# Runs the floorplan check on a copy of the placed partition with one bank
# turned to face the edge, and passes only if the check fails there.
set -euo pipefail
def=$1
shift
bad=build/floorplan_bad/placed.def
mkdir -p "$(dirname "$bad")"
awk '/RM_IHPSG13_1P_64x64/ && !done { sub(/\) N ;/, ") S ;"); sub(/\) FS ;/, ") FN ;"); done = 1 } { print }' "$def" > "$bad"
if cmp -s "$def" "$bad"; then
  echo "could not make the bad copy"
  exit 1
fi
if DEF=$bad "$@" > build/floorplan_bad/check.log 2>&1; then
  echo "floorplan check passed a bank facing the edge"
  exit 1
fi
grep -q "FAIL  orientation" build/floorplan_bad/check.log
echo "floorplan check fails a bank facing the edge, as it should"
