#!/usr/bin/env python3
"""Hold the block's abstract LEF to its routed DEF: the reserved M6 and M7 tracks free, every other
part of the layers in use obstructed, and every pin on its planned edge and layer."""

import argparse
import bisect
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import PIN_SIDES  # noqa: E402
from lef_def import Def, Lef, LayoutError  # noqa: E402
from mfg_rules import RESERVED_LAYERS, RESERVED_PERIOD  # noqa: E402
from reserved_tracks import reserved_lines  # noqa: E402

SUPPLY_LAYER = "M9"
REPORTED = 20


def box(rect):
    return db.Box(*(round(value) for value in rect))


def microns(rect, units):
    return " ".join(f"{value / units:.3f}" for value in (rect.left, rect.bottom, rect.right, rect.top))


def block_shapes(layout, layers):
    """Every shape of the routed block on the given layers, with its net ('' for cells)."""
    for net in layout.special_text:
        for wire in layout.wires(net, special=True):
            if wire.layer in layers:
                yield wire.layer, wire.rect, net
    for net in layout.net_text:
        for wire in layout.wires(net):
            if wire.layer in layers:
                yield wire.layer, wire.rect, net
    for pin in layout.pins:
        for layer, rect in layout.pin_shapes(pin):
            if layer in layers:
                yield layer, rect, layout.pins[pin]["net"] or pin
    for component in layout.components:
        for layer, rect in layout.component_shapes(component, layers):
            yield layer, rect, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the block's abstract LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF it stands for")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    args = parser.parse_args()

    faults = []
    notes = []
    try:
        lef = Lef(args.lef)
        abstract = Lef([args.abstract])
        layout = Def(args.def_file, lef)
        units = layout.units
        if len(abstract.macros) != 1:
            raise LayoutError(f"{args.abstract} holds {len(abstract.macros)} macros, not one")
        macro = next(iter(abstract.macros.values()))
        die = db.Box(*layout.die)
        size = (round(macro.size[0] * units), round(macro.size[1] * units))
        if die.left != 0 or die.bottom != 0 or size != (die.right, die.top):
            faults.append(f"size {macro.size[0]} by {macro.size[1]} um is not the die {microns(die, units)}")

        # obstructions and pin shapes in database units
        obstruction = {}
        for layer, rect in macro.obstructions:
            obstruction.setdefault(layer, db.Region()).insert(box(value * units for value in rect))
        pins = {name: [(layer, box(value * units for value in rect)) for layer, rect in pin["shapes"]]
                for name, pin in macro.pins.items()}

        # layers in use: the routing, pins and cells of the DEF
        masters = {entry["master"] for entry in layout.components.values()}
        used = set()
        for text in list(layout.net_text.values()) + list(layout.special_text.values()):
            used.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT)\s+(M\d+)\b", text))
        for pin in layout.pins:
            used.update(layer for layer, _ in layout.pin_shapes(pin))
        for master in masters:
            if master in lef.macros:
                cell = lef.macros[master]
                used.update(layer for pin in cell.pins.values() for layer, _ in pin["shapes"])
                used.update(layer for layer, _ in cell.obstructions)
        used = [layer for layer in lef.routing if layer in used]

        # reserved tracks on the block's own grid, each a strip of the wire and its spacing on both sides
        strips = {}
        for layer in RESERVED_LAYERS:
            axis, lines, half = reserved_lines(layout, lef, layer)
            reach = half + layout.um(lef.layers[layer]["spacing"])
            strips[layer] = [db.Box(die.left, line - reach, die.right, line + reach) if axis == "Y"
                             else db.Box(line - reach, die.bottom, line + reach, die.top) for line in lines]
            covered = db.Region(strips[layer]) & obstruction.get(layer, db.Region())
            hit = sorted({index for piece in covered.each() for index, strip in enumerate(strips[layer])
                          if strip.overlaps(piece.bbox())})
            for index in hit:
                faults.append(f"{layer} reserved track at {axis.lower()} = {lines[index] / units:.3f} um "
                              f"under an obstruction")
            pitch = lines[1] - lines[0]
            notes.append(f"{layer}: {len(lines)} reserved tracks, {axis.lower()} = {lines[0] / units:.3f} um on, "
                         f"every {pitch / units:.3f} um (one track in {RESERVED_PERIOD}), strips "
                         f"{2 * reach / units:.3f} um wide, {len(lines) - len(hit)} free of obstructions over the die")

        # openings around the pins, at the layer's spacing
        openings = {}
        for name, shapes in pins.items():
            for layer, rect in shapes:
                spacing = layout.um(lef.layers[layer]["spacing"])
                openings.setdefault(layer, []).append((name, rect, rect.enlarged(spacing, spacing)))
                if not (obstruction.get(layer, db.Region()) & db.Region(rect)).is_empty():
                    faults.append(f"pin {name} under an obstruction on {layer}")

        # everything else obstructed
        summary = []
        for layer in used:
            allowed = db.Region(strips.get(layer, [])) + db.Region([opening for _, _, opening in openings.get(layer, [])])
            free = db.Region(die) - obstruction.get(layer, db.Region())
            extra = (free - allowed).merged()
            if not extra.is_empty():
                first = min((piece.bbox() for piece in extra.each()), key=lambda rect: (rect.bottom, rect.left))
                faults.append(f"{layer} not obstructed over {extra.area() / units ** 2:.4f} um2, "
                              f"first at ({microns(first, units)})")
            parts = []
            if layer in strips:
                parts.append(f"{len(strips[layer])} reserved strips")
            if layer in openings:
                parts.append(f"{len(openings[layer])} pin openings")
            summary.append(f"{layer} but {' and '.join(parts)}" if parts else f"{layer} whole")
        unused = sorted(set(obstruction) - set(used))
        notes.append(f"layers in use: {' '.join(used)}; obstructed: {', '.join(summary)}")
        if unused:
            notes.append(f"obstructions on layers the block does not use: {' '.join(unused)}")

        # pins as planned and as laid out
        edges = {"west": die.left, "east": die.right, "south": die.bottom, "north": die.top}
        missing = sorted(set(layout.pins) - set(pins))
        extra_pins = sorted(set(pins) - set(layout.pins))
        for name in missing:
            faults.append(f"pin {name} of the layout is not in the abstract")
        for name in extra_pins:
            faults.append(f"pin {name} of the abstract is not in the layout")
        signal = 0
        straps = {}
        for name, shapes in sorted(pins.items()):
            if name not in layout.pins:
                continue
            laid = sorted((layer, tuple(rect)) for layer, rect in layout.pin_shapes(name))
            use = macro.pins[name]["use"]
            if use in ("POWER", "GROUND"):
                if {layer for layer, _ in shapes} != {SUPPLY_LAYER}:
                    faults.append(f"supply pin {name} not on {SUPPLY_LAYER} alone")
                net = layout.pins[name]["net"] or name
                stripes = db.Region([box(wire.rect) for wire in layout.wires(net, special=True)
                                     if wire.layer == SUPPLY_LAYER])
                for layer, rect in shapes:
                    if not (db.Region(rect) - stripes).is_empty():
                        faults.append(f"supply pin {name} shape ({microns(rect, units)}) is not on the block's "
                                      f"{SUPPLY_LAYER} straps")
                straps[name] = len(shapes)
                continue
            rule = next(((side, layer) for pattern, side, layer in PIN_SIDES if re.match(pattern, name)), None)
            if rule is None:
                faults.append(f"pin {name} has no planned side")
                continue
            side, planned = rule
            for layer, rect in shapes:
                edge = {"west": rect.left, "east": rect.right, "south": rect.bottom, "north": rect.top}[side]
                if layer != planned:
                    faults.append(f"pin {name} on {layer}, not {planned}")
                elif edge != edges[side]:
                    faults.append(f"pin {name} not on the {side} edge")
            if sorted((layer, (rect.left, rect.bottom, rect.right, rect.top)) for layer, rect in shapes) != laid:
                faults.append(f"pin {name} shapes differ from the layout's")
            signal += 1
        notes.append(f"pins: {signal} signal pins on their planned edge and layer and as laid out, "
                     + ", ".join(f"{name} {count} straps" for name, count in sorted(straps.items()))
                     + f" on {SUPPLY_LAYER}")

        # nothing of the block in the free strips, nor of another net in a pin opening
        centres = {}
        for layer, lines in strips.items():
            horizontal = lef.layers[layer]["direction"] == "horizontal"
            centres[layer] = (horizontal, [strip.center().y if horizontal else strip.center().x for strip in lines],
                              (lines[0].height() if horizontal else lines[0].width()) // 2)
        index = {}
        for layer, entries in openings.items():
            entries = sorted(entries, key=lambda entry: entry[2].left)
            index[layer] = ([entry[2].left for entry in entries], entries, max(entry[2].width() for entry in entries))
        owners = {name: entry["net"] or name for name, entry in layout.pins.items()}
        intruders = []
        examined = 0
        for layer, rect, net in block_shapes(layout, set(strips) | set(openings)):
            shape = box(rect)
            examined += 1
            if layer in centres:
                horizontal, lines, reach = centres[layer]
                low, high = (shape.bottom, shape.top) if horizontal else (shape.left, shape.right)
                for line in lines[bisect.bisect_right(lines, low - reach):bisect.bisect_left(lines, high + reach)]:
                    intruders.append(f"{layer} free strip at {line / units:.3f} um holds {net or 'a cell'} "
                                     f"({microns(shape, units)})")
            if layer in index:
                lefts, entries, widest = index[layer]
                for name, _, opening in entries[bisect.bisect_left(lefts, shape.left - widest):
                                                bisect.bisect_right(lefts, shape.right)]:
                    common = shape & opening
                    if net != owners.get(name, name) and not common.empty() and common.area() > 0:
                        intruders.append(f"opening of pin {name} on {layer} holds {net or 'a cell'} "
                                         f"({microns(shape, units)})")
        faults.extend(intruders)
        notes.append(f"block shapes on {' '.join(sorted(set(strips) | set(openings), key=lef.routing.index))}: "
                     f"{examined} examined, {len(intruders)} in a free strip or in another net's pin opening")
    except (LayoutError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"check_lef: FAIL {error}")
        sys.exit(1)

    print(f"check_lef: {args.abstract} against {args.def_file}")
    for note in notes:
        print(note)
    for fault in faults[:REPORTED]:
        print(f"check_lef: FAIL {fault}")
    if len(faults) > REPORTED:
        print(f"check_lef: FAIL and {len(faults) - REPORTED} more")
    if faults:
        print(f"check_lef: FAIL {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    else:
        print("check_lef: PASS no faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
