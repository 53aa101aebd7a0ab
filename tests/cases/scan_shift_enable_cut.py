#!/usr/bin/env python3
"""A netlist whose middle flop of one chain has its scan enable tied low, so that it loads D while shifting."""

import argparse
import re
import sys
from pathlib import Path

# expect: scan_shift: FAIL 11 of 12 chains

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--output", required=True)
args = parser.parse_args()

flops = []
current = None
for line in Path(args.chains).read_text().splitlines():
    match = re.match(r"^chain (\d+) ", line)
    if match:
        current = int(match.group(1))
    elif current == args.chain and line.startswith("  "):
        flops.append(line.strip().replace("\\", ""))
if not flops:
    sys.exit(f"no chain {args.chain} in {args.chains}")
target = flops[len(flops) // 2]

statements = Path(args.netlist).read_text().split(";")
edited = 0
for index, statement in enumerate(statements):
    if re.search(rf"\\{re.escape(target)}\s+\(|\s{re.escape(target)}\s+\(", statement):
        statements[index], count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", statement)
        edited += count
if edited != 1:
    sys.exit(f"{target}: {edited} scan enable pins edited, expected one")
Path(args.output).write_text(";".join(statements))
print(f"scan enable of {target} tied low")
