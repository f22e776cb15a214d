#!/usr/bin/env bash
# =============================================================================
# port_faults.sh
# Bench runs on RTL copies with one fault each, seen at the ports
# =============================================================================
#
# Usage: tb/port_faults.sh [FAULT ...]     (faults: inactive_term fed_carry)
#
# Each copy changes one line of the RTL under build/faults/FAULT and makes
# there the sign-off runs that must catch it, with the plusargs that the
# level's design file gives them, the lane bench as sign-off builds it,
# without the lane probes. Exits non-zero unless every run fails, first on
# the check named for it, and when a change misses its line.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

faults=("$@")
[ ${#faults[@]} -gt 0 ] || faults=(inactive_term fed_carry)

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# inactive_term: the link receiver takes words of term T in a query of T
# terms, which it must drop with an sts_error pulse.
# fed_carry: the carry of FED n from its lower half into its upper half is
# never set.
make_copy() {
  local fault=$1 copy=build/faults/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  for item in mem tb tests designs; do
    ln -s "$root/$item" "$copy/$item"
  done
  case "$fault" in
    inactive_term)
      sed -i "s/term_enable\[i\] = (3'(i) < query_terms);/term_enable[i] = (3'(i) <= query_terms);/" "$copy/rtl/iqe_link_rx.sv"
      ;;
    fed_carry)
      sed -i 's/^\( *\)fed_carry\[n\] <= ~fed_clear\[n\] \& fed\[n\] \& fed_sum\[n\]\[16\];/\1;/' "$copy/rtl/iqe_regs.sv"
      ;;
    *)
      echo "unknown fault $fault" >&2
      return 1
      ;;
  esac
  # A copy that the edit missed would pass for the wrong reason.
  if [ "$(diff -r rtl "$copy/rtl" | grep -c '^>')" -ne 1 ]; then
    echo "$fault: not exactly one RTL line changed" >&2
    return 1
  fi
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each entry is the bench, the test of the sign-off run and the start of the
# first failure that the run must print. A first failure of another check
# would mean that the copy broke more than the one line, or that the run
# catches it otherwise than the testbench document says. A lane that takes
# a word of an inactive term never ends its query, so that copy stops the
# progress checks of both benches.
fault_runs() {
  case "$1" in
    inactive_term)
      echo "lane|errors|BENCH FAIL no progress"
      echo "top|review|BENCH FAIL no progress" ;;
    fed_carry)
      echo "top|review|BENCH FAIL read of 140" ;;
  esac
}

# The plusargs of the sign-off run of a test, from the level's design file
design_run() {
  python3 -c '
import json, sys
runs = [args for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]
        if args.split()[0] == "+test=" + sys.argv[2]]
if len(runs) != 1:
    sys.exit("%d runs of test %s in %s" % (len(runs), sys.argv[2], sys.argv[1]))
print(runs[0])' "designs/iqe_$1.json" "$2"
}

status=0
for fault in "${faults[@]}"; do
  make_copy "$fault" || { status=1; continue; }
  copy=build/faults/$fault
  while IFS='|' read -r bench test expected; do
    run=$(design_run "$bench" "$test") || { status=1; continue; }
    log=$copy/$bench.$test.log
    # shellcheck disable=SC2086
    LANE_PROBES=0 "$copy/tb/run_bench.sh" "$bench" "$run" > "$log" 2>&1
    failed=$(grep -c '^FAIL' "$log")
    first=$(grep -m 1 'BENCH FAIL' "$log" | sed 's/^ *//')
    case "$first" in
      "$expected"*) ok=1 ;;
      *) ok=0 ;;
    esac
    if [ "$failed" -ne 1 ] || [ $ok -ne 1 ]; then
      echo "$fault, $bench bench, $run: must fail with '$expected', did not (log $log)"
      status=1
    else
      echo "$fault, $bench bench, $run: failed as it must"
    fi
    echo "    $first"
  done < <(fault_runs "$fault")
done
exit $status
