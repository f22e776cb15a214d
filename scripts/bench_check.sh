#!/usr/bin/env bash
# =============================================================================
# bench_check.sh
# Runs one bench in the simulator and reads its verdict
# =============================================================================
# Usage: scripts/bench_check.sh LOG TOP FILE... [+PLUSARG...]
# SIM_RUN and SIM_TOP give the simulator and the option that names the top,
# SIM_OPTIONS any further options. Passes only on a clean exit whose last
# line is BENCH PASS.

set -u
if [ $# -lt 3 ]; then
  echo "usage: bench_check.sh LOG TOP FILE... [+PLUSARG...]" >&2
  exit 2
fi
log=$1
top=$2
shift 2
: "${SIM_RUN:?SIM_RUN is not set}"
: "${SIM_TOP:?SIM_TOP is not set}"
for file in "$@"; do
  case "$file" in
    +*|-*) ;;
    *) [ -f "$file" ] || { echo "FAIL $top: $file is missing"; exit 1; } ;;
  esac
done

mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
$SIM_RUN ${SIM_OPTIONS:-} $SIM_TOP "$top" "$@" > "$log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log" | tail -n 1)
grep -E '^(FIGURE|chain|cycle|[0-9]+ matches)' "$log" | head -n 20
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "FAIL $top (exit $status, last line: $last), see $log"
  exit 1
fi
echo "PASS $top"
