#!/usr/bin/env python3
# =============================================================================
# report_excerpts.py
# Sign-off report excerpts of both levels
# =============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from liberty_cells import LibertyError, netlist_kinds

LEVELS = ("iqe_lane", "iqe_top")
MODES = ("func", "shift")
PARTITIONS = {"iqe_lane"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SLACK_TOLERANCE_NS = 0.0001
STAGES_SHOWN = 3


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    return path.read_text(errors="replace")


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def literal(lines):
    return ["::", ""] + ["    " + line.rstrip() for line in lines] + [""]


def columns(rows, right=()):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.rjust(widths[i]) if i in right else cell.ljust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def section(title):
    return [title, "-" * len(title), ""]


# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------
ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*?)(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+(\S.*?)|([^\s\d-].*?))\s*$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCKED = re.compile(r"clocked by (\S+?)\)")


def parse_paths(path):
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks and not blocks[0].strip():
        blocks = blocks[1:]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise Failure(f"{path}: no path report")
    paths = []
    first_line = text[:text.index(blocks[0])].count("\n") + 1
    for block in blocks:
        paths.append(parse_path(path, block, first_line))
        first_line += block.count("\n")
    return paths


def parse_path(path, block, first_line):
    lines = block.split("\n")
    start, _, note = lines[0][12:].strip().partition(" (")
    where = f"{path}: path from {start}"
    path_info = {"start": start, "start_note": "(" + note if note else "", "end": None, "end_note": "",
                 "group": None, "type": None, "launch_rows": [], "capture_rows": [],
                 "arrival": None, "required": None, "slack": None, "status": None}
    section_rows = path_info["launch_rows"]
    state = "header"
    previous = "start"
    for number, line in enumerate(lines[1:], first_line + 1):
        stripped = line.strip()
        if state == "header":
            if stripped.startswith("(") and previous in ("start", "end"):
                path_info[previous + "_note"] = stripped
            elif stripped.startswith("Endpoint: "):
                end, _, note = stripped[10:].strip().partition(" (")
                path_info["end"] = end
                path_info["end_note"] = "(" + note if note else ""
                previous = "end"
            elif stripped.startswith("Path Group: "):
                path_info["group"] = stripped[12:].strip()
                previous = None
            elif stripped.startswith("Path Type: "):
                path_info["type"] = stripped[11:].strip()
                previous = None
            elif stripped.startswith("Fanout") and "Description" in stripped:
                state = "table"
            elif stripped:
                raise Failure(f"{where}: unparsed header line {number}: {stripped}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        if state == "done":
            raise Failure(f"{where}: unparsed line {number} after the slack: {stripped}")
        match = TIME_ONLY.match(line)
        if match:
            value = float(match.group(1))
            if match.group(2) == "data arrival time":
                if state == "table":
                    path_info["arrival"] = value
                    state = "capture"
                    section_rows = path_info["capture_rows"]
                elif abs(abs(value) - abs(path_info["arrival"])) > 1e-6:
                    raise Failure(f"{where}: two data arrival times")
            else:
                if path_info["required"] is None:
                    path_info["required"] = value
                    state = "summary"
                elif abs(abs(value) - abs(path_info["required"])) > 1e-6:
                    raise Failure(f"{where}: two data required times")
            continue
        match = SLACK.match(line)
        if match:
            path_info["slack"] = float(match.group(1))
            path_info["status"] = match.group(2)
            state = "done"
            continue
        match = ROW.match(line)
        if match and state in ("table", "capture"):
            section_rows.append({"delay": float(match.group(2)), "time": float(match.group(3)),
                                 "pin": bool(match.group(4)), "text": match.group(5) or match.group(6)})
            continue
        raise Failure(f"{where}: unparsed line {number}: {stripped}")
    for key, title in (("end", "endpoint"), ("group", "path group"), ("type", "path type"),
                       ("arrival", "data arrival time"), ("required", "data required time"), ("slack", "slack")):
        if path_info[key] is None:
            raise Failure(f"{where}: no {title}")
    return path_info


def data_start(path_info):
    rows = path_info["launch_rows"]
    for index, row in enumerate(rows):
        if row["text"] == "input external delay":
            return index
    own = [index for index, row in enumerate(rows)
           if row["pin"] and row["text"].startswith(path_info["start"] + "/")]
    if len(own) < 2:
        raise Failure(f"path from {path_info['start']}: no clock pin and output of the startpoint in the report")
    return own[1]


SHORT_NAMES = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "CRPR",
               "library setup time": "setup", "library hold time": "hold"}


