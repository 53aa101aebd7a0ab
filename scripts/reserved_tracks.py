#!/usr/bin/env python3
"""No shape of any kind on the reserved M6 and M7 tracks of a DEF."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_def import Def, Lef, LayoutError  # noqa: E402
from mfg_rules import RESERVED_LAYERS, RESERVED_PERIOD, RESERVED_PHASE  # noqa: E402

REPORTED = 20


def reserved_lines(layout, lef, layer):
    """Centre lines of the reserved tracks, counted on the block's own grid as the floorplan does."""
    entry = lef.layers[layer]
    axis = "Y" if entry["direction"] == "horizontal" else "X"
    lines = set()
    for name, track_axis, start, count, step in layout.tracks:
        if name == layer and track_axis == axis:
            lines.update(start + index * step for index in range(count))
    lines = sorted(lines)
    pitch = layout.um(entry["pitch"])
    if len(lines) < 2:
        raise LayoutError(f"{layer} has no {axis} tracks in {layout.path}")
    if lines[1] - lines[0] != pitch:
        raise LayoutError(f"{layer} tracks step {lines[1] - lines[0]}, not the kit's pitch {pitch}")
    reserved = [line for index, line in enumerate(lines) if index % RESERVED_PERIOD == RESERVED_PHASE]
    return axis, reserved, layout.um(entry["width"]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        layout = Def(args.def_file, lef)
        reserved = {layer: reserved_lines(layout, lef, layer) for layer in RESERVED_LAYERS}

        def shapes():
            for net in layout.special_text:
                for wire in layout.wires(net, special=True):
                    yield wire.layer, wire.rect, f"supply {wire.kind}", net
            for net in layout.net_text:
                for wire in layout.wires(net):
                    yield wire.layer, wire.rect, f"signal {wire.kind}", net
            for pin in layout.pins:
                for layer, rect in layout.pin_shapes(pin):
                    yield layer, rect, "pin", pin
            for component in layout.components:
                for layer, rect in layout.component_shapes(component, reserved):
                    yield layer, rect, "cell", component
            for wire in layout.fills:
                yield wire.layer, wire.rect, "fill", ""

        examined = Counter()
        hits = []
        x_min, y_min, x_max, y_max = layout.die
        for layer, rect, kind, owner in shapes():
            if layer not in reserved:
                continue
            examined[(layer, kind)] += 1
            axis, lines, half = reserved[layer]
            low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
            if rect[2] <= x_min or rect[0] >= x_max or rect[3] <= y_min or rect[1] >= y_max:
                continue
            for line in lines:
                if low < line + half and high > line - half:
                    hits.append((layer, line, kind, owner, rect))
                    break
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"reserved_tracks: FAIL {error}")
        sys.exit(1)

    units = layout.units
    print(f"reserved_tracks: {args.def_file}")
    for layer, (axis, lines, half) in reserved.items():
        print(f"{layer}: {len(lines)} reserved tracks, every {RESERVED_PERIOD}th from index {RESERVED_PHASE}, "
              f"{'y' if axis == 'Y' else 'x'} = {lines[0] / units:.3f} um on, {2 * half / units:.3f} um wide")
        kinds = ", ".join(f"{count} {kind}" for (name, kind), count in sorted(examined.items()) if name == layer)
        print(f"{layer}: shapes examined: {kinds or 'none'}")
    for layer, line, kind, owner, rect in hits[:REPORTED]:
        box = " ".join(f"{value / units:.3f}" for value in rect)
        print(f"  {layer} track at {line / units:.3f} um: {kind} {owner} ({box})")
    if len(hits) > REPORTED:
        print(f"  and {len(hits) - REPORTED} more")
    verdict = "FAIL" if hits else "PASS"
    print(f"reserved_tracks: {verdict} {len(hits)} shapes on reserved tracks")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
