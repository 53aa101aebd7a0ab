#!/usr/bin/env python3
"""Instances whose master differs between two layouts of one netlist, by kind of change.

Hold buffers are left out, because the hold repair after the change names its buffers from the same
counter in both layouts, so one name can stand for two different cells.
"""

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown

HOLD_BUFFER = re.compile(r"^hold\d+$")
MASTER = re.compile(r"^(?P<family>[A-Z][A-Za-z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?)(?P<flag>f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
THRESHOLDS = {"SL": 0, "L": 1, "R": 2}
REGISTERS = ("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG")


def read_components(path):
    components = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    components[found.group(1).replace("\\", "")] = found.group(2)
    if not components:
        sys.exit("no components in %s" % path)
    return components


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = 0
        with opener(path, "rt") as text:
            for raw in text:
                line = raw.strip()
                found = re.match(r"nom_voltage\s*:\s*([0-9.]+)", line)
                if found and voltage is None:
                    voltage = float(found.group(1))
                found = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    cell_depth = depth
                    cells[cell] = {"area": 0.0, "inputs": {}}
                found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(1)
                    pin_depth = depth
                    direction = None
                if cell and pin is None:
                    found = re.match(r"area\s*:\s*([0-9.]+)", line)
                    if found:
                        cells[cell]["area"] = float(found.group(1))
                if pin:
                    found = re.match(r"direction\s*:\s*(\w+)", line)
                    if found:
                        direction = found.group(1)
                    found = re.match(r"capacitance\s*:\s*([0-9.]+)", line)
                    if found and direction == "input":
                        cells[cell]["inputs"][pin] = float(found.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if voltage is None:
        sys.exit("no nom_voltage in the Liberty files")
    return cells, voltage


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("unexpected header in %s" % path)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_activity(path):
    rates = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as text:
        for line in text:
            found = entry.match(line)
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        sys.exit("no activity in %s" % path)
    return rates


def drive(token):
    return float(("0" + token if token.startswith("p") else token).replace("p", "."))


def kind_of(before, after, cells):
    old = MASTER.match(before)
    new = MASTER.match(after)
    if not old or not new:
        return "other"
    family = old.group("family")
    if family.startswith(REGISTERS):
        group = "registers"
    elif family.startswith("INV"):
        group = "inverters"
    elif family.startswith(("BUF", "HB")):
        group = "buffers"
    else:
        group = "logic"
    same = [old.group(part) == new.group(part) for part in ("family", "drive", "flag")]
    if all(same):
        return "threshold raised" if THRESHOLDS[new.group("vt")] > THRESHOLDS[old.group("vt")] else "threshold lowered"
    if same[0] and not same[1]:
        step = drive(new.group("drive")) - drive(old.group("drive"))
    else:
        step = cells[after]["area"] - cells[before]["area"]
    return "%s %s" % (group, "downsized" if step < 0 else "upsized")


ORDER = ["threshold raised", "threshold lowered", "inverters downsized", "buffers downsized", "logic downsized",
         "registers downsized", "inverters upsized", "buffers upsized", "logic upsized", "registers upsized", "other"]


def units_of(path):
    """Unit of every cell of a netlist, by the rule of the power breakdown."""
    cells = power_breakdown.read_netlist(path)
    drivers = {}
    for name, (master, ports) in cells.items():
        for pin, nets in ports.items():
            if pin in power_breakdown.OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    clock_cells = set()
    pending = [net for master, ports in cells.values() for pin, nets in ports.items()
               if pin in power_breakdown.CLOCK_PINS for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or power_breakdown.is_register(cells[driver][0]):
            continue
        clock_cells.add(driver)
        for pin, nets in cells[driver][1].items():
            if pin not in power_breakdown.OUTPUT_PINS and pin not in ("SE", "ENA"):
                pending.extend(nets)
    unit = {}
    for name, (master, ports) in cells.items():
        if master.startswith("fakeregfile"):
            unit[name] = "macros"
        elif name in clock_cells:
            unit[name] = "clock network"
        elif power_breakdown.is_register(master):
            unit[name] = power_breakdown.unit_of_register(name)
    frontier = collections.deque(name for name, assigned in unit.items() if assigned != "clock network")
    while frontier:
        name = frontier.popleft()
        target = "macro inputs" if unit[name] == "macros" else unit[name]
        for pin, nets in cells[name][1].items():
            if pin in power_breakdown.OUTPUT_PINS or pin in power_breakdown.CLOCK_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is not None and driver not in unit:
                    unit[driver] = target
                    frontier.append(driver)
    return unit


def short(master):
    return master.replace("_ASAP7_75t_", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--before", required=True, help="DEF of the layout without the change")
    parser.add_argument("--after", required=True, help="DEF of the layout with the change")
    parser.add_argument("--before-power", required=True, help="power table of the first layout")
    parser.add_argument("--after-power", required=True, help="power table of the second layout")
    parser.add_argument("--activity", required=True, help="activity of the second layout")
    parser.add_argument("--netlist", help="netlist of the first layout, for the changed cells by unit")
    parser.add_argument("--recovery-log", help="stage log whose last resize count must equal the count found")
    arguments = parser.parse_args()

    before = read_components(arguments.before)
    after = read_components(arguments.after)
    cells, voltage = read_liberty(arguments.liberty)
    power_before = read_power(arguments.before_power)
    power_after = read_power(arguments.after_power)
    rates = read_activity(arguments.activity)

    changed = sorted(name for name in before if name in after and before[name] != after[name]
                     and not HOLD_BUFFER.match(name))
    unknown = sorted({master for name in changed for master in (before[name], after[name]) if master not in cells})
    if unknown:
        sys.exit("masters not in the Liberty files: %s" % " ".join(unknown))

    rows = collections.OrderedDict((kind, {"cells": 0, "pairs": collections.Counter(), "leakage": 0.0,
                                           "internal": 0.0, "inputs": 0.0}) for kind in ORDER)
    missing = 0
    for name in changed:
        row = rows[kind_of(before[name], after[name], cells)]
        row["cells"] += 1
        row["pairs"][(before[name], after[name])] += 1
        if name not in power_before or name not in power_after:
            missing += 1
            continue
        row["internal"] += power_before[name][1] - power_after[name][1]
        row["leakage"] += power_before[name][3] - power_after[name][3]
        for pin, capacitance in cells[before[name]]["inputs"].items():
            new = cells[after[name]]["inputs"].get(pin, capacitance)
            rate = rates.get("%s.%s" % (name, pin), 0.0)
            row["inputs"] += 0.5 * (capacitance - new) * 1e-15 * voltage ** 2 * rate

    print("changed instances: %d (hold buffers left out: %d before, %d after)"
          % (len(changed), sum(1 for name in before if HOLD_BUFFER.match(name)),
             sum(1 for name in after if HOLD_BUFFER.match(name))))
    if missing:
        print("instances without a power figure in one table: %d" % missing)
    print("%-22s %6s  %-36s %9s %9s %9s %9s" % ("kind", "cells", "most frequent", "leak_uW", "int_uW", "pins_uW",
                                                 "total_uW"))
    totals = [0, 0.0, 0.0, 0.0]
    for kind, row in rows.items():
        if not row["cells"]:
            continue
        (old, new), count = row["pairs"].most_common(1)[0]
        total = row["leakage"] + row["internal"] + row["inputs"]
        print("%-22s %6d  %-36s %9.2f %9.2f %9.2f %9.2f" % (kind, row["cells"],
              "%s to %s (%d)" % (short(old), short(new), count), row["leakage"] * 1e6, row["internal"] * 1e6,
              row["inputs"] * 1e6, total * 1e6))
        totals = [totals[0] + row["cells"], totals[1] + row["leakage"], totals[2] + row["internal"],
                  totals[3] + row["inputs"]]
    print("%-22s %6d  %-36s %9.2f %9.2f %9.2f %9.2f" % ("all", totals[0], "", totals[1] * 1e6, totals[2] * 1e6,
                                                         totals[3] * 1e6, sum(totals[1:]) * 1e6))

    whole_before = sum(sum(values[1:]) for values in power_before.values())
    whole_after = sum(sum(values[1:]) for values in power_after.values())
    print("power tables: %.3f mW before, %.3f mW after, %.3f mW saved"
          % (whole_before * 1e3, whole_after * 1e3, (whole_before - whole_after) * 1e3))

    if arguments.netlist:
        unit = units_of(arguments.netlist)
        rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for name, values in power_before.items():
            if values[0].startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith(("PHY_EDGE", "TAP_")):
                continue
            group = unit.get(name, "outputs and unread")
            rows[group][1] += 1
            rows[group][2] += sum(values[1:])
        for name in changed:
            group = unit.get(name, "outputs and unread")
            rows[group][0] += 1
            rows[group][3] += sum(power_before.get(name, (None, 0.0, 0.0, 0.0))[1:])
        print("%-20s %8s %8s %10s %12s" % ("unit", "changed", "cells", "unit_mW", "changed_mW"))
        for group, row in sorted(rows.items(), key=lambda item: -item[1][2]):
            print("%-20s %8d %8d %10.3f %12.3f" % (group, row[0], row[1], row[2] * 1e3, row[3] * 1e3))

    if arguments.recovery_log:
        counts = re.findall(r"RSZ-0051\] Resized (\d+) instances", open(arguments.recovery_log).read())
        if not counts:
            sys.exit("no resize count in %s" % arguments.recovery_log)
        if int(counts[-1]) != len(changed):
            sys.exit("%s resized %s instances, the layouts differ in %d" % (arguments.recovery_log, counts[-1],
                                                                            len(changed)))
        print("recovery log: %s instances resized, as found" % counts[-1])


if __name__ == "__main__":
    main()
