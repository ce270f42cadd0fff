#!/usr/bin/env bash
set -uo pipefail

corners=${*:-slow fast}
out=${LANE_OUT:-build/lanes}
threads=${LANE_THREADS:-4}
chan_def=${CHAN_DEF:-build/garfish_chan/placed.def}
top_def=${TOP_DEF:-build/garfish_top/placed.def}
chan_lef=${CHAN_LEF:-build/garfish_chan/garfish_chan.lef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# INPUTS
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
kit_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
chan_lefs="$kit_lefs $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
top_lefs="$kit_lefs $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
$sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $chan_lef"

views=$out/views
logs=$out/logs
mkdir -p "$views" "$logs"
status=0

for corner in $corners; do
  report=$out/lane_report_$corner.txt
  rm -f "$report" "$views"/garfish_*_"$corner".spef "$views"/garfish_*.v
  ok=1

  # LEVEL VIEWS
  for level in garfish_chan garfish_top; do
    if [ "$level" = garfish_chan ]; then
      def=$chan_def lefs=$chan_lefs sdc=constraints/garfish_chan_func.sdc
    else
      def=$top_def lefs=$top_lefs sdc=constraints/garfish_top_func.sdc
    fi
    if ! LANE_STEP=views LANE_CORNER=$corner LANE_VIEWS=$views LANE_LEVEL=$level \
        LANE_DEF=$def LANE_LEFS="$lefs" LANE_SDC=$sdc \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/lane_report.tcl \
        > "$logs/views_${level}_$corner.log" 2>&1; then
      echo "could not time: the views of $level could not be written, see $logs/views_${level}_$corner.log" >> "$report"
      ok=0
    fi
  done

  # FLAT TIMING
  if [ $ok = 1 ]; then
    LANE_STEP=report LANE_CORNER=$corner LANE_VIEWS=$views LANE_REPORT=$report LANE_DEFS="$chan_def $top_def" \
      LANE_SDC=constraints/garfish_top_func.sdc \
      sta -no_init -no_splash -threads "$threads" -exit scripts/lane_report.tcl \
      > "$logs/report_$corner.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && ! grep -q "^result $corner: FAIL" "$report" 2>/dev/null; then
      echo "result $corner: FAIL (the timing run stopped with code $code, see $logs/report_$corner.log)" >> "$report"
    fi
  else
    echo "result $corner: FAIL (no views to time)" >> "$report"
  fi

  # A corner passes only on a clean exit and its own result line.
  grep "^lane [0-9]\|^could not time\|^result" "$report"
  if [ $ok = 0 ] || [ "${code:-1}" -ne 0 ] || ! grep -q "^result $corner: PASS" "$report"; then
    status=1
  fi
  unset code
done

exit $status
