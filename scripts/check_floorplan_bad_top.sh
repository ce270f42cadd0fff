#!/usr/bin/env bash
# Runs the floorplan check on broken copies of the placed top and passes
# only if it fails each: one scan flop's chain input cut; the trigger
# synchroniser's two stages exchanged in their chain; and its first stage
# renamed as a plain flop (scripts/floorplan_bad_sync.tcl writes the last
# two, with the check's own program and LEFS).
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

# The check's program without its script runs the copy's script.
runner=("${@:1:$#-1}")
for break in order name; do
  bad=$out/placed_$break.def
  BREAK=$break DEF=$def BAD_DEF=$bad "${runner[@]}" scripts/floorplan_bad_sync.tcl > "$out/copy_$break.log" 2>&1 \
    || { tail -5 "$out/copy_$break.log"; exit 1; }
  grep "Broken copy" "$out/copy_$break.log"
  if DEF=$bad "$@" > "$out/check_$break.log" 2>&1; then
    echo "floorplan check passed the copy with the trigger synchroniser broken ($break)"
    exit 1
  fi
  case $break in
    order) grep -E "FAIL  chain[45]/first_stages" "$out/check_$break.log" ;;
    name)  grep -E "FAIL  sync/trigger" "$out/check_$break.log" ;;
  esac
done
echo "floorplan check fails both copies with the trigger synchroniser broken, as it should"
