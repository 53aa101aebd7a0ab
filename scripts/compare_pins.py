#!/usr/bin/env python3
"""Pins of one abstract held to those of another, pin for pin: name, direction, use, layer and shape,
and the macro's size and order of pins. A speed grade must drop into the floorplan of the first."""

import argparse
import sys

from lef_def import Lef


def single_macro(path):
    macros = Lef([path]).macros
    if len(macros) != 1:
        sys.exit(f"compare_pins: {path} holds {len(macros)} macros, expected one")
    return next(iter(macros.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the released layout")
    parser.add_argument("--abstract", required=True, help="abstract to check")
    args = parser.parse_args()

    reference = single_macro(args.reference)
    candidate = single_macro(args.abstract)
    faults = []
    if reference.name != candidate.name:
        faults.append(f"macro {candidate.name}, expected {reference.name}")
    if reference.size != candidate.size:
        faults.append(f"size {candidate.size[0]:g} x {candidate.size[1]:g} um, expected {reference.size[0]:g} x {reference.size[1]:g} um")
    for name in sorted(set(reference.pins) - set(candidate.pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate.pins) - set(reference.pins)):
        faults.append(f"pin {name} not in the reference")
    compared = 0
    for name, pin in reference.pins.items():
        other = candidate.pins.get(name)
        if other is None:
            continue
        compared += 1
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                faults.append(f"pin {name}: {key} {other[key]}, expected {pin[key]}")
        if sorted(pin["shapes"]) != sorted(other["shapes"]):
            moved = sorted(set(other["shapes"]) - set(pin["shapes"]))[:2]
            faults.append(f"pin {name}: {len(other['shapes'])} shapes differ from the reference's {len(pin['shapes'])}, "
                          f"first new ones {moved}")
    if [name for name in reference.pins if name in candidate.pins] != [name for name in candidate.pins if name in reference.pins]:
        faults.append("pins in another order")

    for fault in faults:
        print(f"compare_pins: FAIL {fault}")
    supply = sum(1 for pin in reference.pins.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"compare_pins: {compared} pins compared ({supply} supply), {len(faults)} faults")
    if not compared:
        sys.exit("compare_pins: no pin compared")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
