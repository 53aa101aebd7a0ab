#!/usr/bin/env python3
"""The placed DEF with its clock root nets routed on M6 and M7 from a via stack at every pin.

With --fault, one clock net also gets a short M3 wire far from its pins, which the check must reject.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from lef_def import Def, Lef  # noqa: E402

# expect: trunk_layers: PASS
# expect with --fault: clk: wire on M3

STACK = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56"]
NETS = ("clk", "tb_clk")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--fault", action="store_true")
parser.add_argument("--output", required=True)
args = parser.parse_args()

lef = Lef(args.lef)
layout = Def(args.def_file, lef)
text = Path(args.def_file).read_text()


def access_point(component, pin):
    shapes = layout.pin_shapes(pin) if component == "PIN" else layout.component_pin_shapes(component, pin)
    shapes = [shape for shape in shapes if shape[0].startswith("M")]
    layer, rect = min(shapes, key=lambda shape: lef.routing.index(shape[0]))
    return layer, ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)


routes = {}
for net in NETS:
    net_name = layout.pins[net]["net"]
    points = [access_point(component, pin) for component, pin in layout.connections(net_name)]
    spine = points[0][1][0]
    paths = []
    for layer, (x, y) in points:
        for via in STACK[lef.routing.index(layer):]:
            paths.append(f"{via[:3].replace('VIA', 'M')}{via[3]} ( {x} {y} ) {via}")
        paths.append(f"M6 ( {x} {y} ) ( {spine} {y} ) VIA67")
    low = min(point[1][1] for point in points)
    high = max(point[1][1] for point in points)
    paths.append(f"M7 ( {spine} {low} ) ( {spine} {high} )")
    if args.fault and net == "clk":
        pins = [point[1] for point in points]
        x_min, y_min, x_max, y_max = layout.die
        candidates = [(x, y) for x in range(x_min + 5000, x_max - 5000, 2000) for y in range(y_min + 5000, y_max - 5000, 2000)]
        x, y = max(candidates, key=lambda c: min(abs(c[0] - p[0]) + abs(c[1] - p[1]) for p in pins))
        paths.append(f"M3 ( {x} {y} ) ( {x} {y + 2000} )")
    routes[net_name] = "\n      + ROUTED " + "\n      NEW ".join(paths)

for net_name, route in routes.items():
    pattern = re.compile(rf"(^\s*- {re.escape(net_name)} \(.*?)(\s*;)", re.M | re.S)
    text, count = pattern.subn(lambda match: match.group(1) + route + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"net {net_name} not found in {args.def_file}")
Path(args.output).write_text(text)
print(f"routed {', '.join(routes)}{' with a fault on clk' if args.fault else ''}")
