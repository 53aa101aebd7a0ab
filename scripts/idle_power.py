#!/usr/bin/env python3
"""Standard-cell power while idle against full load, from two activity windows of the workload run."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, NetlistError  # noqa: E402

LIMIT_PERCENT = 15.0
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
MISSING_SHARE = 0.001
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


# windows

def run_figures(log):
    text = Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH (FAIL|ERROR)", text, re.M):
        fail(f"{log}: the workload run did not pass on the netlist")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([0-9.eE+-]+)$", text, re.M)}


def command_window(args):
    figures = run_figures(args.log)
    start, end = WINDOWS[args.window]
    if start not in figures or end not in figures:
        fail(f"{args.log}: no FIGURE lines {start} and {end}")
    if figures[end] <= figures[start]:
        fail(f"{args.log}: window {args.window} from {figures[start]} to {figures[end]} ns")
    print(f"{figures[start]:.1f} {figures[end]:.1f} {round(figures[start] * 1000)}")


# activity of nets, written again as activity of pins

def saif_tree(path):
    stack = [[]]
    for token in SAIF_TOKEN.findall(Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][0] != "SAIFILE":
        fail(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# the timing tool finds names with dots and dollars as they are, and only brackets escaped
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_scope(node, path):
    for name in path:
        found = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]
                 and unescape(item[1]) == name]
        if len(found) != 1:
            return None
        node = found[0]
    return node


def command_pins(args):
    tree = saif_tree(args.saif)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item[0] != "INSTANCE"}
    for key in ("DURATION", "TIMESCALE"):
        if key not in header:
            fail(f"{args.saif}: no {key}")
    scope = find_scope(tree, args.scope.split("/"))
    if scope is None:
        fail(f"{args.saif}: no instance {args.scope}")
    nets = {}
    for item in scope:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                nets[unescape(entry[0])] = entry[1:]
    if not nets:
        fail(f"{args.saif}: {args.scope} holds no nets")

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    missing = []
    unknown_nets = 0
    written = 0
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DESIGN )",
        '(PROGRAM_NAME "idle_power.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(header['TIMESCALE'])})",
        f"(DURATION {' '.join(header['DURATION'])})",
        f"(INSTANCE {netlist.module}",
        "(NET",
    ]

    def states(values):
        return " ".join("(" + " ".join(value) + ")" for value in values)

    for port in netlist.ports:
        if port not in nets:
            missing.append(port)
            continue
        lines.append(f"({escape(port)} {states(nets[port])})")
    lines.append(")")
    for instance in netlist.instances.values():
        entries = []
        for pin, net in instance.pins.items():
            if net is None:
                continue
            if net not in nets:
                missing.append(net)
                continue
            entries.append(f"({escape(pin)} {states(nets[net])})")
        if entries:
            written += 1
            lines.append(f"(INSTANCE {escape(instance.name)}")
            lines.append("(NET " + " ".join(entries) + ")")
            lines.append(")")
    for values in nets.values():
        if any(value[0] == "TX" and float(value[1]) > 0 for value in values):
            unknown_nets += 1
    lines += [")", ")"]
    if missing:
        fail(f"{args.saif}: {len(set(missing))} nets of the netlist have no activity, {sorted(set(missing))[:5]}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"idle_power: {len(nets)} nets from {args.saif}, {unknown_nets} unknown for part of the window, "
          f"pins of {written} instances written")


# the two reports

def read_report(path):
    text = Path(path).read_text(errors="replace")
    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            fail(f"{path}: no {name} row in the power report")
        groups[name] = [float(value) for value in match.groups()]
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    unannotated_open = re.search(r"^unannotated_open\s+(\d+)$", text, re.M)
    parasitics = re.search(r"^power: parasitics (.*)$", text, re.M)
    if not annotated or not unannotated or not unannotated_open or not parasitics:
        fail(f"{path}: the annotation or parasitics lines are missing")
    open_pins = int(unannotated_open.group(1))
    if open_pins > int(unannotated.group(1)):
        fail(f"{path}: {open_pins} open pins among {unannotated.group(1)} unannotated ones")
    return groups, (int(annotated.group(1)), int(unannotated.group(1)) - open_pins, open_pins), parasitics.group(1)


def split(groups):
    dynamic = lambda name: groups[name][0] + groups[name][1]  # noqa: E731
    figures = {
        "clock": dynamic("Clock"),
        "registers": dynamic("Sequential"),
        "combinational": dynamic("Combinational"),
        "leakage": sum(groups[name][2] for name in ("Sequential", "Combinational", "Clock")),
    }
    figures["total"] = sum(figures.values())
    return figures


def command_judge(args):
    full, full_pins, full_parasitics = read_report(args.full)
    idle, idle_pins, idle_parasitics = read_report(args.idle)
    if full_parasitics != idle_parasitics:
        fail("the two windows were timed with different parasitics")
    for (annotated, unannotated, open_pins), name in ((full_pins, "full-load"), (idle_pins, "idle")):
        if annotated == 0 or unannotated > MISSING_SHARE * (annotated + unannotated):
            fail(f"{name} activity reached {annotated} pins and missed {unannotated} on nets")
    full_split = split(full)
    idle_split = split(idle)
    print(f"idle_power: parasitics {full_parasitics}, {full_pins[0]} pins annotated, {full_pins[1]} on nets not, "
          f"{full_pins[2]} on no net")
    print(f"{'mW':<15}{'full load':>12}{'idle':>12}")
    for name in ("clock", "registers", "combinational", "leakage", "total"):
        print(f"{name:<15}{full_split[name] * 1e3:>12.4f}{idle_split[name] * 1e3:>12.4f}")
    print(f"{'macros':<15}{full['Macro'][3] * 1e3:>12.4f}{idle['Macro'][3] * 1e3:>12.4f}  (not counted)")
    if full_split["total"] <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * idle_split["total"] / full_split["total"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle_power: {verdict} idle {ratio:.2f}% of full load, limit {args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="start and end of a window from the workload run's log")
    window.add_argument("log")
    window.add_argument("window", choices=sorted(WINDOWS))
    pins = commands.add_parser("pins", help="net activity of a window written as pin activity of the netlist")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True, help="the netlist's instance in the SAIF, with / between levels")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--output", required=True)
    judge = commands.add_parser("judge", help="idle against full-load power")
    judge.add_argument("--full", required=True)
    judge.add_argument("--idle", required=True)
    judge.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()
    {"window": command_window, "pins": command_pins, "judge": command_judge}[args.command](args)


if __name__ == "__main__":
    main()
