#!/usr/bin/env python3
# =============================================================================
# ir_drop_sum.py
# Static IR drop of the lane and the top added
# =============================================================================
# Usage: ir_drop_sum.py LANE_REPORT TOP_REPORT
# Each report is a sign-off run's report.json, whose ir check must have run.

import json
import sys

LIMIT_PCT = 3.0

if len(sys.argv) != 3:
    print("usage: ir_drop_sum.py LANE_REPORT TOP_REPORT")
    sys.exit(2)

drops = []
for path in sys.argv[1:]:
    try:
        report = json.load(open(path))
        check = report["checks"]["ir"]
        drop = float(report["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {path}: no IR drop figure ({type(error).__name__}: {error})")
        sys.exit(1)
    if "ir" in report.get("not_run", []) or check.get("status") not in ("pass", "fail"):
        print(f"FAIL {path}: the ir check did not run ({check.get('status')})")
        sys.exit(1)
    print(f"{report.get('name', path)}: {drop:.3f}% (ir check {check['status']})")
    drops.append(drop)

total = sum(drops)
verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
print(f"{verdict} IR drop of both levels: {total:.3f}% (limit {LIMIT_PCT:.1f}%)")
sys.exit(0 if verdict == "PASS" else 1)
