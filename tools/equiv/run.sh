#!/usr/bin/env bash
set -uo pipefail

level=$1
folder=$2
netlist=$3
fault=${4:-}

SYNTH=${SYNTH:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
EQUIV_RTL=${EQUIV_RTL:-}
EQUIV_LIBS=${EQUIV_LIBS:-}
EQUIV_CLOCKS=${EQUIV_CLOCKS:-}
EQUIV_MODELS=${EQUIV_MODELS:-}
EQUIV_BLACKBOXES=${EQUIV_BLACKBOXES:-}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_DROP_CELLS=${EQUIV_DROP_CELLS:-}
EQUIV_HINTS=${EQUIV_HINTS:-}
EQUIV_WALL=${EQUIV_WALL:-900}
EQUIV_THREADS=${EQUIV_THREADS:-2}
start=$(date +%s)
name=$level
[ -n "$fault" ] && name="$level, fault at $fault"

verdict_line() {
  printf '%-46s %-16s %5d s  %s\n' "$name" "$1" $(( $(date +%s) - start )) "$2"
}

give_up() {
  verdict_line "NOT RUN" "$1"
  exit 1
}

[ -n "$EQUIV_RTL" ] && [ -n "$EQUIV_LIBS" ] && [ -n "$EQUIV_CLOCKS" ] || give_up "no RTL, libraries or clocks given"

# eqcheck takes no path through a symbolic link, and its inputs must lie one
# folder below the folder that it runs in.
mkdir -p "$folder"
work=$(readlink -f "$folder")
rm -rf "$work"
mkdir -p "$work/in"
[ -f "$netlist" ] || give_up "no netlist $netlist"
for file in $EQUIV_LIBS $EQUIV_MODELS $EQUIV_HINTS; do
  [ -e "$file" ] || give_up "no file $file"
done

# REFERENCE
reference_options=(--top "$level" --threads "$EQUIV_THREADS" --findings "$work/in/findings.txt")
for file in $EQUIV_LIBS; do reference_options+=(--lib "$file"); done
for module in $EQUIV_BLACKBOXES; do reference_options+=(--blackbox "$module"); done
for port in $EQUIV_REMOVE_PORTS; do reference_options+=(--remove-port "$port"); done
"$SYNTH" ref "${reference_options[@]}" -o "$work/in/reference.v" $EQUIV_RTL $EQUIV_MODELS \
  > "$work/reference.log" 2>&1 || give_up "reference not written, see $folder/reference.log"
if grep -q '^stop' "$work/in/findings.txt"; then
  give_up "reference stopped, see $folder/in/findings.txt"
fi

# NETLIST COPY
copy_options=()
for port in $EQUIV_REMOVE_PORTS; do copy_options+=(--remove-port "$port"); done
for cell in $EQUIV_DROP_CELLS; do copy_options+=(--drop-cell "$cell"); done
[ -n "$fault" ] && copy_options+=(--fault "$fault")
python3 "$(dirname "$0")/netlist_copy.py" "$netlist" "$work/in/netlist.v" "${copy_options[@]}" \
  > "$work/netlist_copy.log" 2>&1 || give_up "netlist not copied, see $folder/netlist_copy.log"
candidate="'in/netlist.v'"
for file in $EQUIV_MODELS; do
  cp "$file" "$work/in/"
  candidate+=", 'in/$(basename "$file")'"
done

# JOB
quoted_list() {
  local text="" item
  for item in "$@"; do text+="${text:+, }'$item'"; done
  echo "[$text]"
}
libraries=()
for file in $EQUIV_LIBS; do libraries+=("$(readlink -f "$file")"); done
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - [$candidate, 'in/reference.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files: $(quoted_list "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQUIV_CLOCKS)"
  # The clocks are asynchronous to one another, so glitches and crossings
  # are left to the timing and crossing checks.
  echo "control_rule: off"
  # Functional mode, with scan shift off and test_mode low. A free test_mode
  # switches the clock muxes between unrelated clocks, and the checker then
  # reports races there.
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [ -n "$EQUIV_HINTS" ]; then
    echo "hints: ['$(readlink -f "$EQUIV_HINTS")']"
  fi
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: report.json"
  echo "log_file: eqcheck_detail.log"
} > "$work/job.yaml"

# CHECK
( cd "$work" && "$EQCHECK" --config job.yaml ) > "$work/eqcheck.log" 2>&1
status=$?
verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' "$work/eqcheck.log" | tail -n 1)
[ -n "$verdict" ] || verdict="exit $status"

if [ -z "$fault" ]; then
  if [ "$status" -eq 0 ]; then
    verdict_line "$verdict" "$folder"
    exit 0
  fi
  verdict_line "$verdict" "failed, see $folder/eqcheck.log"
  exit 1
fi
change=$(sed -n 's/^  fault at [^ ]*: //p' "$work/netlist_copy.log")
if [ "$status" -eq 1 ]; then
  verdict_line "$verdict" "found, as it should be ($change)"
  exit 0
fi
verdict_line "$verdict" "the fault was not found, see $folder/eqcheck.log"
exit 1
