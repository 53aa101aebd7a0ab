#!/usr/bin/env python3
"""The spare cells of the spares stage with their positions in the routed DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="list written by the spares stage")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spares = []
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name, master, clock = line.split()[:3]
        spares.append((name, master, clock))
    if not spares:
        sys.exit(f"spare_list: no spare cell in {args.spares}")

    units = None
    placed = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        sys.exit(f"spare_list: no units in {args.def_path}")

    # A spare gate whose output is on a net has been taken into use by an ECO. Spare flip-flops
    # drive the scan chains from the start, so their use is not read here.
    names = {name for name, _, _ in spares}
    uses = {}
    in_nets = False
    entry = ""
    for line in open(args.def_path):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            net = entry.split()[1]
            entry = ""
            drivers = [inst for inst, pin in pins if inst in names and pin == "Y"]
            for inst in drivers:
                loads = [f"{other}/{pin}" for other, pin in pins if other != inst]
                uses[inst] = f"used: drives {net} into {' '.join(loads)}"

    lines = ["# spare cells of the routed layout: name, cell, clock, lower-left x and y in um, orientation",
             "# every input is tied low and every output is unloaded"]
    if uses:
        lines = [lines[0] + ", use", "# every input is tied low and every output is unloaded, except where a use is given"]
    for name, master, clock in spares:
        if name not in placed:
            sys.exit(f"spare_list: {name} is not placed in {args.def_path}")
        cell, x, y, orientation = placed[name]
        if cell != master:
            sys.exit(f"spare_list: {name} is a {cell} in the DEF, not a {master}")
        use = f" {uses[name]}" if name in uses else ""
        lines.append(f"{name} {cell} {clock} {x / units:.3f} {y / units:.3f} {orientation}{use}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_list: {len(spares)} spare cells placed, {len(uses)} in use")


if __name__ == "__main__":
    main()
