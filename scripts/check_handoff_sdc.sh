#!/usr/bin/env bash
# =============================================================================
# check_handoff_sdc.sh
# Hand-off constraints of both levels against sign-off
# =============================================================================
# Run by make check-handoff-sdc, which sets HANDOFF (the hand-off folder),
# SIGNOFF_REPORTS (the folder of sign-off's runs), TIMING_LIBS, CHECKS and
# FLOW_MEMORIES. HANDOFF_LEVELS and HANDOFF_MODES narrow the run, and
# BAD_SDC names a file that stands in for every hand-off SDC that is read.
# The three corners of a mode run side by side, one sta session each, as
# sign-off times them.

set -u
: "${HANDOFF:?}" "${SIGNOFF_REPORTS:?}" "${TIMING_LIBS:?}" "${CHECKS:?}" "${FLOW_MEMORIES:?}"
levels=${HANDOFF_LEVELS:-iqe_lane iqe_top}
modes=${HANDOFF_MODES:-func shift}
out=$CHECKS/handoff_sdc${BAD_SDC:+_bad}
rm -rf "$out"
mkdir -p "$out"

for level in $levels; do
  views=$HANDOFF/$level
  for mode in $modes; do
    for corner in SS TT FF; do
      sdc=${BAD_SDC:-$views/$level.$mode.$corner.sdc}
      # The top times each lane copy by the lane's hand-off view of the corner
      extra=""
      if [ "$level" = iqe_top ]; then
        extra=$HANDOFF/iqe_lane/iqe_lane_$corner.lib
      fi
      env CHECK_LEVEL="$level" CHECK_MODE="$mode" CHECK_CORNER="$corner" \
        CHECK_NETLIST="$views/$level.v" CHECK_SPEF="$views/${level}_$corner.spef" CHECK_SDC="$sdc" \
        CHECK_REPORT="$SIGNOFF_REPORTS/$level/report.json" CHECK_TIMING_LIBS="$TIMING_LIBS" \
        CHECK_EXTRA_LIBS="$extra" FLOW_MEMORIES="$FLOW_MEMORIES" \
        sta -no_init -exit -threads 1 scripts/check_handoff_sdc.tcl > "$out/$level.$mode.$corner.log" 2>&1 &
    done
    wait
  done
done

# Every session must end in its two verdict lines
failed=0
for level in $levels; do
  for mode in $modes; do
    for corner in SS TT FF; do
      log=$out/$level.$mode.$corner.log
      grep -E '^(PASS|FAIL)' "$log"
      if grep -q '^FAIL' "$log" || [ "$(grep -c '^PASS' "$log")" -ne 2 ]; then
        failed=1
        grep -qE "^(PASS|FAIL)" "$log" || tail -n 3 "$log"
      fi
    done
  done
done
if [ $failed -ne 0 ]; then
  echo "check-handoff-sdc: FAIL, logs in $out"
  exit 1
fi
echo "check-handoff-sdc: PASS, every worst slack within 1 ps of sign-off's"
