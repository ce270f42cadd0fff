#!/usr/bin/env bash
# Runs every landing check in turn and fails at the end if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s"
  fi
}

# An own check that fails passes here only while signoff/pending lists it
# under its key, as a known miss with its figure.
listed() {
  local key=$1
  shift
  if "$@"; then
    return 0
  fi
  if grep -q "^$key " signoff/pending 2>/dev/null; then
    echo "listed miss: $(grep "^$key " signoff/pending)"
    return 0
  fi
  return 1
}

# SOURCES AND BENCHES
# These need no layout, so they run beside the layout steps, in two
# processes of their own with their own logs: release 1.1's sources, and
# release 1.2's patched copy. Each takes four jobs, which with the layout's
# eight threads fills the machine.
function_checks() {
  step lock make lock
  step unit make unit
  step outputs make outputs-four-state
  step function make function FUNCTION_JOBS=4
}

function_eco_checks() {
  step function_eco make function-eco FUNCTION_JOBS=4
}

# BOTH LEVELS TO GDS
layout_checks() {
  step place make place
  step early make early
  step floorplan make floorplan-check
  step route make route-check
  step tm2 make tm2-check
  step tm2_bad make tm2-check-bad
  step gds make gds

  # NETLISTS
  step equivalence make equivalence
  step equivalence_bad make equivalence-bad
  step scan_shift make scan-shift
  step scan_shift_bad make scan-shift-bad

  # FLAT TIMING, CORE CLOCK AND LANES
  step flat_timing_bad make flat-timing-bad
  step flat_timing listed flat_timing make flat-timing
  step clock_budget_bad make clock-budget-bad
  step clock_budget listed clock_budget make clock-budget
  step lane_report_bad make lanes-bad
  step lane_report listed lane_report make lanes

  # HAND-OFF
  step pad_order make pad-order
  step pad_order_bad make pad-order-bad
  # The hand-off takes release 1.2's views, which only make signoff builds;
  # its negative test reads the release's.
  step handoff_bad make handoff-bad HANDOFF_CHAN_VIEWS=build/garfish_chan HANDOFF_TOP_VIEWS=build/garfish_top \
    HANDOFF_LANES=build/lanes HANDOFF_LANES_TARGET=lanes HANDOFF_SDC=build/finish/sdc
}

case "${1:-all}" in
  function)
    function_checks
    ;;
  function_eco)
    function_eco_checks
    ;;
  layout)
    layout_checks
    ;;
  all)
    # The content dates are recorded once before the processes start, so
    # that they never write the record at the same time. The patched copy
    # is made here too, before both function processes read it.
    mkdir -p build/landing
    python3 scripts/content_times.py build/content_times.json || exit 1
    make --no-print-directory eco-source > build/landing/eco_source.log 2>&1 || { cat build/landing/eco_source.log; exit 1; }
    pids=()
    for group in function function_eco; do
      "$0" "$group" > "build/landing/$group.log" 2>&1 &
      pids+=($!)
    done
    layout_checks
    index=0
    for group in function function_eco; do
      wait "${pids[$index]}"
      status=$?
      index=$((index + 1))
      log=build/landing/$group.log
      echo "=== checks without layout, from $log"
      cat "$log"
      summary=$(tail -n 1 "$log")
      if [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
        [ "$status" -ne 0 ] && failures+=("$(sed -n 's/^failed steps: //p' "$log")")
      else
        failed=$((failed + 1))
        failures+=("$group: no summary line, exit $status")
      fi
    done
    ;;
  *)
    echo "unknown group: $1"
    exit 2
    ;;
esac

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