def path_excerpt(path_info):
    rows = path_info["launch_rows"]
    start = data_start(path_info)
    launch = rows[start - 1]["time"] if start > 0 else 0.0
    data = rows[start:]
    if not data or abs(data[-1]["time"] - path_info["arrival"]) > 1e-6:
        raise Failure(f"path from {path_info['start']}: data rows do not end at the arrival time")
    largest = sorted(range(len(data)), key=lambda index: -data[index]["delay"])[:STAGES_SHOWN]

    capture_rows = path_info["capture_rows"]
    edges = [row for row in capture_rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])]
    pins = [index for index, row in enumerate(capture_rows) if row["pin"] and "external delay" not in row["text"]]
    adjustments = capture_rows[pins[-1] + 1:] if pins else \
        [row for row in capture_rows if row not in edges and not row["text"].startswith("clock source latency")]

    table_rows = [["", "Delay", "Time"]]
    external = rows[start]["text"] == "input external delay"
    table_rows.append(["launch clock at the " + ("reference pin" if external else "startpoint"), "", ps(launch)])
    for index in sorted(largest):
        table_rows.append(["  " + data[index]["text"], ps(data[index]["delay"]), ps(data[index]["time"])])
    table_rows.append(["data arrival", "", ps(path_info["arrival"])])
    if pins:
        own = capture_rows[pins[-1]]["text"].startswith(path_info["end"] + "/")
        table_rows.append(["capture clock at the " + ("endpoint" if own else "reference pin"), "",
                           ps(capture_rows[pins[-1]]["time"])])
    parts = [f"{SHORT_NAMES.get(row['text'], row['text'])} {row['delay'] * 1000:+.1f}" for row in adjustments]
    table_rows.append([f"data required ({', '.join(parts)})", "", ps(path_info["required"])])
    table_rows.append([f"slack ({path_info['status']})", "", ps(path_info["slack"])])

    def clock_of(note, rows_with_edge):
        match = CLOCKED.search(note)
        name = match.group(1) if match else "no clock"
        edge = re.search(r"\((rise|fall) edge\)", rows_with_edge[0]["text"]) if rows_with_edge else None
        port = next((kind + " port, " for kind in ("input", "output") if f"{kind} port" in note), "")
        return port + (f"{name} {edge.group(1)}" if edge else name)

    launch_edges = [row for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])]
    lines = [f"From  {path_info['start']} ({clock_of(path_info['start_note'], launch_edges)})",
             f"To    {path_info['end']} ({clock_of(path_info['end_note'], edges)})"]
    lines += columns(table_rows, right=(1, 2))
    return lines, len(data)


def worst(paths):
    return min(paths, key=lambda path_info: path_info["slack"])


def check_figure(level, figures, name, value, source):
    if name not in figures:
        raise Failure(f"report.json of {level}: no figure {name}")
    if abs(figures[name] - value) > SLACK_TOLERANCE_NS:
        raise Failure(f"{source}: worst slack {value} ns, but report.json of {level} gives {name} = {figures[name]} ns")


def worst_paths(signoff, reports):
    out = section("Worst paths of each level")
    out += ["Each excerpt gives the startpoint and endpoint with their clocks, the launch clock arrival, "
            f"the {STAGES_SHOWN} largest cell and net stages of the data path in their order, the capture "
            "clock arrival and the required time. Times are in ps.", ""]
    for level in LEVELS:
        figures = reports[level]["figures"]
        for mode in MODES:
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                source = signoff / level / "timing" / mode / corner / f"{check}.rpt"
                log = source.parent / "sta.log"
                if "SCRIPT FINISHED" not in read_text(log):
                    raise Failure(f"{log}: the timing session did not finish")
                paths = parse_paths(source)
                path_info = worst(paths)
                check_figure(level, figures, f"{check}_slack_{mode}_{corner}_ns", path_info["slack"], source)
                expected = "max" if check == "setup" else "min"
                if path_info["type"] != expected:
                    raise Failure(f"{source}: worst path has type {path_info['type']}, {expected} expected")
                lines, stages = path_excerpt(path_info)
                out.append(f"Worst {check} path of {level} in {mode} mode at {corner}, group {path_info['group']}, "
                           f"{stages} stages (``{source}``):")
                out.append("")
                out += literal(lines)
    return out


