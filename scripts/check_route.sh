#!/usr/bin/env bash
# Holds a routed level to the landing rules: no router DRC marker, no antenna
# violation, and no negative slack in any mode and corner of the final report.
# Usage: check_route.sh REPORTS_DIR LOGS_DIR [GLOBAL_ROUTE_LOG]
set -uo pipefail
reports=$1
logs=$2
global_route_log=${3:-$logs/5_1_grt.log}
failures=0

# ROUTER DRC
drc=$reports/5_route_drc.rpt
if [ ! -f "$drc" ]; then
  echo "FAIL  router DRC: no report $drc"
  failures=$((failures + 1))
else
  markers=$(grep -c "violation type" "$drc")
  if [ "$markers" -ne 0 ]; then
    echo "FAIL  router DRC: $markers markers"
    failures=$((failures + 1))
  else
    echo "pass  router DRC: no marker"
  fi
fi

# ANTENNAS
# The final report's own count; its report file lists violators only.
report_log=$logs/6_report.log
nets=$(grep -o "ANT-0002\] Found [0-9]* net violations" "$report_log" 2>/dev/null | tail -1 | grep -o "[0-9]* net" | grep -o "[0-9]*")
if [ -z "$nets" ]; then
  echo "FAIL  antennas: no count in $report_log"
  failures=$((failures + 1))
elif [ "$nets" -ne 0 ]; then
  echo "FAIL  antennas: $nets violating nets"
  failures=$((failures + 1))
else
  echo "pass  antennas: no violating net"
fi

# SLACK
# Every group of every scene in the final report; a scene with no group is
# a report that could not be read.
modes=$reports/6_modes.rpt
if [ ! -f "$modes" ]; then
  echo "FAIL  slack: no report $modes"
  failures=$((failures + 1))
else
  read -r scenes groups negative worst < <(awk '
    /^[a-z_]+, (setup|hold)$/ { scene = $0; scenes++; next }
    scene != "" && NF == 2 && $2 ~ /^-?[0-9.]+$/ {
      groups++
      if ($2 + 0 < 0) negative++
      if (worst == "" || $2 + 0 < worst + 0) worst = $2
    }
    /^All scenes/ { scene = "" }
    END { printf "%d %d %d %s\n", scenes, groups, negative, (worst == "" ? "none" : worst) }' "$modes")
  if [ "$scenes" -lt 8 ] || [ "$groups" -lt "$scenes" ]; then
    echo "FAIL  slack: $scenes scenes and $groups groups read, 8 scenes expected"
    failures=$((failures + 1))
  elif [ "$negative" -ne 0 ]; then
    echo "FAIL  slack: $negative groups negative, worst $worst ns"
    failures=$((failures + 1))
  else
    echo "pass  slack: $scenes scenes, worst $worst ns"
  fi
fi

# GLOBAL ROUTE OVERFLOW
# Recorded in the runs table, not judged: detailed routing decides.
if overflow=$(python3 "$(dirname "$0")/grt_overflow.py" "$global_route_log"); then
  echo "note  global route: ${overflow##*: }"
else
  echo "FAIL  global route: $overflow"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "ROUTE CHECK FAIL"
  exit 1
fi
echo "ROUTE CHECK PASS"
