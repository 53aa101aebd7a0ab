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

    # A spare gate is in use once its output is on a net. A spare flip-flop is in use once its output
    # reaches more than the next scan input of its chain or a scan output, through the hold buffers
    # of the chain, or its data input leaves the tie net of its group.
    names = {name for name, _, _ in spares}
    nets = {}
    driven = {}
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
            nets[net] = pins
            for inst, pin in pins:
                if pin in ("Y", "QN", "Q"):
                    driven[inst] = net

    def buffer(inst):
        return inst in placed and re.match(r"(BUF|HB)", placed[inst][0]) is not None

    def final_loads(net, seen):
        loads = []
        for inst, pin in nets.get(net, []):
            if driven.get(inst) == net:
                continue
            if buffer(inst) and inst not in seen and inst in driven:
                seen.add(inst)
                loads.extend(final_loads(driven[inst], seen))
            else:
                loads.append((inst, pin))
        return loads

    uses = {}
    chained = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst not in names:
                continue
            if pin == "D" and not net.endswith("_low"):
                uses[inst] = f"in use: data input on {net}"
            elif driven.get(inst) == net:
                loads = final_loads(net, set())
                functional = [f"{other}/{other_pin}" for other, other_pin in loads
                              if not (other_pin == "SI" or (other == "PIN" and other_pin.startswith("scan_out")))]
                if functional:
                    uses[inst] = f"in use: drives {net} into {' '.join(functional)}"
                elif loads:
                    chained.add(inst)

    lines = ["# spare cells of the routed layout: name, cell, clock, lower-left x and y in um, orientation, use",
             "# every input of a spare not in use is tied low; a flip-flop not in use drives only its scan chain"]
    for name, master, clock in spares:
        if name not in placed:
            sys.exit(f"spare_list: {name} is not placed in {args.def_path}")
        cell, x, y, orientation = placed[name]
        if cell != master:
            sys.exit(f"spare_list: {name} is a {cell} in the DEF, not a {master}")
        if name in uses:
            use = uses[name]
        elif name in chained:
            use = "not in use: on a scan chain"
        else:
            use = "not in use"
        lines.append(f"{name} {cell} {clock} {x / units:.3f} {y / units:.3f} {orientation} {use}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_list: {len(spares)} spare cells placed, {len(uses)} in use")


if __name__ == "__main__":
    main()