# -----------------------------------------------------------------------------
# Lane boundary
# -----------------------------------------------------------------------------
CLOCKED_REGISTERS = re.compile(r"^BOUNDARY (\S+) clocked (\d+) of (\d+) register clock pins$", re.M)
BOUNDARY = re.compile(r"^BOUNDARY (\S+) (\S+) (in|out) (setup|hold) (slow|fast) (\d+) pins (?:(-?\d+\.\d+) ps (\S+) (\S+)|none)$")
CORNERS = {"slow": "SS", "fast": "FF"}
GROUP_TITLES = {"link": "link", "credit_ready": "credits and ready", "result": "result", "result_ready": "result ready",
                "status": "status", "scan": "scan", "reset_scan_enable": "reset and scan enable", "other": "other"}


def boundary(checks):
    out = section("Paths across the lane boundary")
    out += ["Flat timing links the top with the eight lane copies, each with the lane's parasitics, "
            "and reports the worst path through the lane pins of each group in each direction, over all "
            "copies (in: top to lane, out: lane to top). Slack in ps, setup at SS, hold at FF.", ""]
    for mode in MODES:
        logs = [checks / f"flat_timing_{mode}_{corner}.log" for corner in CORNERS]
        texts = [read_text(log) for log in logs]
        for log, corner, text in zip(logs, CORNERS, texts):
            if f"flat timing {mode} {corner}: " not in text:
                raise Failure(f"{log}: no verdict line")
        log = checks / f"flat_timing_{mode}_*.log"
        text = "\n".join(texts)
        failed = re.search(r"^BOUNDARY report failed: (.*)$", text, re.M)
        if failed:
            raise Failure(f"{log}: the boundary report failed: {failed.group(1)}")
        clocked = CLOCKED_REGISTERS.search(text)
        if not clocked or clocked.group(1) != mode:
            raise Failure(f"{log}: no count of clocked registers")
        entries = {}
        order = []
        for line in text.splitlines():
            if not line.startswith("BOUNDARY") or CLOCKED_REGISTERS.match(line):
                continue
            match = BOUNDARY.match(line)
            if not match or match.group(1) != mode:
                raise Failure(f"{log}: unparsed line: {line}")
            group, direction, check = match.group(2), match.group(3), match.group(4)
            key = (group, direction)
            if key not in entries:
                entries[key] = {}
                order.append(key)
            entries[key][check] = (match.group(5),) + match.groups()[5:]
        if not entries:
            raise Failure(f"{log}: no BOUNDARY lines (flat_timing.tcl without boundary report?)")
        rows = [["Group", "Pins", "Check", "Slack", "Startpoint -> endpoint"]]
        for key in order:
            group, direction = key
            for check in ("setup", "hold"):
                if check not in entries[key]:
                    raise Failure(f"{log}: no {check} line for {group} {direction}")
                corner, pins, slack, start, end = entries[key][check]
                corner = CORNERS[corner]
                title = f"{GROUP_TITLES.get(group, group)} {direction}" if check == "setup" else ""
                count = pins if check == "setup" else ""
                if slack is None:
                    rows.append([title, count, f"{check} {corner}", "-", "no timed path"])
                else:
                    rows.append([title, count, f"{check} {corner}", f"{float(slack):.1f}", f"{start} -> {end}"])
        out.append(f"Boundary paths in {mode} mode (``{log}``):")
        out.append("")
        out += literal(columns(rows, right=(1, 3)))
        reached, total = int(clocked.group(2)), int(clocked.group(3))
        note = f"In {mode} mode a clock reaches {reached} of the {total} register clock pins of the flat design"
        if reached < total:
            note += f", and the other {total - reached} are timed by no path"
        untimed = [f"{GROUP_TITLES.get(group, group)} {direction}" for group, direction in order
                   if any(fields[2] is None for fields in entries[(group, direction)].values())]
        if untimed:
            note += f". No path is timed through these groups in at least one check: {', '.join(untimed)}"
        out += [note + ".", ""]
    return out


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
TREE_CHECK = re.compile(r"^(\S+): insertion (-?\d+\.\d+) to (-?\d+\.\d+) ps, skew (-?\d+\.\d+) ps over \d+ register clock pins$", re.M)
TREE_SPAN = re.compile(r"^TREE (\S+) (late|early|nominal|macros|block \S+|tree \S+) (\d+) sinks "
                       r"(-?\d+\.\d+) (-?\d+\.\d+) ps (\S+) (\S+)$")
PORT_SKEW = re.compile(r"^(-?\d+\.?\d*(?:e-?\d+)?) ns \(at most [\d.e-]+\), .* mean (-?\d+\.?\d*)")


