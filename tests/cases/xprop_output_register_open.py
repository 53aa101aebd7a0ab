#!/usr/bin/env python3
"""A netlist whose mir_valid register has its data input left open, so it never leaves the unknown state."""

import argparse
import re
import sys
from pathlib import Path

# expect: cycles with an unknown mir_valid

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

statements = Path(args.netlist).read_text().split(";")
edited = []
for index, statement in enumerate(statements):
    if re.search(r"\\u_decide\.mir_valid\$\S*\s+\(", statement):
        statements[index], count = re.subn(r"\.D\([^)]*\)", ".D()", statement)
        if count:
            edited.append(statement.split("(")[0].split()[-1])
if len(edited) != 1:
    sys.exit(f"{len(edited)} mir_valid registers edited, expected one")
Path(args.output).write_text(";".join(statements))
print(f"data input of {edited[0]} left open")
