#!/usr/bin/env python3
# =============================================================================
# crosstalk_spef.py
# Coupling shares and crosstalk bound copies of a SPEF
# =============================================================================
"""Coupling capacitance of a SPEF, and copies with the coupling bounded.

  crosstalk_spef.py double IN OUT       every coupling as twice its value to ground on both nets
  crosstalk_spef.py zero IN OUT         every coupling left out
      [--classes FILE --within CLASS]   only the couplings between nets of one class
  crosstalk_spef.py shares IN [--classes FILE] [--top N]
  crosstalk_spef.py couplings IN NET...
"""

import argparse
import collections
import sys

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
    "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
FACTORS = {"double": 2.0, "zero": 0.0}


class SpefError(Exception):
    pass


Net = collections.namedtuple("Net", "name total conn ground couplings lines")


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def read_spef(path):
    """Header lines, name map, ports and the nets in file order.

    Each net keeps its lines as read, its ground capacitance by node and its
    coupling capacitances as (local node, other node, value)."""
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    header, names, nets = [], {}, []
    delimiter = ":"
    section = "header"
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                if net is None:
                    header.append(line)
                else:
                    net.lines.append(line)
                continue
            key = words[0]
            if net is None:
                if key == "*D_NET":
                    section = "net"
                elif key in HEADER_KEYS and section == "header":
                    if key == "*DELIMITER":
                        delimiter = words[1]
                    header.append(line)
                    continue
                elif key == "*NAME_MAP" and section == "header":
                    section = "names"
                    header.append(line)
                    continue
                elif key == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                    header.append(line)
                    continue
                elif section == "names" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
                    header.append(line)
                    continue
                elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
                    header.append(line)
                    continue
                else:
                    raise SpefError(f"{where}: unparsed line: {line.strip()[:80]}")
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: *D_NET inside net {net.name}")
                if len(words) != 3:
                    raise SpefError(f"{where}: unparsed *D_NET line")
                net = Net(words[1], number_value(words[2], where), set(), {}, [], [line])
                part = "start"
                continue
            net.lines.append(line)
            if key == "*CONN" and part == "start":
                part = "conn"
            elif key == "*CAP" and part == "conn":
                part = "cap"
            elif key == "*RES" and part == "cap":
                part = "res"
            elif key == "*END" and part in ("cap", "res"):
                check_total(net, where)
                nets.append(net)
                net = None
            elif part == "conn" and key in ("*I", "*P") and len(words) >= 3:
                net.conn.add(words[1])
            elif part == "cap" and len(words) == 3:
                node = words[1]
                net.ground[node] = net.ground.get(node, 0.0) + number_value(words[2], where)
            elif part == "cap" and len(words) == 4:
                net.couplings.append((words[1], words[2], number_value(words[3], where)))
            elif part == "res" and len(words) == 4:
                number_value(words[3], where)
            else:
                raise SpefError(f"{where}: unparsed line in net {net.name}: {line.strip()[:80]}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END, the file is cut short")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return header, names, nets, delimiter