def read_tree(log):
    text = read_text(log)
    if not re.search(r"^clock tree \S+: (PASS|FAIL)$", text, re.M):
        raise Failure(f"{log}: no verdict line")
    failed = re.search(r"^TREE report failed: (.*)$", text, re.M)
    if failed:
        raise Failure(f"{log}: the tree report failed: {failed.group(1)}")
    clocks = {}
    for match in TREE_CHECK.finditer(text):
        clocks[match.group(1)] = {"low": float(match.group(2)), "high": float(match.group(3)),
                                  "skew": float(match.group(4)), "spans": {}}
    if not clocks:
        raise Failure(f"{log}: no insertion line")
    for line in text.splitlines():
        if not line.startswith("TREE "):
            continue
        match = TREE_SPAN.match(line)
        if not match or match.group(1) not in clocks:
            raise Failure(f"{log}: unparsed line: {line}")
        clocks[match.group(1)]["spans"][match.group(2)] = {
            "count": int(match.group(3)), "low": float(match.group(4)), "high": float(match.group(5)),
            "first": match.group(6), "last": match.group(7)}
    for name, clock in clocks.items():
        for key in ("late", "early", "nominal"):
            if key not in clock["spans"]:
                raise Failure(f"{log}: no TREE {key} line for {name} (clock_tree.tcl without the group report?)")
        if not any(key.startswith("tree ") for key in clock["spans"]):
            raise Failure(f"{log}: no TREE tree line for {name}")
    return clocks


def block_of(pin):
    name = pin.rsplit("/", 1)[0]
    return name.split(".", 1)[0] if "." in name else "(top)"


def signoff_clock(report, level, name):
    items = report["checks"].get("clocks", {}).get("items", [])
    for item in items:
        if item.get("name") == f"port_skew/func/SS/{name}":
            match = PORT_SKEW.match(item.get("text", ""))
            if not match:
                raise Failure(f"report.json of {level}: unparsed item {item['name']}: {item.get('text')}")
            return float(match.group(1)) * 1000, float(match.group(2)) * 1000
    raise Failure(f"report.json of {level}: no clocks item port_skew/func/SS/{name}")


TREE_CORNERS = ("SS", "TT", "FF")
INSERTION = re.compile(r"^INSERTION (\S+) (SS|TT|FF): (-?\d+\.\d+) to (-?\d+\.\d+) ps over (\d+) register clock pins$", re.M)
REFERENCE = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]", re.M)


def corner_insertion(checks, level_tag, names):
    """Insertion of each clock at each corner from the clock-tree logs"""
    found = {}
    for corner in TREE_CORNERS:
        log = checks / (f"clock_tree_{level_tag}" + ("" if corner == "SS" else f"_{corner}") + ".log")
        text = read_text(log)
        for match in INSERTION.finditer(text):
            if match.group(2) != corner:
                raise Failure(f"{log}: INSERTION line of corner {match.group(2)}")
            found[(match.group(1), corner)] = (float(match.group(3)), float(match.group(4)), int(match.group(5)))
        for name in names:
            if (name, corner) not in found:
                raise Failure(f"{log}: no INSERTION line for {name} (clock_tree.tcl without the corner report?)")
    return found


def corner_references(signoff, level, names):
    """Reference register of each clock's port budgets at each corner, func mode"""
    found = {}
    for corner in TREE_CORNERS:
        path = signoff / level / "timing" / "func" / corner / "effective.sdc"
        pins = {}
        for match in REFERENCE.finditer(read_text(path)):
            pins.setdefault(match.group(1), set()).add(match.group(2))
        for name in names:
            if len(pins.get(name, ())) != 1:
                raise Failure(f"{path}: {len(pins.get(name, ()))} reference pins for {name}, not one")
            found[(name, corner)] = next(iter(pins[name]))
    return found


def corner_mean(report, level, name, corner):
    for item in report["checks"].get("clocks", {}).get("items", []):
        if item.get("name") == f"port_skew/func/{corner}/{name}":
            match = PORT_SKEW.match(item.get("text", ""))
            if not match:
                raise Failure(f"report.json of {level}: unparsed item {item['name']}: {item.get('text')}")
            return float(match.group(2)) * 1000
    raise Failure(f"report.json of {level}: no clocks item port_skew/func/{corner}/{name}")


