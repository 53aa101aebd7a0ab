#!/usr/bin/env python3
"""Clock trunk nets of a routed DEF run on M6 and M7, but for pin access."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_def import Def, Lef, LayoutError  # noqa: E402
from mfg_rules import CLOCK_TRUNK  # noqa: E402

ROOTS = ("clk", "tb_clk")
GATE_PREFIX = "ICG"
PIN_ACCESS_UM = 1.0
REPORTED = 20


def pass_through(macro):
    """Buffers and inverters: one signal input, one output."""
    directions = [macro.pins[name]["direction"] for name in macro.signal_pins()]
    return sorted(directions) == ["INPUT", "OUTPUT"]


class Trunk:
    """Nets from a clock root through buffers and gates, down to the input of the last gate.

    A root that reaches no gate (tb_clk) keeps its own net as its trunk.
    """

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.loads = defaultdict(list)
        self.output_net = {}
        for net in layout.net_text:
            for component, pin in layout.connections(net):
                if component == "PIN":
                    continue
                macro = lef.macros.get(layout.components[component]["master"])
                if macro is None:
                    raise LayoutError(f"{component}: master {layout.components[component]['master']} is in no LEF")
                direction = macro.pins[pin]["direction"] if pin in macro.pins else None
                if direction == "OUTPUT":
                    self.output_net[component] = net
                elif direction == "INPUT":
                    self.loads[net].append((component, pin, macro))
        self.memo = {}
        self.gates = set()

    def reaches_gate(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        if depth > 64:
            raise LayoutError(f"clock path through {net} is deeper than 64 cells")
        self.memo[net] = False
        found = False
        for component, pin, macro in self.loads[net]:
            following = self.output_net.get(component)
            if macro.name.startswith(GATE_PREFIX):
                if pin == "CLK":
                    self.gates.add(component)
                    found = True
                    if following:
                        self.reaches_gate(following, depth + 1)
            elif pass_through(macro) and following:
                found = self.reaches_gate(following, depth + 1) or found
        self.memo[net] = found
        return found

    def nets(self):
        return sorted(net for net, reached in self.memo.items() if reached)


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--pin-access", type=float, default=PIN_ACCESS_UM,
                        help="um around a pin of the net in which lower layers may be used")
    args = parser.parse_args()

    low, high = CLOCK_TRUNK[0], CLOCK_TRUNK[-1]
    try:
        lef = Lef(args.lef)
        layout = Def(args.def_file, lef)
        trunk = Trunk(layout, lef)
        roots = {}
        for root in ROOTS:
            if root not in layout.pins or not layout.pins[root]["net"]:
                raise LayoutError(f"no net on the port {root}")
            roots[root] = layout.pins[root]["net"]
            trunk.reaches_gate(roots[root])
        if not trunk.gates:
            raise LayoutError(f"no clock gate is reached from {' or '.join(ROOTS)}")
        nets = sorted(set(trunk.nets()) | set(roots.values()))
        margin = layout.um(args.pin_access)
        metal = {layer: index for index, layer in enumerate(lef.routing)}
        cut_below = {}
        for name, entry in lef.layers.items():
            if entry.get("type") == "CUT":
                cut_below[name] = name
        results = {}
        reach = 0
        for net in nets:
            zone = []
            for component, pin in layout.connections(net):
                shapes = layout.pin_shapes(pin) if component == "PIN" else layout.component_pin_shapes(component, pin)
                zone.extend(grown(rect, margin) for _, rect in shapes)
            length_on_trunk = 0.0
            length_access = 0.0
            faults = []
            wires = layout.wires(net)
            for wire in wires:
                rect = wire.rect
                length = max(rect[2] - rect[0], rect[3] - rect[1]) / layout.units
                layer = wire.layer
                if layer in metal:
                    position = metal[layer]
                else:
                    position = int(layer[1:]) - 1 + 0.5 if layer.startswith("V") and layer[1:].isdigit() else None
                    if position is None:
                        raise LayoutError(f"net {net}: layer {layer} not understood")
                if metal[low] <= position <= metal[high]:
                    length_on_trunk += length if wire.kind == "wire" else 0.0
                elif position < metal[low] and any(inside(rect, box) for box in zone):
                    length_access += length if wire.kind == "wire" else 0.0
                    reach = max(reach, min(max(box[0] - rect[0], box[1] - rect[1], rect[2] - box[2], rect[3] - box[3])
                                           for box in zone) + margin)
                else:
                    faults.append((layer, wire.kind, rect, length))
            results[net] = (len(wires), length_on_trunk, length_access, faults)
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"trunk_layers: FAIL {error}")
        sys.exit(1)

    units = layout.units
    print(f"trunk_layers: {args.def_file}")
    print(f"rule: wires and vias of a trunk net lie on {low} to {high}, or below {low} wholly within "
          f"{args.pin_access} um of a pin that the net connects")
    print(f"trunk: {len(nets)} nets from {', '.join(ROOTS)}, down to the clock input of {len(trunk.gates)} gates")
    print(f"{'net':<28}{'shapes':>8}{low + '-' + high + ' um':>12}{'access um':>11}{'faults':>8}")
    unrouted = 0
    faulty = 0
    for net in nets:
        count, on_trunk, access, faults = results[net]
        unrouted += count == 0
        faulty += bool(faults)
        note = "  no wires" if count == 0 else ""
        print(f"{net:<28}{count:>8}{on_trunk:>12.1f}{access:>11.1f}{len(faults):>8}{note}")
    shown = 0
    for net in nets:
        for layer, kind, rect, length in results[net][3]:
            if shown < REPORTED:
                box = " ".join(f"{value / units:.3f}" for value in rect)
                print(f"  {net}: {kind} on {layer}, {length:.2f} um, outside pin access ({box})")
            shown += 1
    if shown > REPORTED:
        print(f"  and {shown - REPORTED} more")
    print(f"pin access reaches at most {max(reach, 0) / units:.3f} um beyond a pin")
    verdict = "FAIL" if unrouted or faulty else "PASS"
    print(f"trunk_layers: {verdict} {unrouted} of {len(nets)} trunk nets without wires, {faulty} with shapes "
          f"off {low}-{high} outside pin access")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
