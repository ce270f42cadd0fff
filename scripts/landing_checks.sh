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

# SOURCES AND BENCHES
# These need no layout, so they run beside the layout steps, in a process of
# its own with its own log, on four jobs, which with the layout's eight
# threads fills the machine. The sign-off groups run on the newest sources
# of each level: release 1.3's patched copy for the partition, which
# release 1.4 leaves as it is, and release 1.4's for the top. The unit
# benches and the four-state run take the sources in rtl/.
function_checks() {
  step lock make lock
  step unit make unit
  step outputs make outputs-four-state
  step function_release make function-release FUNCTION_JOBS=4
  step reset_write make reset-write-check
  step reset_write_base make reset-write-check-base
  step trigger_lane make trigger-lane-check
  step trigger_lane_base make trigger-lane-check-base
  step power_window make power-window
  step power_window_bad make power-window-bad
  step gating_proof make gating-proof
  step gating_proof_bad make gating-proof-bad
  step gate_clock make gate-clock-check
  step gate_clock_bad make gate-clock-check-bad
}

# RELEASE 1.4 TO GDS AT BOTH LEVELS
layout_checks() {
  step place make spare-place
  step early make spare-early
  step floorplan make spare-floorplan-check
  step route make spare-route-check
  step tm2 make spare-tm2-check
  step tm2_bad make spare-tm2-check-bad
  step gds make spare-gds
  step spare_report make spare-report
  step spare_report_bad make spare-report-bad

  # NETLISTS
  step equivalence make spare-equivalence
  step equivalence_bad make spare-equivalence-bad
  step scan_shift make spare-scan-shift
  step scan_shift_bad make spare-scan-shift-bad
  step gate_reset make spare-gate-reset-check
  step gate_reset_bad make spare-gate-reset-check-bad
  step reset_write_gates make reset-write-gates
  step reset_write_gates_base make reset-write-gates-base
  step trigger_lane_gates make trigger-lane-gates
  step trigger_lane_gates_base make trigger-lane-gates-base

  # FLAT TIMING, CORE CLOCK AND LANES
  step flat_timing_bad make spare-flat-timing-bad
  step flat_timing make spare-flat-timing
  step clock_budget_bad make spare-clock-budget-bad
  step clock_budget make spare-clock-budget
  step lane_report_bad make spare-lanes-bad
  step lane_report make spare-lanes

  # HAND-OFF
  step pad_order make spare-pad-order
  step pad_order_bad make spare-pad-order-bad
  step handoff_bad make handoff-bad
}

case "${1:-all}" in
  function)
    function_checks
    ;;
  layout)
    layout_checks
    ;;
  all)
    # The content dates are recorded once before the processes start, so
    # that they never write the record at the same time. The patched copies
    # are made here too, before both processes read them.
    mkdir -p build/landing
    python3 scripts/content_times.py build/content_times.json || exit 1
    make --no-print-directory power-source writes-source release-source > build/landing/power_source.log 2>&1 || { cat build/landing/power_source.log; exit 1; }
    pids=()
    for group in function; do
      "$0" "$group" > "build/landing/$group.log" 2>&1 &
      pids+=($!)
    done
    layout_checks
    index=0
    for group in function; do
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