def clock_arrival(checks, signoff, reports, trees):
    level = "iqe_top"
    names = list(trees[level])
    insertion = corner_insertion(checks, "top", names)
    references = corner_references(signoff, level, names)
    out = ["The following table gives the top's clocks at each corner in func mode: the insertion to the "
           "registers other than those clocked apart (the ingress input stage), with the derates, from the "
           "clock-tree check at that corner; the mean arrival that the port budgets count from, from the "
           "sign-off ``report.json``; and the reference register whose clock pin the budgets name, from the "
           "sign-off's effective constraints of the corner. Times in ps after the clock pin.", ""]
    rows = []
    for name in names:
        for corner in TREE_CORNERS:
            low, high, count = insertion[(name, corner)]
            rows.append([name, corner, f"{low:.1f} to {high:.1f}", f"{corner_mean(reports[level], level, name, corner):.1f}",
                         references[(name, corner)].removesuffix("/CLK")])
    out += table(["Clock", "Corner", "Insertion", "Mean", "Reference register"], rows)
    return out


def explanation(level, name, clock):
    spans = clock["spans"]
    nominal = spans["nominal"]
    spread = nominal["high"] - nominal["low"]
    derate = clock["skew"] - spread
    blocks = {key[6:]: span for key, span in spans.items() if key.startswith("block ")}
    early_block = block_of(nominal["first"])
    late_block = block_of(nominal["last"])
    first = (f"The {clock['skew']:.1f} ps skew of {name} in {level} is the late arrival of the latest register "
             f"({clock['high']:.1f} ps) less the early arrival of the earliest ({clock['low']:.1f} ps), so "
             f"{derate:.1f} ps of it comes from the early and late derates on an insertion of about "
             f"{(nominal['low'] + nominal['high']) / 2:.0f} ps, and without derates the {nominal['count']} "
             f"registers lie within {spread:.1f} ps.")
    def where(block, time):
        inside = f", the whole block {blocks[block]['low']:.1f} to {blocks[block]['high']:.1f} ps" if block in blocks else ""
        return f"{block} ({time:.1f} ps{inside})"

    if early_block == late_block:
        second = (f"The earliest and the latest register are both in {early_block} "
                  f"({nominal['low']:.1f} and {nominal['high']:.1f} ps)")
    else:
        second = (f"The earliest register is in {where(early_block, nominal['low'])} and the latest in "
                  f"{where(late_block, nominal['high'])}")
    gated = spans.get("tree gated")
    ungated = spans.get("tree ungated")
    if gated and ungated:
        gated_text = f"the {gated['count']} registers behind clock gates ({gated['low']:.1f} to {gated['high']:.1f} ps)"
        ungated_text = (f"the {ungated['count']} on the ungated tree "
                        f"({ungated['low']:.1f} to {ungated['high']:.1f} ps)")
        if min(gated["high"], ungated["high"]) > max(gated["low"], ungated["low"]):
            second += f", and {gated_text} and {ungated_text} overlap, so the gates do not set the skew."
        elif gated["low"] >= ungated["high"]:
            second += (f", and {gated_text} are clocked {gated['low'] - ungated['high']:.1f} ps after "
                       f"{ungated_text}, so the gates make part of the spread.")
        else:
            second += (f", and {gated_text} are clocked {ungated['low'] - gated['high']:.1f} ps before "
                       f"{ungated_text}, so the gates make part of the spread.")
    else:
        second += "."
    return first + " " + second


