#!/usr/bin/env python3
# =============================================================================
# ir_drop_sum.py
# Static IR drop of the lane and the top added
# =============================================================================
# Usage: ir_drop_sum.py LANE_REPORT TOP_REPORT
# Each report is a sign-off run's report.json, whose ir check must have run.
# Sign-off analyses the drop at 0.70 V, and the specification's targets stand
# at 0.63 V, so each level's drop in mV is held to its share of 0.63 V and
# the sum to 3% of 0.63 V, which also keeps it under 3% of 0.70 V.

import json
import sys

TARGET_MV = 630.0
LIMIT_PCT = 3.0
SHARES_PCT = (("iqe_lane", 0.70), ("iqe_top", 2.30))

if len(sys.argv) != 3:
    print("usage: ir_drop_sum.py LANE_REPORT TOP_REPORT")
    sys.exit(2)

failed = False
total = 0.0
for path, (level, share) in zip(sys.argv[1:], SHARES_PCT):
    try:
        report = json.load(open(path))
        check = report["checks"]["ir"]
        drop_pct = float(report["figures"]["ir_drop_pct"])
        drop_mv = float(report["figures"]["ir_drop_mv"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {path}: no IR drop figure ({type(error).__name__}: {error})")
        sys.exit(1)
    if "ir" in report.get("not_run", []) or check.get("status") not in ("pass", "fail"):
        print(f"FAIL {path}: the ir check did not run ({check.get('status')})")
        sys.exit(1)
    if report.get("name") != level:
        print(f"FAIL {path}: the report is of {report.get('name')}, not {level}")
        sys.exit(1)
    share_mv = share / 100.0 * TARGET_MV
    verdict = "PASS" if drop_mv <= share_mv else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {level}: {drop_mv:.2f} mV, {drop_pct:.3f}% of the analysis supply, "
          f"{100.0 * drop_mv / TARGET_MV:.3f}% of 0.63 V (share {share:.2f}%, {share_mv:.2f} mV; "
          f"ir check {check['status']})")
    total += drop_mv

limit_mv = LIMIT_PCT / 100.0 * TARGET_MV
verdict = "PASS" if total <= limit_mv and not failed else "FAIL"
print(f"{verdict} IR drop of both levels: {total:.2f} mV, {100.0 * total / TARGET_MV:.3f}% of 0.63 V "
      f"(limit {LIMIT_PCT:.1f}%, {limit_mv:.1f} mV)")
sys.exit(0 if verdict == "PASS" else 1)
