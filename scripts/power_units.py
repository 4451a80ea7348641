#!/usr/bin/env python3
# =============================================================================
# power_units.py
# Power by unit, clock gating and SRAM use
# =============================================================================
"""Reads the table of scripts/power_groups.tcl, the netlist it was made from,
the kit's Liberty and sign-off's activity annotation, and prints the power of
one level by group and by unit, its clock-gating coverage with each gate's
open share, and each SRAM's accesses per clock cycle.

Registers, gates and macros belong to the unit of their instance name. Clock
buffers are shared among the units of the sinks that they drive, in
proportion to the sinks. Other logic is shared among the units of the
registers and macros that it feeds, or, where it feeds only ports, of those
that feed it."""

import argparse
import collections
import csv
import re
import sys

CLOCK_HZ = 1e9 / 8.68


def fail(message):
    print(f"POWER UNITS ERROR {message}")
    sys.exit(1)


def read_directions(liberty_paths):
    directions = collections.defaultdict(dict)
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the top's port names."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", "", statement.split(" ", 1)[1]).split(","):
                ports.add(name.strip().split(" ")[-1])
            continue
        if head in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            continue
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+ )|[^)]*?)\s*\)", body):
            if net:
                connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, ports


def base_net(net):
    """A bus bit of a port, 'name[3]', is the port 'name'."""
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\"))


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def unit_of(name, depth):
    name = name.lstrip("\\")
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    unit = ".".join(parts[:depth])
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    return re.sub(r"(u_bin_pipe|u_part)\d$", r"\1*", unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="CELL=MW, power of each instance of a hardened macro from its own run")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    rows = {}
    with open(args.table) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        fail(f"empty table {args.table}")
    instances, ports = read_netlist(args.netlist)
    directions = read_directions(args.liberty)
    activity = read_activity(args.activity)
    macro_mw = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        macro_mw[cell] = float(value)

    missing = [name for name in rows if rows[name]["group"] != "physical" and name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist, e.g. {missing[:3]}")

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if name not in rows:
            continue
        pins = directions.get(cell)
        if pins is None:
            if rows[name]["group"] == "physical":
                continue
            fail(f"cell {cell} of {name} not in the Liberty files")
        for pin, net in connections.items():
            direction = pins.get(pin)
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    group = {name: rows[name]["group"] for name in rows}
    sequential = {"register", "clock_gate", "macro"}

    # Units of what a logic cell feeds, and of what feeds it
    forward_memo = {}

    def forward(name):
        if name in forward_memo:
            return forward_memo[name]
        forward_memo[name] = frozenset()
        reached = set()
        cell, connections = instances[name]
        for pin, net in connections.items():
            if directions[cell].get(pin) != "output":
                continue
            if base_net(net) in ports:
                reached.add("ports")
            for load, _ in loads.get(net, []):
                if group[load] in sequential:
                    reached.add(unit_of(load, args.depth) or "other")
                elif group[load] in ("logic", "clock_buffer"):
                    reached |= forward(load)
        forward_memo[name] = frozenset(reached)
        return forward_memo[name]

    backward_memo = {}

    def backward(name):
        if name in backward_memo:
            return backward_memo[name]
        backward_memo[name] = frozenset()
        reached = set()
        cell, connections = instances[name]
        for pin, net in connections.items():
            if directions[cell].get(pin) != "input":
                continue
            if net not in drivers:
                continue
            driver, _ = drivers[net]
            if group[driver] in sequential:
                reached.add(unit_of(driver, args.depth) or "other")
            elif group[driver] in ("logic", "clock_buffer"):
                reached |= backward(driver)
        backward_memo[name] = frozenset(reached)
        return backward_memo[name]

    # Sinks of each clock buffer, by unit
    sink_memo = {}

    def sinks(name):
        if name in sink_memo:
            return sink_memo[name]
        sink_memo[name] = collections.Counter()
        count = collections.Counter()
        cell, connections = instances[name]
        for pin, net in connections.items():
            if directions[cell].get(pin) != "output":
                continue
            for load, _ in loads.get(net, []):
                if group[load] == "clock_buffer":
                    count += sinks(load)
                elif group[load] in sequential:
                    count[unit_of(load, args.depth) or "other"] += 1
        sink_memo[name] = count
        return count

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_group = collections.defaultdict(float)
    count_group = collections.Counter()
    clock_pins = 0.0
    for name, row in rows.items():
        power = float(row["total_w"]) * 1e3
        kind = row["group"]
        if kind == "macro" and row["cell"] in macro_mw:
            power = macro_mw[row["cell"]]
        by_group[kind] += power
        count_group[kind] += 1
        if kind == "physical":
            continue
        if kind == "register":
            share = float(row["clock_pin_w"]) * 1e3
            clock_pins += share
            unit = unit_of(name, args.depth) or "other"
            by_unit[unit]["register clock pins"] += share
            by_unit[unit]["register data"] += power - share
            continue
        if kind in ("clock_gate", "macro"):
            by_unit[unit_of(name, args.depth) or "other"][kind] += power
            continue
        if kind == "clock_buffer":
            count = sinks(name)
            total = sum(count.values())
            if total == 0:
                by_unit["unloaded"]["clock_buffer"] += power
                continue
            for unit, number in count.items():
                by_unit[unit]["clock_buffer"] += power * number / total
            continue
        units = set(forward(name)) - {"ports"}
        if not units:
            units = set(backward(name)) or {"ports"}
        for unit in units:
            by_unit[unit]["logic"] += power / len(units)

    total = sum(by_group.values())
    print(f"Power by group (mW), total {total:.3f}")
    print(f"  {'group':22s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for kind in ("clock_buffer", "clock_gate", "register", "logic", "macro", "physical"):
        print(f"  {kind:22s} {count_group[kind]:7d} {by_group[kind]:9.3f} {100 * by_group[kind] / total:6.1f}%")
    print(f"  {'of registers: clock pins':22s} {'':7s} {clock_pins:9.3f} {100 * clock_pins / total:6.1f}%")
    print()

    columns = ("clock_buffer", "clock_gate", "register clock pins", "register data", "logic", "macro")
    print("Power by unit (mW)")
    print(f"  {'unit':28s}" + "".join(f" {c[:12]:>12s}" for c in columns) + f" {'total':>9s}")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:28s}" + "".join(f" {parts[c]:12.3f}" for c in columns) + f" {sum(parts.values()):9.3f}")
    print()

    # Clock gating: the first gate or root above each register
    root_memo = {}

    def clock_root(net):
        if net in root_memo:
            return root_memo[net]
        if net not in drivers:
            root_memo[net] = ("root", base_net(net))
            return root_memo[net]
        driver, _ = drivers[net]
        if group[driver] == "clock_gate":
            result = ("gate", driver)
        elif group[driver] in ("clock_buffer", "logic") and "A" in instances[driver][1]:
            result = clock_root(instances[driver][1]["A"])
        else:
            result = ("root", driver)
        root_memo[net] = result
        return result

    behind = collections.Counter()
    registers = 0
    gated = 0
    for name, row in rows.items():
        if row["group"] != "register":
            continue
        cell, connections = instances[name]
        net = connections.get("CLK") or connections.get("GATE")
        if net is None:
            continue
        registers += 1
        kind, source = clock_root(net)
        behind[(kind, source)] += 1
        if kind == "gate":
            gated += 1
    print(f"Clock gating: {gated} of {registers} registers behind a gate ({100 * gated / registers:.1f}%)")
    print(f"  {'gate or root':56s} {'registers':>9s} {'open':>7s}")
    for (kind, source), number in sorted(behind.items(), key=lambda item: -item[1]):
        share = ""
        if kind == "gate":
            clock = activity.get(f"{source}.CLK")
            gated_clock = activity.get(f"{source}.GCLK")
            if clock is None or gated_clock is None or clock[0] == 0:
                fail(f"no activity at the pins of gate {source}")
            share = f"{100 * gated_clock[0] / clock[0]:6.1f}%"
        print(f"  {kind + ' ' + source:56s} {number:9d} {share:>7s}")
    print()

    print("SRAM accesses per clock cycle")
    print(f"  {'instance':56s} {'enabled':>8s} {'write':>8s} {'read':>8s}")
    for name, row in sorted(rows.items()):
        if not row["cell"].startswith("RM_"):
            continue
        values = []
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity at {key}")
            values.append(activity[key][1])
        print(f"  {name:56s}" + "".join(f" {value:8.3f}" for value in values))


if __name__ == "__main__":
    main()
