#!/usr/bin/env python3
"""Workload power of a routed layout by class and by unit.

Reads the sign-off power table of every leaf instance and the routed netlist of the same layout.
A register belongs to the unit that its name starts with, a clock cell to the clock network, and
a logic cell to the unit of the nearest register that it drives.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}

UNITS = [
    ("u_match.row_age", "row ages"),
    ("u_match.g_age_table", "row ages"),
    ("u_hash.", "hash"),
    ("u_match.", "match"),
    ("u_update.", "update"),
    ("u_decide.", "decide"),
    ("u_config.", "config"),
    ("u_timebase.", "time base"),
    ("u_reset", "resets"),
    ("spare_", "spare cells"),
]

statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    text = open(path).read()
    body = text.split(";")
    for item in body:
        item = item.strip()
        if not item or item.startswith(("module", "input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        found = statement.match(item)
        if not found:
            continue
        master, name, pins = found.groups()
        ports = {}
        for pin, net in connection.findall(pins):
            nets = [clean(part) for part in net.strip("{}").split(",") if part.strip()]
            ports[pin] = nets
        cells[clean(name)] = (master, ports)
    return cells


def unit_of_register(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "pipeline"


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--flat-mw", type=float, help="flat macro supply figure, where no sign-off run gives it")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    power = {}
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("unexpected header in %s" % arguments.instances)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("unparsed line in %s: %s" % (arguments.instances, line.strip()))
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))

    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, ports) in cells.items():
        for pin, nets in ports.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # clock network: every cell on the way back from a clock pin
    clock_cells = set()
    pending = [net for name, (master, ports) in cells.items() for pin, nets in ports.items() if pin in CLOCK_PINS
               for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or is_register(cells[driver][0]):
            continue
        clock_cells.add(driver)
        for pin, nets in cells[driver][1].items():
            if pin not in OUTPUT_PINS and pin not in ("SE", "ENA"):
                pending.extend(nets)

    # units: registers by name, logic by the nearest register or macro it drives
    unit = {}
    for name, (master, ports) in cells.items():
        if master.startswith("fakeregfile"):
            unit[name] = "macros"
        elif name in clock_cells:
            unit[name] = "clock network"
        elif is_register(master):
            unit[name] = unit_of_register(name)
    frontier = collections.deque()
    for name, assigned in unit.items():
        if assigned == "clock network":
            continue
        frontier.append(name)
    while frontier:
        name = frontier.popleft()
        target = "macro inputs" if unit[name] == "macros" else unit[name]
        master, ports = cells[name]
        for pin, nets in ports.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in unit:
                    continue
                unit[driver] = target
                frontier.append(driver)

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    kinds = collections.defaultdict(float)
    sides = collections.defaultdict(float)
    missing = 0
    for name, (cell, internal, switching, leakage) in power.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and internal + switching + leakage == 0.0:
            continue
        if name in unit:
            group = unit[name]
        elif name.startswith(("PHY_EDGE", "TAP_")):
            group = "taps"
        else:
            group = "outputs and unread"
            missing += 1
        row = by_unit[group]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        row[3] += 1
        total = internal + switching + leakage
        if group == "macros":
            kinds["macro clock and pins"] += internal + switching
            kinds["macro leakage"] += leakage
        elif group == "clock network":
            kinds["clock network"] += total
        elif name in cells and is_register(cells[name][0]):
            kinds["registers"] += total
        else:
            kinds["logic"] += total
        sides["internal"] += internal
        sides["switching"] += switching
        sides["leakage"] += leakage
    cell_sum = sum(sum(row[:3]) for row in by_unit.values()) * 1e3
    if arguments.report:
        report = json.load(open(arguments.report))["figures"]
        total_mw = report["power_mw"]
        flat = total_mw - cell_sum
    elif arguments.flat_mw is not None:
        flat = arguments.flat_mw
        total_mw = cell_sum + flat
    else:
        sys.exit("give --report or --flat-mw")
    print("layout %s: power %.2f mW, instances %.2f mW, flat macro supply %.2f mW" %
          (arguments.label, total_mw, cell_sum, flat))
    if arguments.report:
        for key in ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            print("sign-off class %-16s %8.3f mW" % (key.replace("_power_mw", ""), report[key]))
    for key in ("macro clock and pins", "macro leakage", "clock network", "registers", "logic"):
        print("kind %-24s %8.3f mW" % (key, kinds[key] * 1e3))
    for key in ("internal", "switching", "leakage"):
        print("side %-24s %8.3f mW" % (key, sides[key] * 1e3))
    print("%-20s %6s %10s %10s %10s %10s" % ("unit", "cells", "internal", "switching", "leakage", "total"))
    for group, row in sorted(by_unit.items(), key=lambda item: -sum(item[1][:3])):
        print("%-20s %6d %10.3f %10.3f %10.4f %10.3f" % (group, row[3], row[0] * 1e3, row[1] * 1e3, row[2] * 1e3,
                                                        sum(row[:3]) * 1e3))
    print("cells not reached from a register or macro: %d" % missing)


if __name__ == "__main__":
    main()
