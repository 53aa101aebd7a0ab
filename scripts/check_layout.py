#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT_TOLERANCE = 0.01
CHANNEL_TOLERANCE = 0.5
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
PIN_SIDES = [
    (r"desc_", "west", "M4"),
    (r"mir_", "east", "M4"),
    (r"(tb_time|clk$|rst_n$|tb_clk$|tb_rst_n$)", "north", "M5"),
    (r"(scan_en$|test_mode$|scan_in|scan_out)", "south", "M5"),
]
ORIENT_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
ORIENT_FLIPPED = {"N": False, "FN": False, "FS": True, "S": True}
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_statements(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    for line in text.splitlines():
        words = line.strip().rstrip(";").split()
        if words:
            yield line.strip(), words


def read_lefs(paths):
    masters = {}
    layers = {}
    vias = {}
    for path in paths:
        macro = pin = layer = via = None
        via_layer = None
        for line, words in lef_statements(path):
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro:
                if key == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and key == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif pin and key == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif pin and words == ["END", pin]:
                    pin = None
                elif not pin and words == ["END", macro]:
                    macro = None
            elif key == "LAYER" and len(words) == 2 and not line.endswith(";") and via is None:
                layer = words[1]
                layers[layer] = {}
            elif layer and words == ["END", layer]:
                layer = None
            elif layer:
                if key == "SPACING" and len(words) == 2:
                    layers[layer].setdefault("spacing", float(words[1]))
                elif key == "WIDTH" and len(words) == 2:
                    layers[layer]["width"] = float(words[1])
            elif key == "VIA" and len(words) >= 2 and not line.endswith(";"):
                via = words[1]
                vias[via] = []
            elif via and words == ["END", via]:
                via = None
            elif via and key == "LAYER":
                via_layer = words[1]
            elif via and key == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                vias[via].append((via_layer, x0, y0, x1, y1))
    return masters, layers, vias


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = points(re.search(r"^DIEAREA (.*?);", text, re.M).group(1))
        self.die = (die[0][0], die[0][1], die[1][0], die[1][1])
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x, step_x))
        self.tracks = defaultdict(list)
        for match in re.finditer(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.vias = {}
        for statement in def_statements(text, "VIAS"):
            name = statement.split()[1]
            self.vias[name] = statement
        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "origin": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for statement in def_statements(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            position = (int(place.group(2)), int(place.group(3))) if place else None
            rect = None
            if layer and position:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                rect = (position[0] + x0, position[1] + y0, position[0] + x1, position[1] + y1)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "position": position,
                "rect": rect,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for statement in def_statements(text, "BLOCKAGES"):
            layer = re.match(r"- LAYER (\S+)", statement)
            box = points(statement)
            self.blockages.append((layer.group(1) if layer else "PLACEMENT", *box[0], *box[1]))
        self.nets = {}
        self.routed_layers = defaultdict(set)
        for statement in def_statements(text, "NETS"):
            name = statement.split()[1]
            head = statement.split(" + ")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                self.routed_layers[layer].add(name)
        self.special = {}
        for statement in def_statements(text, "SPECIALNETS"):
            self.special[statement.split()[1]] = statement

    def um(self, value):
        return value / self.units


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed.append(what)
        else:
            self.faults.append(f"{what}: {detail}" if detail else what)
        return condition


def component_box(layout, masters, name):
    comp = layout.components[name]
    width, height = masters[comp["master"]]["size"]
    width, height = round(width * layout.units), round(height * layout.units)
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["origin"]
    return (x, y, x + width, y + height)


def core_box(layout, masters):
    boxes = []
    for x, y, count, step in layout.rows:
        boxes.append((x, y, x + count * step, y))
    height = min(
        round(size[1] * layout.units) for size in (m["size"] for m in masters.values()) if size[1] > 0
    )
    return (
        min(b[0] for b in boxes),
        min(b[1] for b in boxes),
        max(b[2] for b in boxes),
        max(b[1] for b in boxes) + height,
    )


def netlist_area(path, masters, settings):
    cell = macro = 0.0
    twins = 0
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) not in masters:
            continue
        name = match.group(1)
        twin = re.sub(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$", r"SDFH\1", name)
        if twin != name and twin in masters:
            name = twin
            twins += 1
        width, height = masters[name]["size"]
        if name == settings["MACRO_MASTER"]:
            macro += width * height
        else:
            cell += width * height
    return cell, macro, twins


def check_outline(check, layout, masters, settings, netlist):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = layout.um(die_x1 - die_x0), layout.um(die_y1 - die_y0)
    check.expect(abs(width / height - float(settings["CORE_ASPECT"])) <= ASPECT_TOLERANCE,
                 "outline 2:1, long side east-west", f"die {width:.3f} x {height:.3f} um")
    core = core_box(layout, masters)
    core_w, core_h = layout.um(core[2] - core[0]), layout.um(core[3] - core[1])
    check.expect(abs(core_w / core_h - float(settings["CORE_ASPECT"])) <= ASPECT_TOLERANCE,
                 "core 2:1", f"core {core_w:.3f} x {core_h:.3f} um")
    cell, macro, twins = netlist_area(netlist, masters, settings)
    utilization = 100 * (cell + macro) / (core_w * core_h)
    rows = len({y for _, y, _, _ in layout.rows})
    check.expect(rows == int(settings["CORE_ROWS"]), f"core of {settings['CORE_ROWS']} rows, as fixed at RTL freeze",
                 f"{rows} rows")
    limit = float(settings["UTILIZATION_LIMIT"])
    check.expect(utilization <= limit,
                 f"starting utilization at most {limit:g}%",
                 f"{utilization:.2f}% ({cell:.1f} um2 of cells with {twins} scan twins, {macro:.1f} um2 of macros, "
                 f"core {core_w * core_h:.1f} um2)")
    print(f"outline: die {width:.3f} x {height:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
          f"starting utilization {utilization:.2f}%")
    return core


def check_macros(check, layout, masters, settings, core):
    halo = round(float(settings["MACRO_HALO"]) * layout.units)
    channel = float(settings["MACRO_CHANNEL"])
    pattern = re.compile(settings["MACRO_PATTERN"].replace("\\\\", "\\"))
    rows = defaultdict(dict)
    boxes = {}
    for name, comp in layout.components.items():
        if comp["master"] != settings["MACRO_MASTER"]:
            continue
        match = pattern.search(name.replace("\\", ""))
        if not check.expect(match is not None, "macro names give table and way", name):
            continue
        table, way = int(match.group(1)), int(match.group(2))
        rows[table][way] = name
        boxes[name] = component_box(layout, masters, name)
        check.expect(comp["halo"] is not None and min(comp["halo"]) >= halo,
                     f"macro keep-out of {settings['MACRO_HALO']} um", f"{name} halo {comp['halo']}")
        check.expect(comp["status"] in ("FIXED", "FIRM", "COVER") or comp["status"] == "PLACED",
                     "macros placed", name)
    if not check.expect(sorted(rows) == [0, 1] and len(rows[0]) == len(rows[1]) and len(rows[0]) >= 4,
                         "two tables of equal ways", f"{ {t: sorted(w) for t, w in rows.items()} }"):
        return
    middle = (core[1] + core[3]) / 2
    for table, row in rows.items():
        ways = len(row)
        for way in range(ways):
            name = row[way]
            comp = layout.components[name]
            box = boxes[name]
            side = "east" if way % 2 == 0 and way < ways - 1 else "west"
            north = table == 0
            check.expect((box[1] > middle) == north and ORIENT_FLIPPED.get(comp["orient"]) == (not north),
                         "table 0 on the north edge and table 1 flipped on the south edge",
                         f"{name} at y {layout.um(box[1]):.3f} {comp['orient']}")
            check.expect(ORIENT_PIN_SIDE.get(comp["orient"]) == side,
                         "mirrored pairs with pins facing their channel", f"{name} {comp['orient']} pins not {side}")
            if way > 0:
                gap = layout.um(box[0] - boxes[row[way - 1]][2])
                facing = way % 2 == 1 or way == ways - 1
                if facing:
                    check.expect(abs(gap - channel) <= CHANNEL_TOLERANCE,
                                 f"channel of {channel:g} um between facing pins", f"{name} gap {gap:.3f} um")
                else:
                    check.expect(0 <= gap < 0.1, "back-to-back pairs abut", f"{name} gap {gap:.3f} um")
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        check.expect(core[0] <= a[0] and core[1] <= a[1] and a[2] <= core[2] and a[3] <= core[3],
                     "macros inside the core", first)
        for second in names[i + 1:]:
            b = boxes[second]
            check.expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]),
                         "macros clear of each other", f"{first} and {second}")
    for x, y, count, step in layout.rows:
        row_box = (x, y, x + count * step, y + 1)
        for name, box in boxes.items():
            clear = not (row_box[0] < box[2] + halo and box[0] - halo < row_box[2]
                         and row_box[1] < box[3] + halo and box[1] - halo < row_box[3])
            if not check.expect(clear, "no rows inside a macro keep-out", f"row at y {layout.um(y):.3f} by {name}"):
                break


