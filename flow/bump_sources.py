# =============================================================================
# bump_sources.py
# Bump feed points of the top's supply mesh
# =============================================================================
# Usage: python3 flow/bump_sources.py FINAL.def signoff/iqe_top.toml
#
# Each rail is fed from bump pads on a 50 um grid, the two rails' grids
# offset by half a pitch in x and y. A pad feeds every M9 strap of its rail
# that runs under it, at points 2 um apart over the pad's 16 um, and no
# other strap. The points replace the block between the markers in the
# sign-off configuration.

import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 2.0
BEGIN = "# >>> bump feed points, written by flow/bump_sources.py from the final DEF"
END = "# <<< bump feed points"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe and net:
            x1, y1, x2, y2 = (float(v) / units for v in stripe.groups())
            if x1 != x2:
                sys.exit(f"bump_sources: M9 strap of {net} at y {y1} is not vertical")
            straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return die, straps


def pad_points(straps, x, y):
    under = [s for s in straps if abs(s[0] - x) <= PAD / 2]
    if not under:
        return None
    count = int(PAD / STEP) + 1
    points = []
    for strap_x, low, high in under:
        for k in range(count):
            point_y = y - PAD / 2 + k * STEP
            if low <= point_y <= high:
                points.append((strap_x, point_y))
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py FINAL.def CONFIG.toml")
    die, straps = read_def(sys.argv[1])
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"bump_sources: expected M9 straps of VDD and VSS, found {sorted(straps)}")
    x0, y0, x1, y1 = die
    centre_y = (y0 + y1) / 2

    # VDD pads sit on every other VDD strap, VSS pads half a pitch away
    first = min(s[0] for s in straps["VDD"])
    origins = {"VDD": (first, centre_y), "VSS": (first + PITCH / 2, centre_y + PITCH / 2)}
    lines = [BEGIN, "[power.sources]"]
    summary = []
    for net in ("VDD", "VSS"):
        origin_x, origin_y = origins[net]
        rows = [origin_y + PITCH * j for j in range(-10, 11)
                if y0 + PAD / 2 <= origin_y + PITCH * j <= y1 - PAD / 2]
        columns = [origin_x + PITCH * i for i in range(0, 40) if origin_x + PITCH * i <= x1]
        points = []
        pads = 0
        for y in rows:
            for x in columns:
                found = pad_points(straps[net], x, y)
                if not found:
                    continue
                pads += 1
                points.extend(found)
        if not pads:
            sys.exit(f"bump_sources: no pad of {net} lies over one of its straps")
        summary.append(f"{net} {pads} pads, {len(points)} points")
        lines.append(f"# {net}: {pads} pads in {len(rows)} rows")
        lines.append(f"{net} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    lines.append(END)

    config = open(sys.argv[2]).read()
    if BEGIN in config:
        head = config[:config.index(BEGIN)]
        tail = config[config.index(END) + len(END):]
        config = head + "\n".join(lines) + tail
    else:
        sys.exit(f"bump_sources: no marker line '{BEGIN}' in {sys.argv[2]}")
    open(sys.argv[2], "w").write(config)
    print("bump_sources: " + "; ".join(summary))


if __name__ == "__main__":
    main()