def clock_trees(checks, signoff, reports):
    out = section("Clock insertion and skew")
    logs = {"iqe_lane": checks / "clock_tree_lane.log", "iqe_top": checks / "clock_tree_top.log"}
    trees = {level: read_tree(log) for level, log in logs.items()}
    out += ["The clock-tree check times each level at SS on its own and reports the smallest early and the "
            "largest late insertion to the registers. Nominal is the same without derates. The sign-off "
            "figures are the mean arrival at the port registers and their largest distance from it, at SS "
            "in func mode, and the level's clock skew figure. Times in ps, from "
            + ", ".join(f"``{log}``" for log in logs.values())
            + " and the sign-off ``report.json`` of each level.", ""]
    rows = []
    for level in LEVELS:
        figures = reports[level]["figures"]
        if "clock_skew_ns" not in figures:
            raise Failure(f"report.json of {level}: no figure clock_skew_ns")
        for name, clock in trees[level].items():
            nominal = clock["spans"]["nominal"]
            port_skew, mean = signoff_clock(reports[level], level, name)
            rows.append([level, name, str(nominal["count"]), f"{clock['low']:.1f} to {clock['high']:.1f}",
                         f"{clock['skew']:.1f}", f"{nominal['low']:.1f} to {nominal['high']:.1f}",
                         f"{nominal['high'] - nominal['low']:.1f}", f"{mean:.1f}", f"{port_skew:.1f}",
                         f"{figures['clock_skew_ns'] * 1000:.1f}" if name == next(iter(trees[level])) else ""])
    out += ["The following table lists the insertion and skew of each clock.", ""]
    out += table(["Level", "Clock", "Registers", "Insertion", "Skew", "Nominal", "Spread",
                  "Port mean", "Port skew", "Level skew"], rows)
    lane = trees["iqe_lane"].get("clk")
    for name, clock in trees["iqe_top"].items():
        macros = clock["spans"].get("macros")
        if macros and lane:
            inside = lane["spans"]["nominal"]
            own = clock["spans"]["nominal"]
            out.append(f"The {macros['count']} lane clock pins on {name} are reached at {macros['low']:.1f} to "
                       f"{macros['high']:.1f} ps without derates. With the lane's own nominal insertion of "
                       f"{inside['low']:.1f} to {inside['high']:.1f} ps, the lanes' registers are clocked at about "
                       f"{macros['low'] + inside['low']:.0f} to {macros['high'] + inside['high']:.0f} ps, against "
                       f"{own['low']:.1f} to {own['high']:.1f} ps for the top's own registers.")
            out.append("")
    for level in LEVELS:
        for name, clock in trees[level].items():
            out.append(explanation(level, name, clock))
            out.append("")
    out += clock_arrival(checks, signoff, reports, trees)
    return out


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, other = match.groups()
        if other:
            raise Failure(f"unexpected character {other!r}")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.loads = {}
        self.ranges = {}
        self.outputs = set()
        self.inputs = set()
        self.alias = {}
        self.parse(list(tokens(read_text(path))))

    def fail(self, text):
        raise Failure(f"{self.path}: {text}")

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def parse(self, stream):
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def take(kind=None, value=None):
            nonlocal position
            token = peek()
            if token[0] == "end":
                self.fail("the netlist ends before endmodule")
            if (kind and token[0] != kind) or (value and token[1] != value):
                self.fail(f"expected {value or kind}, found {token[1]!r} at token {position}")
            position += 1
            return token[1]

        def bits():
            token = peek()
            if token == ("mark", "{"):
                take()
                found = []
                while True:
                    found += bits()
                    if peek() == ("mark", ","):
                        take()
                        continue
                    take("mark", "}")
                    return found
            if token[0] == "constant":
                take()
                return [None]
            name = take("name")
            if peek() == ("mark", "["):
                take()
                first = int(take("number"))
                if peek() == ("mark", ":"):
                    take()
                    last = int(take("number"))
                    take("mark", "]")
                    step = -1 if first > last else 1
                    return [f"{name}[{index}]" for index in range(first, last + step, step)]
                take("mark", "]")
                return [f"{name}[{first}]"]
            if name in self.ranges:
                first, last = self.ranges[name]
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            return [name]

        take("name", "module")
        take("name")
        while peek() != ("mark", ";"):
            take()
        take()
        while True:
            keyword = take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == ("mark", "["):
                    take()
                    first = int(take("number"))
                    take("mark", ":")
                    last = int(take("number"))
                    take("mark", "]")
                    span = (first, last)
                while True:
                    name = take("name")
                    if span:
                        self.ranges[name] = span
                    if keyword in ("input", "output"):
                        ports = self.outputs if keyword == "output" else self.inputs
                        if span:
                            step = -1 if span[0] > span[1] else 1
                            ports.update(f"{name}[{index}]" for index in range(span[0], span[1] + step, step))
                        else:
                            ports.add(name)
                    if peek() == ("mark", ","):
                        take()
                        continue
                    take("mark", ";")
                    break
                continue
            if keyword == "assign":
                left = bits()
                take("mark", "=")
                right = bits()
                take("mark", ";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if source is not None and target is not None and self.root(target) != self.root(source):
                        self.alias[self.root(target)] = self.root(source)
                continue
            cell = keyword
            instance = take("name")
            take("mark", "(")
            pins = {}
            while peek() != ("mark", ")"):
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                connected = bits() if peek() != ("mark", ")") else []
                take("mark", ")")
                pins[pin] = connected
                if peek() == ("mark", ","):
                    take()
            take("mark", ")")
            take("mark", ";")
            self.cells[instance] = cell
            self.connections[instance] = pins
        self.outputs = {self.root(bit) for bit in self.outputs}
        self.inputs = {self.root(bit) for bit in self.inputs}
        for instance, pins in self.connections.items():
            for pin, connected in pins.items():
                for bit in connected:
                    if bit is not None:
                        self.loads.setdefault(self.root(bit), []).append((instance, pin))


REGISTER = re.compile(r"^(SDF|DFF)")
INPUT_STAGE_PORTS = {"iqe_top": "s_axis_"}


def outputs_of(kinds, cell):
    return kinds[cell]["outputs"] if cell in kinds else []


def input_cone(netlist, prefix, kinds, memories):
    """Cells between the input ports named prefix* and the registers, clock
    gates, memories and lanes that capture them."""
    cone = set()
    waiting = [bit for bit in netlist.inputs if bit.startswith(prefix)]
    if not waiting:
        netlist.fail(f"no input port {prefix}*")
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cells[load]
            if (pin in outputs_of(kinds, cell) or cell in PARTITIONS or cell in memories or REGISTER.match(cell)
                    or kinds.get(cell, {}).get("kind") == "clock_gate"):
                continue
            cone.add(load)
            for out_pin, nets in netlist.connections[load].items():
                if out_pin in outputs_of(kinds, cell):
                    waiting += [netlist.root(bit) for bit in nets if bit is not None]
    return cone


def hold_buffers(build, memories, memory_list):
    out = section("Hold buffers")
    out += ["The hold repair names its buffers hold followed by a number. Each buffer is counted once, by "
            "the first of these that its fan-out reaches through further buffers and inverters: the SI pin "
            "of a scan flop or the scan_in pin of a lane (scan hop), a memory pin (memory input), another "
            "pin of a lane (lane input), and any other pin or port (functional). The top's functional "
            "buffers are split into those between the s_axis input ports and the registers and clock "
            "gates that capture them (ingress input stage) and the rest.", ""]
    kinds = ("scan hop", "memory input", "lane input", "functional")
    rows = []
    for level in LEVELS:
        netlist = Netlist(build / level / "final.v")
        try:
            cells = netlist_kinds([build / level / "final.v"], memory_list)
        except LibertyError as error:
            raise Failure(f"Liberty: {error}")
        counts = dict.fromkeys(kinds, 0)
        stage_cone = (input_cone(netlist, INPUT_STAGE_PORTS[level], cells, memories)
                      if level in INPUT_STAGE_PORTS else None)
        input_stage = 0
        found = 0
        for instance, cell in netlist.cells.items():
            if not HOLD_BUFFER.match(instance):
                continue
            found += 1
            pins = netlist.connections[instance]
            output = outputs_of(cells, cell)[0] if cells.get(cell, {}).get("kind") == "buffer" else ""
            if not output or len(pins.get(output, [])) != 1 or pins[output][0] is None:
                netlist.fail(f"hold buffer {instance} ({cell}) is not a buffer with its output connected")
            reached = set()
            visited = set()
            waiting = [(netlist.root(pins[output][0]), instance)]
            while waiting:
                net, driver = waiting.pop()
                if net in visited:
                    continue
                visited.add(net)
                if net in netlist.outputs:
                    reached.add("functional")
                for load, pin in netlist.loads.get(net, []):
                    load_cell = netlist.cells[load]
                    load_pins = netlist.connections[load]
                    if load == driver and pin in outputs_of(cells, load_cell):
                        continue
                    if STANDARD_CELL.search(load_cell):
                        kind = cells.get(load_cell, {})
                        if kind.get("kind") in ("buffer", "inverter") and pin in kind["inputs"]:
                            load_output = load_pins.get(kind["outputs"][0])
                            if load_output and load_output[0] is not None:
                                waiting.append((netlist.root(load_output[0]), load))
                        elif pin == "SI":
                            reached.add("scan hop")
                        else:
                            reached.add("functional")
                    elif load_cell in memories:
                        reached.add("memory input")
                    elif load_cell in PARTITIONS:
                        reached.add("scan hop" if pin == "scan_in" else "lane input")
                    else:
                        netlist.fail(f"cell {load_cell} of {load} is neither a standard cell, a memory nor a lane")
            if not reached:
                netlist.fail(f"hold buffer {instance} drives nothing")
            kind = next(kind for kind in kinds if kind in reached)
            counts[kind] += 1
            if kind == "functional" and stage_cone is not None and instance in stage_cone:
                input_stage += 1
        if not found:
            netlist.fail("no hold buffers (hold*) in the netlist")
        stage_text = str(input_stage) if stage_cone is not None else "none"
        other_text = str(counts["functional"] - input_stage)
        rows.append([level] + [str(counts[kind]) for kind in kinds[:3]] + [stage_text, other_text, str(found)])
    out += ["The following table counts the hold buffers of each level's final netlist ("
            + ", ".join(f"``{build / level / 'final.v'}``" for level in LEVELS) + ").", ""]
    out += table(["Level", "Scan hop", "Memory input", "Lane input", "Functional, ingress input stage",
                  "Functional, other", "Total"], rows)
    return out


REPAIR_KINDS = (
    ("setup rebuffer", re.compile(r"^rebuffer\d+$")),
    ("slew and load", re.compile(r"^(load_slew|max_cap|max_length|fanout|split|wire)\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("scan out", re.compile(r"^scan_out_\d+_buffer$")),
)
CLOCK_BUFFER = re.compile(r"^(clkbuf_|rootbuf_|clkload\d)")


def repair_buffers(build):
    out = section("Repair and clock buffers")
    out += ["The repair names its other buffers by their purpose, and the clock tree names its buffers "
            "clkbuf (the input stage's among them) or clkload. The following table counts them in each "
            "level's final netlist.", ""]
    rows = []
    for level in LEVELS:
        netlist = Netlist(build / level / "final.v")
        counts = dict.fromkeys([kind for kind, _ in REPAIR_KINDS] + ["clock tree"], 0)
        for instance in netlist.cells:
            if CLOCK_BUFFER.match(instance):
                counts["clock tree"] += 1
                continue
            for kind, pattern in REPAIR_KINDS:
                if pattern.match(instance):
                    counts[kind] += 1
                    break
        if not counts["clock tree"]:
            netlist.fail("no clock-tree buffers (clkbuf_*) in the netlist")
        rows.append([level] + [str(counts[kind]) for kind in counts])
    out += table(["Level"] + [kind.capitalize() for kind, _ in REPAIR_KINDS] + ["Clock tree"], rows)
    return out


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def runs(build, signoff, reports):
    out = []
    for level in LEVELS:
        report = reports[level]
        key = f"build/{level}/final.def"
        recorded = report.get("inputs", {}).get(key)
        current = build / level / "final.def"
        if not current.is_file():
            raise Failure(f"{current}: missing")
        if recorded is None:
            note = "records no final DEF"
        elif recorded == digest(current):
            note = "timed the final DEF that is in the build folder now"
        else:
            note = "timed another final DEF than the one in the build folder now"
            print(f"report_excerpts: warning: sign-off run of {level} {note}", file=sys.stderr)
        out.append(f"The sign-off run of {level} (``{signoff / level}``, "
                   f"verdict {report.get('verdict')}) {note}.")
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Write reStructuredText excerpts of the sign-off reports.")
    parser.add_argument("--build", default="build", help="build folder (default: build)")
    parser.add_argument("--signoff", help="sign-off output folder (default: BUILD/signoff)")
    parser.add_argument("--checks", help="own scripts' logs (default: BUILD/checks)")
    parser.add_argument("--memories", help="memory list (default: BUILD/mem/memories.list)")
    parser.add_argument("output", nargs="?", help="output file (default: stdout)")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    signoff = Path(arguments.signoff) if arguments.signoff else build / "signoff"
    checks = Path(arguments.checks) if arguments.checks else build / "checks"
    memory_list = Path(arguments.memories) if arguments.memories else build / "mem" / "memories.list"

    try:
        reports = {}
        for level in LEVELS:
            path = signoff / level / "report.json"
            try:
                reports[level] = json.loads(read_text(path))
            except json.JSONDecodeError as error:
                raise Failure(f"{path}: {error}")
            if "figures" not in reports[level] or "checks" not in reports[level]:
                raise Failure(f"{path}: no figures or checks")
        memories = set()
        for line in read_text(memory_list).splitlines():
            if line.strip() and not line.startswith("#"):
                memories.add(line.split()[0])
        lines = [".. Generated by scripts/report_excerpts.py from the sign-off runs, the flat-timing and",
                 "   clock-tree logs and the final netlists; do not edit.", ""]
        lines += runs(build, signoff, reports)
        lines += worst_paths(signoff, reports)
        lines += boundary(checks)
        lines += clock_trees(checks, signoff, reports)
        lines += hold_buffers(build, memories, memory_list)
        lines += repair_buffers(build)
    except Failure as failure:
        print(f"report_excerpts: FAIL {failure}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip("\n") + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