def check_pins(check, layout):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    edges = {"west": (0, die_x0), "east": (2, die_x1), "south": (1, die_y0), "north": (3, die_y1)}
    buses = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next(((side, layer) for pattern, side, layer in PIN_SIDES if re.match(pattern, name)), None)
        if not check.expect(rule is not None, "every port has a side", name):
            continue
        side, layer = rule
        if not check.expect(pin["rect"] is not None, "every pin placed", name):
            continue
        edge, coordinate = edges[side]
        axis = edge % 2
        check.expect(pin["rect"][edge] == coordinate, "pins on their edge", f"{name} not on the {side} edge")
        check.expect(pin["layer"] == layer, "pins on their layer", f"{name} on {pin['layer']}, not {layer}")
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bus:
            buses[(bus.group(1), side)].append((int(bus.group(2)), pin["position"][1 - axis]))
    for (bus, side), bits in buses.items():
        along = [position for _, position in sorted(bits)]
        check.expect(along == sorted(along), "buses in bit order along their edge", bus)


def check_padding(check, layout, masters, settings):
    site = layout.rows[0][3]
    padded = {
        name for name, master in masters.items()
        if sum(1 for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")) >= 5
    }
    rows = defaultdict(list)
    for name, comp in layout.components.items():
        master = masters.get(comp["master"])
        if master is None or comp["origin"] is None or comp["master"] == settings["MACRO_MASTER"]:
            continue
        x, y = comp["origin"]
        rows[y].append((x, x + round(master["size"][0] * layout.units), comp["master"] in padded, name))
    tight = []
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            need = site * (left[2] + right[2])
            if right[0] - left[1] < need:
                tight.append(f"{left[3]} and {right[3]}")
    check.expect(not tight, "one site of padding beside every cell with five or more signal pins",
                 f"{len(tight)} pairs too close, first {tight[0] if tight else ''}")


def check_layers(check, layout, settings, rules, layers, lef_vias):
    low, high = settings["SIGNAL_LAYERS"].split("-")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "signal routing on M1 to M7",
                 f"flow setting {settings['SIGNAL_LAYERS']}")
    trunk = re.search(r"set mfg_clock_trunk_layers (\S+)", rules)
    check.expect(trunk is not None and all(layer in SIGNAL_LAYERS for layer in trunk.group(1).split("-")),
                 "clock trunk layers within M1 to M7", trunk.group(1) if trunk else "no setting")
    for layer, nets in layout.routed_layers.items():
        check.expect(layer in SIGNAL_LAYERS, "signal wires on M1 to M7", f"{len(nets)} nets on {layer}")
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"]:
            check.expect(pin["layer"] in SIGNAL_LAYERS, "signal pins on M1 to M7", name)

    # reserved tracks: one in five, evenly spread, and no supply shape on or beside them
    reserved = defaultdict(list)
    for layer, x0, y0, x1, y1 in layout.blockages:
        if layer in ("M6", "M7"):
            reserved[layer].append((x0, y0, x1, y1))
    period = int(re.search(r"set mfg_reserved_period (\d+)", rules).group(1))
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        grids = layout.tracks.get((layer, axis), [])
        if not check.expect(len(grids) == 1, f"{layer} has one track grid", str(grids)):
            continue
        start, count, step = grids[0]
        centres = sorted(((b[1] + b[3]) // 2) if axis == "Y" else ((b[0] + b[2]) // 2) for b in reserved[layer])
        indices = [(centre - start) / step for centre in centres]
        whole = all(abs(index - round(index)) < 1e-6 for index in indices)
        phases = {round(index) % period for index in indices}
        expected = len([n for n in range(count) if phases and n % period == min(phases)])
        check.expect(whole and len(phases) == 1 and len(centres) == expected and expected > 0,
                     f"one {layer} track in {period} reserved, evenly spread",
                     f"{len(centres)} obstructions on {count} tracks")
        spanning = all((b[0] <= layout.die[0] and b[2] >= layout.die[2]) if axis == "Y"
                       else (b[1] <= layout.die[1] and b[3] >= layout.die[3]) for b in reserved[layer])
        check.expect(spanning, f"{layer} reserved tracks span the die")
    shapes = supply_shapes(layout, lef_vias)
    for layer in ("M6", "M7"):
        spacing = round(layers.get(layer, {}).get("spacing", 0) * layout.units)
        blocked = sorted(reserved[layer])
        hits = 0
        for shape in shapes[layer]:
            for box in blocked:
                if (shape[0] < box[2] + spacing and box[0] - spacing < shape[2]
                        and shape[1] < box[3] + spacing and box[1] - spacing < shape[3]):
                    hits += 1
                    break
        check.expect(hits == 0, f"no supply shape on or beside a reserved {layer} track",
                     f"{hits} of {len(shapes[layer])} shapes")


def via_rects(layout, lef_vias, name):
    if name in lef_vias:
        return lef_vias[name]
    statement = layout.vias.get(name)
    if statement is None:
        return []
    rects = []
    for layer, box in re.findall(r"\+ RECT (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", statement):
        (x0, y0), (x1, y1) = points(box)
        rects.append((layer, x0, y0, x1, y1))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) \S+ (\S+) .*\+ CUTSPACING (\d+) (\d+) .*"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rows_, cols = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
        width = cols * int(cut_x) + (cols - 1) * int(space_x)
        height = rows_ * int(cut_y) + (rows_ - 1) * int(space_y)
        for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
            rects.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    return rects


def supply_shapes(layout, lef_vias):
    shapes = defaultdict(list)
    for statement in layout.special.values():
        for segment in re.split(r" (?:\+ ROUTED|NEW) ", statement)[1:]:
            words = segment.split()
            layer, width = words[0], int(words[1])
            coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            via = re.search(r"\)\s+(\S+)\s*$", segment)
            path = []
            for x, y in coords:
                px = path[-1][0] if x == "*" else int(x)
                py = path[-1][1] if y == "*" else int(y)
                path.append((px, py))
            if via and not via.group(1).startswith("(") and via.group(1) not in ("+", "NEW"):
                x, y = path[-1]
                for via_layer, x0, y0, x1, y1 in via_rects(layout, lef_vias, via.group(1)):
                    shapes[via_layer].append((x + x0, y + y0, x + x1, y + y1))
            half = width // 2
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                shapes[layer].append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    return shapes


def check_chains(check, layout, masters, settings, chain_file):
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        return masters[layout.components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def master(inst):
        return layout.components[inst]["master"] if inst in layout.components else ""

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                continue
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def input_net(inst, preferred):
        for pin in preferred:
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    clock_of = {}

    def clock(inst):
        if inst in clock_of:
            return clock_of[inst]
        net = pin_net.get((inst, "CLK"))
        seen = 0
        while net and seen < 64:
            seen += 1
            ports = [pin for i, pin in layout.nets.get(net, []) if i == "PIN"]
            source = driver(net)
            if source is None:
                clock_of[inst] = ports[0] if ports else None
                return clock_of[inst]
            cell = master(source[0])
            if cell.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif PASS_THROUGH.match(cell):
                net = input_net(source[0], ["A"])
            else:
                break
        clock_of[inst] = None
        return None

    def register_behind(net):
        for _ in range(4):
            source = driver(net) if net else None
            if source is None:
                return None
            cell = master(source[0])
            if REGISTER.match(cell) and not cell.startswith("ICG"):
                return source[0]
            if not PASS_THROUGH.match(cell):
                return None
            net = input_net(source[0], ["A"])
        return None

    def onward(net, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
            elif pin == "SI" and master(inst).startswith("SDFH"):
                found.append(("flop", inst))
            elif depth < 6 and PASS_THROUGH.match(master(inst)) and direction(inst, pin) == "INPUT":
                out = pin_net.get((inst, "Y"))
                if out:
                    found.extend(onward(out, depth + 1))
            elif depth < 6 and gated_by_test_mode(inst, pin):
                out = pin_net.get((inst, "Y"))
                if out:
                    found.extend(onward(out, depth + 1))
        return found

    # each chain reaches its port through an AND with test_mode
    def gated_by_test_mode(inst, pin):
        if pin != "A" or not master(inst).startswith("AND2"):
            return False
        net = pin_net.get((inst, "B"))
        for _ in range(8):
            if net is None:
                return False
            if ("PIN", "test_mode") in layout.nets.get(net, []):
                return True
            source = driver(net)
            if source is None or not PASS_THROUGH.match(master(source[0])):
                return False
            net = input_net(source[0], ["A"])
        return False

    scan_flops = {name for name, comp in layout.components.items() if comp["master"].startswith("SDFH")}
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    expected = int(settings["SCAN_CHAINS"])
    chains = {}
    visited = set()
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = next((n for n, conns in layout.nets.items() if ("PIN", port) in conns), None)
        order = []
        end = None
        if not check.expect(net is not None, "every scan input drives a chain", port):
            continue
        steps = onward(net)
        while True:
            flops = [inst for kind, inst in steps if kind == "flop" and inst not in visited]
            outs = [name for kind, name in steps if kind == "port"]
            if flops:
                check.expect(len(flops) == 1, "chains do not fork", f"chain {index} after {order[-1] if order else port}")
                visited.add(flops[0])
                order.append(flops[0])
                steps = onward(pin_net.get((flops[0], "QN")))
            else:
                end = outs[0] if outs else None
                break
        chains[index] = order
        check.expect(end == f"scan_out[{index}]", "each chain runs from scan_in[i] to scan_out[i]",
                     f"chain {index} ends at {end}")
        check.expect(0 < len(order) <= limit, f"chains of at most {limit} flops", f"chain {index} holds {len(order)}")
        domains = {clock(inst) for inst in order}
        check.expect(len(domains) == 1 and None not in domains, "one clock domain a chain",
                     f"chain {index} on {sorted(str(d) for d in domains)}")
        if order:
            last = order[-1]
            source = register_behind(input_net(last, ["D"]))
            check.expect(source is None or clock(source) == clock(last),
                         "no chain ends on a synchronizer's first stage", f"chain {index} ends on {last}")
        print(f"chain {index:2d}: {len(order):3d} flops on {'/'.join(sorted(str(d) for d in domains))}")
    check.expect(visited == scan_flops, "every scan flip-flop on a chain",
                 f"{len(scan_flops - visited)} of {len(scan_flops)} left out")
    for domain, count in re.findall(r"(\w+) (\d+)", settings["SCAN_DOMAINS"]):
        found = sum(1 for order in chains.values() if order and clock(order[0]) == domain)
        check.expect(found == int(count), f"{count} chains on {domain}", f"{found} found")

    if chain_file:
        listed = {}
        current = None
        for line in Path(chain_file).read_text().splitlines():
            head = re.match(r"^chain (\d+) ", line)
            if head:
                current = int(head.group(1))
                listed[current] = []
            elif line.strip() and current is not None:
                listed[current].append(line.strip())
        same = all(listed.get(index) == order for index, order in chains.items()) and len(listed) == len(chains)
        check.expect(same, "hand-off chain lists match the placed chains", chain_file)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--rules", required=True, help="the derived manufacturability rules")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="hand-off chain lists")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters, layers, lef_vias = read_lefs(args.lef)
    layout = Layout(args.def_file)
    rules = Path(args.rules).read_text()
    check = Checker()

    core = check_outline(check, layout, masters, settings, args.netlist)
    check_macros(check, layout, masters, settings, core)
    check_pins(check, layout)
    check_padding(check, layout, masters, settings)
    check_layers(check, layout, settings, rules, layers, lef_vias)
    check_chains(check, layout, masters, settings, args.chains)

    for fault in dict.fromkeys(check.faults):
        print(f"FAIL {fault}")
    kinds = len(set(check.passed) | {fault.split(":")[0] for fault in check.faults})
    print(f"check_layout: {len(check.faults)} faults, {len(set(check.passed))} checks passed of {kinds} kinds")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
