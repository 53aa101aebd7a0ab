#!/usr/bin/env python3
"""Simulation models for the cells of a netlist, written from the kit's RVT Verilog."""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    sys.exit(f"sim_cells: {message}")


def kit_blocks(paths):
    """Modules by name and the primitive definitions, each with its guard, from the kit's files."""
    modules = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def lef_signal_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].strip().rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = 0
            elif macro and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words == ["END", pin]:
                pins[macro] += use not in ("POWER", "GROUND")
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    return pins


def netlist_masters(path):
    text = Path(path).read_text()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return sorted({m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in keywords}), set(
        MODULE.findall(text)
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-model", action="append", required=True, help="a kit Verilog file of RVT cells")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to recognise physical cells")
    parser.add_argument("--own", action="append", default=[], help="a file of own models that take precedence")
    parser.add_argument("--external", action="append", default=[], help="a master modelled elsewhere (macros)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules, primitives = kit_blocks(args.kit_model)
    if not modules:
        fail("no modules in the kit's files")
    own = set()
    for path in args.own:
        own.update(MODULE.findall(Path(path).read_text()))
    signal_pins = lef_signal_pins(args.lef)
    masters, defined = netlist_masters(args.netlist)

    parts = ["`timescale 1ns/10ps", ""]
    parts += [primitives[name] + "\n" for name in sorted(primitives)]
    counts = {"kit": 0, "own": 0, "empty": 0}
    missing = []
    for master in masters:
        if master in defined or master in args.external:
            continue
        if master in own:
            counts["own"] += 1
            continue
        match = FLAVOUR.match(master)
        base = f"{match.group(1)}_R" if match else master
        if base in modules:
            text = re.sub(rf"^module\s+{base}\b", f"module {master}", modules[base], count=1, flags=re.M)
            parts.append("`celldefine\n" + text + "\n`endcelldefine\n")
            counts["kit"] += 1
        elif signal_pins.get(master) == 0:
            parts.append(f"module {master};\nendmodule\n")
            counts["empty"] += 1
        else:
            missing.append(master)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(parts))
    print(
        f"sim_cells: {len(masters)} masters, {counts['kit']} from the kit, {counts['own']} own, "
        f"{counts['empty']} physical without pins"
    )


if __name__ == "__main__":
    main()
