#!/usr/bin/env python3
# =============================================================================
# cell_counts.py
# Cell counts and areas of both levels and the engine
# =============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

LANES = 8
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")

# Instance-name prefixes of the units. Cells that carry none of them (the
# nameless gates of flat synthesis, its clock gates and the router's remapped
# gates) are given the unit of the registers, ports or gates that they drive.
UNITS = {
    "iqe_top": [
        ("ingress",            r"u_ingress\."),
        ("spine stations",     r"g_column\[\d+\]\.u_station\."),
        ("lane adapters",      r"g_lane\[\d+\]\.u_adapter\."),
        ("result merge nodes", r"(g_column\[\d+\]|g_pair\[\d+\])\.u_merge\.|u_merge_root\."),
        ("egress",             r"u_egress\."),
        ("register bridge",    r"u_bridge\."),
        ("registers",          r"u_regs\."),
        ("root clock gates",   r"g_lane\[\d+\]\.u_gate\."),
    ],
    "iqe_lane": [
        ("link receiver",      r"link_rx\."),
        ("stream buffers",     r"gen_term\[\d+\]\.buffer\."),
        ("decoders",           r"gen_term\[\d+\]\.decoder\."),
        ("merge tree",         r"gen_leaf\[\d+\]\.|root\."),
        ("feature store",      r"feature_store\."),
        ("length norm",        r"length_norm\."),
        ("term scorers",       r"gen_scorer\[\d+\]\."),
        ("score sum",          r"score_sum\."),
        ("top-k list",         r"topk\."),
        ("result sender",      r"result_tx\."),
        ("delay lines",        r"side_delay\.|tf_delay\."),
        ("pin registers",      r"(link_\w+|result_ready|reset_n|score_valid|sts_\w+)(\[\d+\])?\$"),
    ],
}
PORT_UNITS = {
    "iqe_top": [
        ("ingress",         r"s_axis_"),
        ("egress",          r"m_axis_"),
        ("register bridge", r"reg_"),
    ],
    "iqe_lane": [
        ("link receiver",   r"lnk_"),
        ("result sender",   r"res_"),
    ],
}
CLOCK_TREE = re.compile(r"clkbuf_|rootbuf_|clkload\d")
REPAIR = re.compile(r"(hold|rebuffer|load_slew|input|output|split|wire|max_cap|max_length|fanout)\d+$|scan_out_\d+_buffer$")
PHYSICAL = [("fill", re.compile(r"FILLER")), ("tap", re.compile(r"TAPCELL")), ("decap", re.compile(r"DECAP"))]

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;:.=\#])
  | (?P<end>\Z)
  | (?P<bad>\S)
)""", re.S | re.X)

DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF masters
# -----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(open_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE line")
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
        if name is not None:
            raise Unreadable(f"{path}: MACRO {name} has no END")
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"LEF MACRO {name} has no SIZE")
    return masters


def open_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def default_lefs(build):
    paths = sorted(glob.glob(KIT_LEFS))
    if not paths:
        raise Unreadable(f"no kit cell LEF matches {KIT_LEFS}")
    listing = os.path.join(build, "mem", "memories.list")
    for line in open_text(listing).splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) < 2:
                raise Unreadable(f"{listing}: unparsed line '{line}'")
            paths.append(words[1])
    abstract = os.path.join(build, "iqe_lane", "abstract", "iqe_lane.lef")
    if os.path.isfile(abstract):
        paths.append(abstract)
    return paths


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------
def tokens(path):
    text = open_text(path)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "end":
            return
        if kind == "bad":
            line = text.count("\n", 0, match.start("bad")) + 1
            raise Unreadable(f"{path}:{line}: unexpected character '{match.group('bad')}'")
        yield match.group(kind), match.start(kind), text


def statements(path):
    words = []
    start = None
    text = ""
    for word, position, text in tokens(path):
        if not words:
            start = position
        if word == "endmodule" and not words:
            yield ["endmodule"], start, text
            continue
        if word == ";":
            yield words, start, text
            words = []
            continue
        words.append(word)
    if words:
        line = text.count("\n", 0, start) + 1
        raise Unreadable(f"{path}:{line}: statement '{' '.join(words[:6])} ...' has no end")


def references(words):
    # Net names in a connection: a bit select stays with its name
    found = []
    index = 0
    while index < len(words):
        word = words[index]
        if word[0] == "\\" or word[0].isalpha() or word[0] == "_":
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                found.append(f"{word}[{words[index + 2]}]")
                index += 4
                continue
            found.append(word)
        index += 1
    return found


def parse_instance(words):
    master = words[0]
    index = 1
    if index < len(words) and words[index] == "#":
        depth = 0
        index += 1
        while index < len(words):
            depth += {"(": 1, ")": -1}.get(words[index], 0)
            index += 1
            if depth == 0:
                break
    if index >= len(words) or not re.match(r"\\|[A-Za-z_]", words[index]):
        return None
    name = words[index]
    index += 1
    if index < len(words) and words[index] == "[":
        close = words.index("]", index) if "]" in words[index:] else -1
        if close < 0:
            return None
        name += "".join(words[index:close + 1])
        index = close + 1
    if index >= len(words) or words[index] != "(" or words[-1] != ")":
        return None

    # Named or ordered connections, split at the commas of the outer list
    body = words[index + 1:-1]
    pins = []
    depth = 0
    item = []
    for word in body + [","]:
        if word == "," and depth == 0:
            if item:
                pins.append(item)
            item = []
            continue
        depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(word, 0)
        item.append(word)
    if depth != 0:
        return None
    connections = []
    for item in pins:
        if item[0] == ".":
            if len(item) < 4 or item[2] != "(" or item[-1] != ")":
                return None
            connections.append((item[1], references(item[3:-1])))
        else:
            connections.append((None, references(item)))
    return master, name.lstrip("\\"), connections


def read_verilog(path):
    modules = {}
    module = None
    for words, start, text in statements(path):
        head = words[0] if words else ""
        if head == "module":
            if module is not None or len(words) < 2:
                raise Unreadable(f"{path}:{text.count(chr(10), 0, start) + 1}: unparsed module header")
            module = {"name": words[1].lstrip("\\"), "ports": {}, "instances": [], "assigns": []}
            continue
        if module is None:
            raise Unreadable(f"{path}:{text.count(chr(10), 0, start) + 1}: text outside a module")
        if head == "endmodule":
            modules[module["name"]] = module
            module = None
        elif head in ("input", "output", "inout"):
            names = [w.lstrip("\\") for w in words[1:] if w not in (",", "[", "]", ":") and not w.isdigit()]
            for name in names:
                module["ports"][name] = head
        elif head in DECLARATIONS:
            continue
        elif head == "assign":
            if "=" not in words:
                raise Unreadable(f"{path}:{text.count(chr(10), 0, start) + 1}: unparsed assign")
            split = words.index("=")
            module["assigns"].append((references(words[1:split]), references(words[split + 1:])))
        else:
            instance = parse_instance(words)
            if instance is None:
                line = text.count("\n", 0, start) + 1
                raise Unreadable(f"{path}:{line}: unparsed statement '{' '.join(words[:6])} ...'")
            module["instances"].append(instance)
    if module is not None:
        raise Unreadable(f"{path}: module {module['name']} has no endmodule")
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules; only a flat netlist of one module is read")
    return next(iter(modules.values()))


# -----------------------------------------------------------------------------
# DEF components
# -----------------------------------------------------------------------------
def read_def(path):
    design = None
    expected = None
    instances = []
    inside = False
    pending = ""
    text = open_text(path)
    if not text.rstrip().endswith("END DESIGN"):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "COMPONENTS":
                try:
                    expected = int(words[1])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed COMPONENTS line")
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        pending = f"{pending} {line}" if pending else line
        if not pending.rstrip().endswith(";"):
            continue
        component = pending.split()
        pending = ""
        if len(component) < 4 or component[0] != "-":
            raise Unreadable(f"{path}:{number}: unparsed component '{line.strip()}'")
        instances.append((component[2], component[1].replace("\\", ""), []))
    if design is None or expected is None:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    if inside or pending:
        raise Unreadable(f"{path}: COMPONENTS section has no END")
    if len(instances) != expected:
        raise Unreadable(f"{path}: COMPONENTS gives {expected}, {len(instances)} read")
    return {"name": design, "ports": {}, "instances": instances, "assigns": []}


# -----------------------------------------------------------------------------
# Counting
# -----------------------------------------------------------------------------
def kind_of(master_name, masters):
    for kind, pattern in PHYSICAL:
        if pattern.match(master_name):
            return kind
    master = masters.get(master_name)
    if master is None:
        return None
    if master["class"].startswith("BLOCK"):
        return "memory" if master_name.startswith("fake") else "block"
    return "cell"


def count(design, masters, path):
    figures = Counter()
    area = Counter()
    unknown = set()
    for master_name, _, _ in design["instances"]:
        kind = kind_of(master_name, masters)
        if kind is None:
            unknown.add(master_name)
            continue
        width, height = masters[master_name]["size"]
        figures[kind] += 1
        area[kind] += width * height
        if kind == "cell":
            twin = scan_twin(master_name)
            if twin in masters:
                width, height = masters[twin]["size"]
            area["scan"] += width * height
    if unknown:
        raise Unreadable(f"{path}: no LEF for {', '.join(sorted(unknown))}")
    return figures, area


def scan_twin(master_name):
    match = re.match(r"DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$", master_name)
    if match:
        return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
    return master_name


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
def group_by_name(name, rules):
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if REPAIR.match(name):
        return "repair buffers"
    for unit, pattern in rules:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(design, masters):
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[design["name"]]]
    port_rules = [(unit, re.compile(pattern)) for unit, pattern in PORT_UNITS[design["name"]]]
    order = [unit for unit, _ in rules]
    instances = design["instances"]

    # Nets: drivers and loads by instance index; an output port is a load
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in design["assigns"]:
        if len(left) == 1 and len(right) == 1:
            alias[root(left[0])] = root(right[0])
    drivers = defaultdict(list)
    loads = defaultdict(list)
    kinds = []
    for index, (master_name, name, connections) in enumerate(instances):
        kind = kind_of(master_name, masters)
        kinds.append(kind)
        pins = masters[master_name]["pins"]
        for pin, nets in connections:
            direction = pins.get(pin, pins.get(f"{pin}[0]", "INOUT")) if pin else "INOUT"
            for net in nets:
                net = root(net)
                if direction == "OUTPUT":
                    drivers[net].append(index)
                elif direction == "INPUT":
                    loads[net].append(index)
    port_unit = {}
    for port, direction in design["ports"].items():
        if direction == "output":
            for unit, pattern in port_rules:
                if pattern.match(port):
                    port_unit[port] = unit

    # Named cells and memories first. Memories vote for the unit that holds
    # them but are not counted.
    named = [group_by_name(name, rules) if kind in ("cell", "memory") else None
             for (_, name, _), kind in zip(instances, kinds)]
    unit_of = [n if n in order else None for n in named]
    fanout = [[] for _ in instances]
    fanin = [[] for _ in instances]
    for net, sources in drivers.items():
        port = port_unit.get(net.split("[")[0])
        sinks = loads.get(net, [])
        for source in sources:
            fanout[source].extend(sinks)
            if port:
                fanout[source].append(port)
            for sink in sinks:
                fanin[sink].append(source)

    def vote(index, neighbours):
        votes = Counter()
        for other in neighbours[index]:
            unit = other if isinstance(other, str) else unit_of[other]
            if unit is not None:
                votes[unit] += 1
        if votes:
            best = max(votes.values())
            unit_of[index] = next(u for u in order if votes[u] == best)

    # Every other cell takes the unit that most of its loads carry, once all
    # of them are decided, working back from the registers
    open_cells = [i for i, kind in enumerate(kinds) if kind == "cell" and unit_of[i] is None]
    waiting = Counter()
    for index in open_cells:
        for other in set(fanout[index]):
            if isinstance(other, int) and kinds[other] == "cell" and unit_of[other] is None:
                waiting[index] += 1
    ready = [i for i in open_cells if waiting[i] == 0]
    decided = set()
    while ready:
        index = ready.pop()
        decided.add(index)
        vote(index, fanout)
        for other in set(fanin[index]):
            if other in waiting and other not in decided:
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)

    # Loops and cells that drive no unit: loads first, then drivers
    for neighbours in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for index in open_cells:
                if unit_of[index] is None:
                    vote(index, neighbours)
                    changed |= unit_of[index] is not None

    groups = [None if kind != "cell" else named[index] or unit_of[index] or "other"
              for index, kind in enumerate(kinds)]
    return order + ["clock tree buffers", "repair buffers", "other"], groups


def units(design, masters):
    order, groups = assign_units(design, masters)
    table = defaultdict(lambda: [0, 0.0])
    for (master_name, _, _), group in zip(design["instances"], groups):
        if group is not None:
            width, height = masters[master_name]["size"]
            table[group][0] += 1
            table[group][1] += width * height
    return order, table


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def rule(widths):
    return "  ".join("=" * w for w in widths)


def print_table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    print(title)
    print()
    print(rule(widths))
    print("  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    print(rule(widths))
    for row in rows:
        print("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    print(rule(widths))
    print()


def read(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def main():
    parser = argparse.ArgumentParser(description="Cells, macros and cell area of the netlists and layouts")
    parser.add_argument("files", nargs="*", help="netlists (.v) or layouts (.def); by default both levels from BUILD")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", action="append", help="LEF files; by default the kit's, the memories' and the lane's")
    parser.add_argument("--units", action="store_true", help="cells of each unit, from every netlist given")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef if args.lef else default_lefs(args.build))
        if args.files:
            files = [(None, None, path) for path in args.files]
        else:
            files = [(level, stage, os.path.join(args.build, level, name))
                     for level in ("iqe_lane", "iqe_top")
                     for stage, name in (("synthesis", "synth.v"), ("final", "final.v"), ("final", "final.def"))]
        results = []
        for level, stage, path in files:
            design = read(path)
            if level is not None and design["name"] != level:
                raise Unreadable(f"{path}: design {design['name']}, {level} expected")
            figures, area = count(design, masters, path)
            results.append((design, stage or "", path, figures, area))
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    # Figures of each file
    rows = []
    for design, stage, path, figures, area in results:
        rows.append([design["name"], stage, os.path.basename(path),
                     f"{figures['cell']:,}", f"{figures['fill']:,}", f"{figures['tap']:,}", f"{figures['decap']:,}",
                     f"{figures['cell'] + figures['fill'] + figures['tap'] + figures['decap']:,}",
                     figures["memory"], figures["block"],
                     f"{area['cell']:.1f}", f"{area['scan']:.1f}", f"{area['memory'] + area['block']:.1f}"])
    print_table("Standard cells exclude fill, tap (with end caps) and decap, which have columns of their own. "
                "Areas are LEF outlines in um2. Scan area counts every flip-flop at its scan size.",
                ["level", "stage", "file", "cells", "fill", "tap", "decap", "all", "memories", "blocks",
                 "cell area", "scan area", "macro area"], rows)

    # The final netlist and the final DEF must hold the same instances
    failed = False
    finals = {}
    for design, stage, path, figures, area in results:
        if stage == "final":
            key = design["name"]
            if key in finals and finals[key] != figures:
                print(f"FAIL {key}: final.v and final.def differ: {dict(finals[key])} against {dict(figures)}")
                failed = True
            finals[key] = figures

    # Engine of eight lanes and the top
    if not args.files:
        rows = []
        for stage, name in (("synthesis", "synth.v"), ("final", "final.v")):
            lane = next(r for r in results if r[0]["name"] == "iqe_lane" and r[2].endswith(name))
            top = next(r for r in results if r[0]["name"] == "iqe_top" and r[2].endswith(name))
            if top[3]["block"] != LANES:
                print(f"FAIL iqe_top {stage}: {top[3]['block']} lanes, {LANES} expected")
                failed = True
            cells = LANES * lane[3]["cell"] + top[3]["cell"]
            rows.append([stage, f"{lane[3]['cell']:,}", f"{top[3]['cell']:,}", f"{cells:,}",
                         LANES * lane[3]["memory"] + top[3]["memory"],
                         f"{LANES * lane[4]['cell'] + top[4]['cell']:.1f}"])
        print_table(f"Engine: {LANES} lanes and the top (standard cells, fill, tap and decap excluded).",
                    ["stage", "lane", "top", "engine", "memories", "cell area"], rows)

    # Units
    unit_files = [r for r in results if r[2].endswith(".v") and r[0]["name"] in UNITS]
    if args.files and not args.units:
        unit_files = []
    for design, stage, path, figures, area in unit_files:
        order, table = units(design, masters)
        total = sum(table[u][0] for u in order)
        if total != figures["cell"]:
            print(f"FAIL {path}: units hold {total} cells, the netlist {figures['cell']}")
            failed = True
        rows = [[u, f"{table[u][0]:,}", f"{table[u][1]:.1f}"] for u in order if table[u][0] or u != "other"]
        rows.append(["total", f"{total:,}", f"{sum(table[u][1] for u in order):.1f}"])
        print_table(f"Units of {design['name']} in {path} (standard cells).", ["unit", "cells", "area um2"], rows)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
