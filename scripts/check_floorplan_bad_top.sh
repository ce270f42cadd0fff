#!/usr/bin/env bash
# Runs the floorplan check on a copy of the placed top with one scan flop's
# chain input cut, and passes only if the check fails a chain there.
set -euo pipefail
def=$1
shift
out=build/garfish_top/floorplan_bad
bad=$out/placed.def
mkdir -p "$out"
awk '/^NETS / { nets = 1 } nets && !done && / SCD \)/ { sub(/\( [^ ]+ SCD \)/, ""); done = 1 } { print }' "$def" > "$bad"
if cmp -s "$def" "$bad"; then
  echo "could not make the bad copy"
  exit 1
fi
if DEF=$bad "$@" > "$out/check.log" 2>&1; then
  echo "floorplan check passed a cut scan chain"
  exit 1
fi
grep -E "FAIL  chain[45]/complete" "$out/check.log"
grep -q "FAIL  chains/top_flops" "$out/check.log"
echo "floorplan check fails a cut scan chain, as it should"