def number_value(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{where}: {text} is no number")


def check_total(net, where):
    own = sum(net.ground.values()) + sum(value for _, _, value in net.couplings)
    if abs(own - net.total) > 1e-4 * max(abs(net.total), abs(own)) + 1e-9:
        raise SpefError(f"{where}: net {net.name} totals {net.total:g}, its capacitances {own:g}")


def owners(nets, delimiter):
    """The net of every node: pins and ports by the nets' connections, internal
    nodes by the net name before the delimiter."""
    owner = {}
    for net in nets:
        for node in net.conn:
            owner[node] = net.name
    named = {net.name for net in nets}

    def owner_of(node):
        if node in owner:
            return owner[node]
        prefix = node.rpartition(delimiter)[0]
        return prefix if prefix in named else None
    return owner_of


def couplings_by_net(nets, delimiter):
    """Every coupling once per net that it touches, as {net: [(node, other net, value)]}.

    A writer may list a coupling in both nets or in one. One listed only in
    one net is added to the other."""
    owner = owners(nets, delimiter)
    listed = {}
    other_net = {}
    found = collections.defaultdict(list)
    for net in nets:
        for first, second, value in net.couplings:
            if owner(first) == net.name:
                local, other = first, second
            elif owner(second) == net.name:
                local, other = second, first
            else:
                raise SpefError(f"net {net.name}: coupling {first} {second} has no node on the net")
            partner = owner(other)
            if partner is None:
                raise SpefError(f"net {net.name}: coupling node {other} is on no net")
            if partner == net.name:
                raise SpefError(f"net {net.name}: coupling {first} {second} within the net")
            listed[(net.name, local, other)] = value
            other_net[other] = partner
            found[net.name].append((local, partner, value))
    for (name, local, other), value in listed.items():
        if (other_net[other], other, local) not in listed:
            found[other_net[other]].append((other, name, value))
    return found


# -----------------------------------------------------------------------------
# Bound copies
# -----------------------------------------------------------------------------
def write_bound(path_in, path_out, factor, classes_path=None, within=None):
    """With a class, only the couplings between two nets of that class are
    bounded, and the others are taken once to ground, as the timer reads them."""
    header, names, nets, delimiter = read_spef(path_in)
    found = couplings_by_net(nets, delimiter)
    bounded = None
    if within:
        classes, _ = read_classes(classes_path)
        bounded = {net.name for net in nets if classes.get(plain(names.get(net.name, net.name))) == within}
        if not bounded:
            raise SpefError(f"class {within} has no net in {path_in}")
    with open(path_out, "w") as out:
        out.writelines(header)
        for net in nets:
            ground = dict(net.ground)
            for node, other, value in found.get(net.name, []):
                taken = factor if bounded is None or (net.name in bounded and other in bounded) else 1.0
                ground[node] = ground.get(node, 0.0) + taken * value
            out.write(f"*D_NET {net.name} {sum(ground.values()):.6g}\n")
            in_cap = False
            for line in net.lines[1:]:
                key = line.split()[0] if line.split() else ""
                if key == "*CAP":
                    out.write(line)
                    for index, (node, value) in enumerate(ground.items(), 1):
                        out.write(f"{index} {node} {value:.6g}\n")
                    in_cap = True
                    continue
                if key in ("*RES", "*END"):
                    in_cap = False
                if not in_cap:
                    out.write(line)
    couplings = sum(len(values) for values in found.values()) // 2
    treated = f"taken {factor:g} times to ground on both nets" if factor else "left out"
    if within:
        treated += f" between nets of {within} ({len(bounded)} nets)"
    print(f"crosstalk_spef: {path_out}: {len(nets)} nets, {couplings} couplings, {treated}")


# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------
def read_classes(path):
    classes = {}
    order = []
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SpefError(f"{path}:{number}: not 'class<TAB>net'")
            name_class, net = fields
            if name_class not in order:
                order.append(name_class)
            key = plain(net)
            if key in classes and classes[key] != name_class:
                raise SpefError(f"{path}:{number}: net {net} in two classes")
            classes[key] = name_class
    if not classes:
        raise SpefError(f"{path}: no nets")
    return classes, order


def net_shares(path):
    _, names, nets, delimiter = read_spef(path)
    found = couplings_by_net(nets, delimiter)
    shares = {}
    for net in nets:
        coupling = sum(value for _, _, value in found.get(net.name, []))
        total = sum(net.ground.values()) + coupling
        name = plain(names.get(net.name, net.name))
        if name in shares:
            raise SpefError(f"{path}: net {name} twice")
        shares[name] = (coupling, total)
    return shares


def report_shares(path, classes_path, top):
    shares = net_shares(path)
    if classes_path:
        classes, order = read_classes(classes_path)
        for name in shares:
            if name not in classes:
                classes[name] = "no class"
        if "no class" in classes.values():
            order.append("no class")
    else:
        classes, order = {name: "all" for name in shares}, ["all"]
    rows = {name_class: [] for name_class in order}
    bare = 0
    for name, (coupling, total) in shares.items():
        if total <= 0:
            bare += 1
            continue
        rows[classes[name]].append((coupling / total, coupling, total, name))
    empty = [name_class for name_class in order if not rows[name_class]]
    if empty:
        raise SpefError(f"class {empty[0]} has no net with capacitance in {path}")

    print(f"crosstalk_spef: {path}, {len(shares)} nets, {bare} without capacitance")
    print()
    line = "{:<22} {:>6} {:>8} {:>8} {:>10} {:>10}  {}"
    print(line.format("Class", "Nets", "Mean", "Largest", "Coupling", "Total", "Net of the largest share"))
    print(line.format("", "", "%", "%", "fF", "fF", ""))
    print(line.format(*("-" * width for width in (22, 6, 8, 8, 10, 10, 24))))
    everything = []
    for name_class in order:
        values = rows[name_class]
        everything.extend(values)
        print(share_row(line, name_class, values))
    if len(order) > 1:
        print(line.format(*("-" * width for width in (22, 6, 8, 8, 10, 10, 24))))
        print(share_row(line, "total", everything))
    print()
    print("Shares are coupling over total wire capacitance of each net (pins left out),")
    print("the mean is over nets.")
    if top:
        print()
        print(f"Largest coupling in fF, {top} nets")
        for share, coupling, total, name in sorted(everything, key=lambda row: -row[1])[:top]:
            print(f"  {coupling * 1000:8.3f} of {total * 1000:8.3f} fF  {100 * share:5.1f}%  "
                  f"{classes[name]:<22} {name}")


def share_row(line, name_class, values):
    mean = 100 * sum(row[0] for row in values) / len(values)
    largest = max(values)
    return line.format(name_class, len(values), f"{mean:.1f}", f"{100 * largest[0]:.1f}",
                       f"{1000 * sum(row[1] for row in values):.1f}",
                       f"{1000 * sum(row[2] for row in values):.1f}", largest[3])


def report_couplings(path, wanted):
    _, names, nets, delimiter = read_spef(path)
    found = couplings_by_net(nets, delimiter)
    by_name = {plain(names.get(net.name, net.name)): net for net in nets}
    for name in wanted:
        net = by_name.get(plain(name))
        if net is None:
            raise SpefError(f"{path}: no net {name}")
        partners = collections.defaultdict(float)
        for _, other, value in found.get(net.name, []):
            partners[plain(names.get(other, other))] += value
        coupling = sum(partners.values())
        total = sum(net.ground.values()) + coupling
        print(f"net {plain(name)}: {1000 * total:.3f} fF, coupling {1000 * coupling:.3f} fF to {len(partners)} nets")
        for other, value in sorted(partners.items(), key=lambda item: -item[1]):
            print(f"  {1000 * value:8.3f} fF  {other}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in FACTORS:
        bound = commands.add_parser(name)
        bound.add_argument("spef")
        bound.add_argument("out")
        bound.add_argument("--classes", help="class<TAB>net lines, as the crosstalk bound writes them")
        bound.add_argument("--within", help="bound only the couplings between nets of this class")
    shares = commands.add_parser("shares")
    shares.add_argument("spef")
    shares.add_argument("--classes", help="class<TAB>net lines, as the crosstalk bound writes them")
    shares.add_argument("--top", type=int, default=0, help="list the nets of most coupling")
    couplings = commands.add_parser("couplings")
    couplings.add_argument("spef")
    couplings.add_argument("nets", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command in FACTORS:
            if bool(arguments.classes) != bool(arguments.within):
                parser.error("--within and --classes go together")
            write_bound(arguments.spef, arguments.out, FACTORS[arguments.command], arguments.classes, arguments.within)
        elif arguments.command == "shares":
            report_shares(arguments.spef, arguments.classes, arguments.top)
        else:
            report_couplings(arguments.spef, arguments.nets)
    except SpefError as error:
        print(f"crosstalk_spef: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
