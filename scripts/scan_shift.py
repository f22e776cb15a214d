#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# =============================================================================
# Usage: scan_shift.py OUT TOP CHAINS NETLIST... [-- MODEL...]
# The chains are traced from the netlists' connectivity, and a bench written
# to OUT shifts a pattern through all of them at once. SIM_RUN, SIM_GATES
# and SIM_TOP give the simulator command, its netlist options and the option
# that names the bench. Buffers and inverters are known by the function that
# the Liberty views give them (liberty_cells.py), FLOW_MEMORIES naming the
# memories' views.

import os
import re
import subprocess
import sys

from kit_cells import cell_models
from liberty_cells import LibertyError, netlist_kinds

KINDS = {}


def fail(text):
    print(f"SCAN FAIL {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def clean(name):
    return name.strip().lstrip("\\").strip()


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [p.strip() for p in parts if p.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: missing or empty")
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        bodies = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
        if not bodies:
            fail(f"{path}: no module")
        for name, _, body in bodies:
            modules[clean(name)] = parse_module(path, clean(name), body)
    return modules


def parse_module(path, name, body):
    ports, widths, instances, aliases = {}, {}, [], {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if match:
            kind, _, high, low, names = match.groups()
            for net in names.split(","):
                net = clean(net)
                if kind != "wire":
                    ports[net] = kind
                    widths[net] = (int(high), int(low)) if high else None
            continue
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            left, right = clean(match.group(1)), clean(match.group(2))
            aliases.setdefault(left, set()).add(right)
            aliases.setdefault(right, set()).add(left)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"{path}: module {name}: unparsed statement: {statement[:80]}")
        master, instance, pins = clean(match.group(1)), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            connections[pin] = net.strip()
        instances.append((master, instance, connections))
    return {"ports": ports, "widths": widths, "instances": instances, "aliases": aliases}


# Loads of every net, with bus pins of hierarchical instances split into bits
def index_loads(module, modules):
    loads = {}
    for master, instance, connections in module["instances"]:
        for pin, net in connections.items():
            if net.startswith("{") and master in modules:
                high, low = modules[master]["widths"][pin]
                for offset, bit in enumerate(split_top(net.strip("{}"))):
                    loads.setdefault(clean(bit), []).append((master, instance, f"{pin}[{high - offset}]"))
            elif net:
                loads.setdefault(clean(net), []).append((master, instance, pin))
    for net, others in module["aliases"].items():
        for other in others:
            loads.setdefault(net, []).append(("=", other, ""))
    return loads


def pin_net(module, modules, instance_name, pin):
    for master, instance, connections in module["instances"]:
        if instance != instance_name:
            continue
        base, _, bit = pin.partition("[")
        net = connections.get(base, "")
        if net.startswith("{"):
            high, low = modules[master]["widths"][base]
            return clean(split_top(net.strip("{}"))[high - int(bit.rstrip("]"))])
        return clean(net)
    return ""


# -----------------------------------------------------------------------------
# Chain tracer
# -----------------------------------------------------------------------------
def chain_steps(module, modules, loads, net, inverted, seen):
    """Chain inputs reached from a net through buffers, inverters and aliases."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    if net.startswith("scan_out[") and module["ports"].get("scan_out") == "output":
        found.append(("port", net, inverted))
    for master, instance, pin in loads.get(net, []):
        if master == "=":
            found += chain_steps(module, modules, loads, instance, inverted, seen)
        elif master in modules and pin.startswith("scan_in["):
            found.append(("block", (master, instance, pin), inverted))
        elif pin == "SI" and re.match(r"^SDF[HL]x", master):
            found.append(("flop", instance, inverted))
        elif master in KINDS and KINDS[master]["kind"] in ("buffer", "inverter") and pin in KINDS[master]["inputs"]:
            flip = KINDS[master]["kind"] == "inverter"
            found += chain_steps(module, modules, loads, output_net(module, instance), inverted != flip, seen)
    return found


# Net of a cell's only output, by its Liberty view
def output_net(module, instance_name):
    if "outputs" not in module:
        module["outputs"] = {}
        for master, instance, connections in module["instances"]:
            outputs = KINDS[master]["outputs"] if master in KINDS else []
            if len(outputs) == 1 and outputs[0] in connections:
                module["outputs"][instance] = clean(connections[outputs[0]])
    return module["outputs"].get(instance_name, "")


def trace(name, modules, port, memo):
    """Length, inversion and end port of the chain that starts at a port."""
    key = (name, port)
    if key in memo:
        return memo[key]
    module = modules[name]
    if "loads" not in module:
        module["loads"] = index_loads(module, modules)
    loads = module["loads"]
    length, inverted, net = 0, False, port
    while True:
        steps = chain_steps(module, modules, loads, net, inverted, set())
        if len(steps) != 1:
            ends = ", ".join(str(s[1]) for s in steps) or "nothing"
            fail(f"{name} {port}: chain forks or stops after {length} flops at {net} (reaches {ends})")
        kind, target, inverted = steps[0]
        if kind == "port":
            memo[key] = (length, inverted, target)
            return memo[key]
        if kind == "flop":
            length += 1
            inverted = not inverted
            net = output_net(module, target)
        else:
            master, instance, pin = target
            inner_length, inner_inverted, inner_end = trace(master, modules, pin, memo)
            length += inner_length
            inverted = inverted != inner_inverted
            net = pin_net(module, modules, instance, inner_end)
        if length > 1_000_000:
            fail(f"{name} {port}: chain loops")


def scan_flops(name, modules):
    total = 0
    for master, _, _ in modules[name]["instances"]:
        if re.match(r"^SDF[HL]x", master):
            total += 1
        elif master in modules:
            total += scan_flops(master, modules)
    return total


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
def write_bench(out, top, module, chains):
    longest = max(length for length, _ in chains.values())
    lines = ["// Generated by scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {longest + 64};")
    lines.append("  logic clock = 1'b0;")
    lines.append("  logic [CHAINS-1:0] chain_in;")
    lines.append("  wire  [CHAINS-1:0] chain_out;")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverted [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  function automatic bit pattern(int chain, int cycle);")
    lines.append("    int unsigned mixed;")
    lines.append("    mixed = cycle * 32'h9E3779B1 ^ chain * 32'h85EBCA6B;")
    lines.append("    mixed = mixed ^ (mixed >> 15);")
    lines.append("    return mixed[7];")
    lines.append("  endfunction")
    lines.append("")
    hookup = []
    for port, direction in module["ports"].items():
        width = module["widths"][port]
        if port in ("clk", "reg_clk"):
            hookup.append(f".{port}(clock)")
        elif port == "scan_en":
            hookup.append(f".{port}(1'b1)")
        elif port == "scan_in":
            hookup.append(".scan_in(chain_in)")
        elif port == "scan_out":
            hookup.append(".scan_out(chain_out)")
        elif direction == "input":
            bits = width[0] - width[1] + 1 if width else 1
            level = "1" if port in ("rst_n", "reg_rst_n") else "0"
            hookup.append(f".{port}({{{bits}{{1'b{level}}}}})")
    lines.append(f"  {top} dut (" + ",\n      ".join(hookup) + ");")
    lines.append("")
    lines.append("  initial begin")
    for index, (length, inverted) in sorted(chains.items()):
        lines.append(f"    length[{index}] = {length}; inverted[{index}] = {int(inverted)};")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int c = 0; c < CHAINS; c++) chain_in[c] = pattern(c, cycle);")
    lines.append("      @(posedge clock);")
    lines.append("      #4;")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (cycle + 1 >= length[c]) begin")
    lines.append("          compared[c]++;")
    lines.append("          if ($isunknown(chain_out[c])) unknown[c]++;")
    lines.append("          else if (chain_out[c] !== (pattern(c, cycle + 1 - length[c]) ^ inverted[c])) errors[c]++;")
    lines.append("        end")
    lines.append("      end")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      $display(\"chain %0d: %0d flops, %0d cycles compared, %0d wrong, %0d unknown\",")
    lines.append("               c, length[c], compared[c], errors[c], unknown[c]);")
    lines.append("      if (errors[c] || unknown[c] || compared[c] < 64) $error(\"chain %0d does not shift\", c);")
    lines.append("    end")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_tb.sv")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    models = []
    if "--" in arguments:
        models = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    if len(arguments) < 4:
        fail("usage: scan_shift.py OUT TOP CHAINS NETLIST... [-- MODEL...]")
    out, top, expected, netlists = arguments[0], arguments[1], int(arguments[2]), arguments[3:]
    os.makedirs(out, exist_ok=True)

    modules = read_netlists(netlists)
    if top not in modules:
        fail(f"module {top} is not in {' '.join(netlists)}")
    module = modules[top]
    try:
        KINDS.update(netlist_kinds(netlists))
    except LibertyError as error:
        fail(f"Liberty: {error}")
    # Fill and tap cells connect no pin and have no timing view
    unknown = sorted({master for name in modules for master, _, connections in modules[name]["instances"]
                      if any(connections.values())} - set(KINDS) - set(modules))
    if unknown:
        fail(f"no Liberty view or module for {len(unknown)} connected masters: {' '.join(unknown[:5])}")
    if module["widths"].get("scan_in") is None or module["widths"].get("scan_out") is None:
        fail(f"{top} has no scan_in or scan_out bus")
    count = module["widths"]["scan_in"][0] + 1
    if count != expected:
        fail(f"{top} has {count} chains, {expected} planned")

    chains, memo = {}, {}
    for index in range(count):
        length, inverted, end = trace(top, modules, f"scan_in[{index}]", memo)
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}")
        if length == 0:
            fail(f"chain {index} holds no flop")
        chains[index] = (length, inverted)
        print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    total = sum(length for length, _ in chains.values())
    flops = scan_flops(top, modules)
    print(f"{total} of {flops} scan flops on the chains")
    if total != flops:
        fail(f"{flops - total} scan flops are on no chain")

    bench = write_bench(out, top, module, chains)
    files = cell_models(out, netlists) + netlists + models + [bench]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = os.environ.get("SIM_RUN", "").split()
    if not command:
        fail("SIM_RUN is not set")
    command += os.environ.get("SIM_GATES", "").split() + os.environ.get("SIM_TOP", "").split()
    command += ["scan_shift_tb", "-f", os.path.join(out, "files.f")]
    log = os.path.join(out, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    if status != 0 or "SCAN DONE" not in text or re.search(r"\berror\b|does not shift", text, re.I):
        fail(f"simulation failed (exit {status}), see {log}")
    print(f"SCAN PASS {top}: {count} chains, {total} flops")


main()
