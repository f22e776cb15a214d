# =============================================================================
# liberty_cells.py
# Buffers, inverters and clock gates by their Liberty function
# =============================================================================
# A buffer or an inverter is a cell with one input and one output whose
# function is the input or its complement, and a clock gate carries
# clock_gating_integrated_cell with its pins marked. The kit's views of every
# threshold that the netlists use are read at TIMING_CORNER (SS if unset), a
# copy in TIMING_LIBS taking the place of the kit's file, and the memories'
# views from the memory list. Imported by scan_shift.py and report_excerpts.py.

import gzip
import os
import re

GROUPS = ("INVBUF_{vt}_{corner}_nldm_220122.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
          "AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
          "SEQ_{vt}_{corner}_nldm_220123.lib")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
              "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}

TOKEN = re.compile(r'"[^"]*"|(\w+)\s*\(((?:[^(){};"]|"[^"]*")*)\)\s*\{|(\})'
                   r'|\b(direction|function|clock_gating_integrated_cell|clock_gate_\w+_pin)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
ATTRIBUTES = ("direction", "function", "clock_gating_integrated_cell", "clock_gate_")


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Files the flow reads
# -----------------------------------------------------------------------------
def liberty_files(netlists, memory_list=None):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    corner = os.environ.get("TIMING_CORNER") or "SS"
    copies = os.environ.get("TIMING_LIBS", "")
    text = ""
    for path in netlists:
        if not os.path.isfile(path):
            raise LibertyError(f"{path} missing")
        text += open(path).read()
    files = []
    for suffix in sorted(set(re.findall(r"_ASAP7_75t_(L|SL|R)\b", text))):
        for group in GROUPS:
            name = "asap7sc7p5t_" + group.format(vt=THRESHOLDS[suffix], corner=corner)
            copy = os.path.join(copies, name) if copies else ""
            files.append(copy if copy and os.path.isfile(copy) else os.path.join(platform, name))
    memories = str(memory_list) if memory_list else os.environ.get("FLOW_MEMORIES", "")
    if not memories or not os.path.isfile(memories):
        raise LibertyError(f"memory list {memories or '(FLOW_MEMORIES)'} can't be read")
    for line in open(memories):
        if line.strip() and not line.startswith("#"):
            files.append(line.split()[2])
    return files


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------
def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="latin-1") as handle:
                return handle.read()
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise LibertyError(f"{path} can't be read: {error}")


# Cells of one file: name -> {"pins": {pin: {attribute: value}}, "gate": bool}.
# Table rows (lines that open with a quote) hold no group, so only the other
# lines are read.
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    cells = {}
    stack = []
    cell = None
    for line in text.split("\n"):
        line = line.strip()
        if not line or line[0] == '"' or not ("{" in line or "}" in line or line.startswith(ATTRIBUTES)):
            continue
        for match in TOKEN.finditer(line):
            kind, names, close, attribute, value = match.groups()
            if kind:
                names = [name.strip().strip('"') for name in names.split(",")]
                if (kind == "library") != (not stack):
                    raise LibertyError(f"{path}: {kind} group {' '.join(names)} out of place")
                stack.append((kind, names))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(names[0], {"pins": {}, "gate": False})
            elif close:
                if not stack:
                    raise LibertyError(f"{path}: a brace closes no group")
                stack.pop()
                if len(stack) < 2:
                    cell = None
            elif attribute and cell is not None:
                value = value.strip().strip('"')
                if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    for name in stack[-1][1]:
                        cell["pins"].setdefault(name, {})[attribute] = value
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups not closed, the file is cut short")
    if not cells:
        raise LibertyError(f"{path}: no cell")
    return cells


def bare(function):
    function = function.replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function


def cell_kinds(paths):
    """Every cell of the files as {"kind", "inputs", "outputs", "roles"}: kind
    is buffer, inverter, clock_gate or "", and roles gives a clock gate's pin
    of each role (clock, enable, test, out)."""
    kinds = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            pins = cell["pins"]
            inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
            outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
            kind = ""
            roles = {}
            if cell["gate"]:
                kind = "clock_gate"
                for pin, attributes in pins.items():
                    for attribute, role in GATE_ROLES.items():
                        if attributes.get(attribute) == "true":
                            roles[role] = pin
                for role in ("clock", "enable", "out"):
                    if role not in roles:
                        raise LibertyError(f"{path}: clock gate {name} has no {role} pin marked")
            elif len(inputs) == 1 and len(outputs) == 1:
                function = bare(pins[outputs[0]].get("function", ""))
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                    kind = "inverter"
            kinds[name] = {"kind": kind, "inputs": inputs, "outputs": outputs, "roles": roles}
    return kinds


def netlist_kinds(netlists, memory_list=None):
    return cell_kinds(liberty_files([str(path) for path in netlists], memory_list))

