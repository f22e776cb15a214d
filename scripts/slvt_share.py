#!/usr/bin/env python3
# =============================================================================
# slvt_share.py
# SLVT share of the instances of each netlist
# =============================================================================
# Usage: slvt_share.py NETLIST...
# Fill, tap and decap cells are left out, and so are hardened blocks, which
# are counted in their own netlists. Memories and all other cells count.

import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

if len(sys.argv) < 2:
    print("usage: slvt_share.py NETLIST...")
    sys.exit(2)

failed = False
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        failed = True
        continue
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)

    # Instances by master
    counts = {"SL": 0, "L": 0, "R": 0, "macro": 0}
    blocks = 0
    unparsed = 0
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(" ".join(words))
        if not match:
            unparsed += 1
            continue
        master = match.group(1).lstrip("\\")
        if master in modules or PHYSICAL.match(master):
            continue
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if vt:
            counts[vt.group(1)] += 1
        elif re.match(r"^fake(ram|regfile)", master):
            counts["macro"] += 1
        else:
            blocks += 1
    total = sum(counts.values())
    kit_cells = len(re.findall(r"^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(?:SL|L|R)\s", text, flags=re.M))
    if not modules or unparsed or total == 0 or kit_cells != total - counts["macro"]:
        print(f"FAIL {path}: unreadable ({len(modules)} modules, {unparsed} unparsed statements, "
              f"{total} instances, {kit_cells} kit cells by name)")
        failed = True
        continue
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {path}: SLVT {share:.1f}% of {total} instances (limit {LIMIT_PCT:.0f}%): "
          f"SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, macros {counts['macro']}, blocks {blocks}")

sys.exit(1 if failed else 0)
