#!/usr/bin/env python3
"""Idle activity in which every gated clock runs as under full load, as if the clock gates never closed.

After the clock tree is built a gate drives buffers and inverters before its registers, so every net
of the tree below a gate is given its full-load activity, not only the gate's output.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Netlist  # noqa: E402

# expect: idle_power: FAIL

TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--full", required=True, help="net activity of the full-load window")
parser.add_argument("--idle", required=True, help="net activity of the idle window")
parser.add_argument("--output", required=True)
args = parser.parse_args()

instances = Netlist(args.netlist).instances.values()
outputs = {instance.pins["GCLK"] for instance in instances
           if instance.master.startswith("ICG") and instance.pins.get("GCLK")}
if not outputs:
    sys.exit("no clock gates in the netlist")

# tree below the gates
repeaters = {}
for instance in instances:
    if TREE_CELL.match(instance.master) and instance.pins.get("A") and instance.pins.get("Y"):
        repeaters.setdefault(instance.pins["A"], []).append(instance.pins["Y"])
gated = set()
pending = list(outputs)
while pending:
    net = pending.pop()
    if net not in gated:
        gated.add(net)
        pending.extend(repeaters.get(net, []))

entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", re.M)
duration = re.compile(r"^\(DURATION (\d+)\)", re.M)
full_text = Path(args.full).read_text()
idle_text = Path(args.idle).read_text()
scale = int(duration.search(idle_text).group(1)) / int(duration.search(full_text).group(1))
full = {match.group(1): [int(value) for value in match.groups()[1:]] for match in entry.finditer(full_text)}


def replace(match):
    name = match.group(1)
    if name not in gated or name not in full:
        return match.group(0)
    t0, t1, tx, tc = (round(value * scale) for value in full[name])
    return f"({name} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc})"


text, count = entry.subn(replace, idle_text)
changed = sum(1 for name in gated if name in full)
if changed != len(gated):
    sys.exit(f"{len(gated) - changed} gated clocks have no activity in {args.full}")
Path(args.output).write_text(text)
print(f"{changed} nets below {len(outputs)} clock gates given their full-load activity")
