"""LEF and DEF read into plain rectangles in DEF units, for the layout checks of the block."""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []

    def signal_pins(self):
        return [name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")]


class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(Path(path))

    def _read(self, path):
        lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
        position = 0
        while position < len(lines):
            words = lines[position].rstrip(";").split()
            position += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                position = self._layer(words[1], lines, position)
            elif words[0] == "VIA" and len(words) >= 2:
                position = self._via(words[1], lines, position)
            elif words[0] == "MACRO":
                position = self._macro(words[1], lines, position)
            elif words[0] in ("VIARULE", "SITE", "SPACING", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                name = words[1] if len(words) > 1 and words[0] not in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") else words[0]
                while position < len(lines) and lines[position].split()[:2] != ["END", name]:
                    position += 1
                position += 1

    def _layer(self, name, lines, position):
        entry = {"name": name}
        table = False
        while position < len(lines):
            line = lines[position]
            words = line.rstrip(";").split()
            position += 1
            if words == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "TYPE":
                entry["type"] = words[1]
            elif words[0] == "DIRECTION":
                entry["direction"] = words[1].lower()
            elif words[0] == "WIDTH" and len(words) == 2:
                entry["width"] = float(words[1])
            elif words[0] == "PITCH" and len(words) == 2:
                entry["pitch"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2:
                entry.setdefault("spacing", float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                # first row of the spacing table: the spacing at any width and run length
                entry.setdefault("spacing", float(words[2]))
                table = False
        self.layers[name] = entry
        if entry.get("type") == "ROUTING":
            self.routing.append(name)
        return position

    def _via(self, name, lines, position):
        shapes = []
        layer = None
        while position < len(lines):
            words = lines[position].rstrip(";").split()
            position += 1
            if words == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        self.vias[name] = shapes
        return position

    def _macro(self, name, lines, position):
        macro = Macro(name)
        pin = None
        layer = None
        in_obstruction = False
        while position < len(lines):
            words = lines[position].rstrip(";").split()
            position += 1
            if not words:
                continue
            if words == ["END", name]:
                break
            key = words[0]
            if pin is None and not in_obstruction:
                if key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                elif key == "OBS":
                    in_obstruction = True
                    layer = None
            elif pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif key == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif key == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    macro.pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif in_obstruction:
                if words == ["END"]:
                    in_obstruction = False
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    macro.obstructions.append((layer, tuple(float(value) for value in words[1:5])))
        self.macros[name] = macro
        return position

    def below(self, layer, other):
        return self.routing.index(layer) < self.routing.index(other)


def transform(rect, orient, origin, size):
    """A rectangle of a cell or pin (microns or units, cell origin at 0 0) placed with a DEF orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    corners = [(x1, y1), (x2, y2)]
    placed = []
    for x, y in corners:
        if orient == "N":
            px, py = x, y
        elif orient == "S":
            px, py = width - x, height - y
        elif orient == "FN":
            px, py = width - x, y
        elif orient == "FS":
            px, py = x, height - y
        elif orient == "W":
            px, py = height - y, x
        elif orient == "E":
            px, py = y, width - x
        elif orient == "FW":
            px, py = y, x
        elif orient == "FE":
            px, py = height - y, width - x
        else:
            raise LayoutError(f"orientation {orient} not understood")
        placed.append((ox + px, oy + py))
    (ax, ay), (bx, by) = placed
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF

class Wire:
    """One shape of routing: a rectangle on a layer, and where it came from."""
    __slots__ = ("layer", "rect", "kind")

    def __init__(self, layer, rect, kind):
        self.layer = layer
        self.rect = rect
        self.kind = kind


class Def:
    def __init__(self, path, lef):
        self.path = Path(path)
        self.lef = lef
        self.units = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.net_text = {}
        self.special_text = {}
        self.fills = []
        self._read()

    def _read(self):
        text = self.path.read_text()
        header = text.split("\nCOMPONENTS", 1)[0]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header, re.M)
        if not units or not die:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", header, re.M):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks.append((layer, axis, int(start), int(count), int(step)))
        for section in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS"):
            found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\b", text, re.M | re.S)
            if section in ("COMPONENTS", "NETS") and not found:
                raise LayoutError(f"{self.path}: no {section} section")
            if found:
                getattr(self, f"_section_{section.lower()}")(found.group(1))

    def um(self, value):
        return round(value * self.units)

    def _section_vias(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            self.vias[name] = self._via_shapes(name, words[2:])

    def _via_shapes(self, name, words):
        shapes = []
        if "VIARULE" in words:
            options = {}
            position = 0
            while position < len(words):
                if words[position] == "+":
                    key = words[position + 1]
                    values = []
                    position += 2
                    while position < len(words) and words[position] != "+":
                        values.append(words[position])
                        position += 1
                    options[key] = values
                else:
                    position += 1
            bottom, _, top = options["LAYERS"]
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            half_width = (columns * cut_x + (columns - 1) * space_x) / 2
            half_height = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                          (top, top_x, top_y, offsets[2], offsets[3])):
                shapes.append((layer, (origin_x + dx - half_width - ex, origin_y + dy - half_height - ey,
                                       origin_x + dx + half_width + ex, origin_y + dy + half_height + ey)))
        else:
            for match in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     " ".join(words)):
                layer = match.group(1)
                shapes.append((layer, tuple(int(value) for value in match.groups()[1:])))
            if "POLYGON" in words:
                raise LayoutError(f"{self.path}: via {name} has a polygon, which is not read")
        return shapes

    def via(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return [(layer, tuple(self.um(value) for value in rect)) for layer, rect in self.lef.vias[name]]
        raise LayoutError(f"{self.path}: via {name} is defined neither in the DEF nor in the LEF")

    def _section_components(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            entry = {"master": master, "location": None, "orient": "N"}
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    entry["location"] = (int(words[at + 2]), int(words[at + 3]))
                    entry["orient"] = words[at + 5]
            self.components[name] = entry

    def _section_pins(self, body):
        point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        shape = re.compile(rf"\bLAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s*{point}\s*{point}")
        place = re.compile(rf"\b(?:PLACED|FIXED|COVER)\s*{point}\s*(\S+)")
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            if re.search(r"\bPOLYGON\b", statement):
                raise LayoutError(f"{self.path}: pin {words[1]} has a polygon, which is not read")
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            ports = []
            for chunk in re.split(r"\+\s+PORT\b", statement):
                shapes = [(match.group(1), tuple(int(value) for value in match.groups()[1:])) for match in shape.finditer(chunk)]
                location = place.search(chunk)
                if shapes or location:
                    ports.append({"shapes": shapes,
                                  "location": (int(location.group(1)), int(location.group(2))) if location else None,
                                  "orient": location.group(3) if location else "N"})
            self.pins[words[1].replace("\\", "")] = {"net": net.group(1).replace("\\", "") if net else None, "ports": ports}

    def pin_shapes(self, name):
        shapes = []
        for port in self.pins[name]["ports"]:
            if port["location"] is None:
                continue
            for layer, rect in port["shapes"]:
                shapes.append((layer, transform(rect, port["orient"], port["location"], (0, 0))))
        return shapes

    def _section_nets(self, body):
        for statement in body.split(";"):
            stripped = statement.lstrip()
            if not stripped.startswith("-"):
                continue
            name = stripped.split(None, 2)[1].replace("\\", "")
            self.net_text[name] = stripped

    def _section_specialnets(self, body):
        for statement in body.split(";"):
            stripped = statement.lstrip()
            if not stripped.startswith("-"):
                continue
            name = stripped.split(None, 2)[1].replace("\\", "")
            self.special_text[name] = stripped

    def _section_fills(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" not in words:
                continue
            layer = words[words.index("LAYER") + 1]
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            for start in range(0, len(numbers) - 3, 4):
                x1, y1, x2, y2 = numbers[start:start + 4]
                self.fills.append(Wire(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "fill"))

    def connections(self, net):
        """The (component, pin) pairs of a net, with ('PIN', name) for a port."""
        head = self.net_text[net].split("+", 1)[0]
        return [(component.replace("\\", ""), pin.replace("\\", ""))
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    def component_pin_shapes(self, component, pin):
        entry = self.components[component]
        macro = self.lef.macros.get(entry["master"])
        if macro is None:
            raise LayoutError(f"{self.path}: master {entry['master']} of {component} is in no LEF")
        if pin not in macro.pins:
            raise LayoutError(f"{self.path}: {entry['master']} has no pin {pin}")
        if entry["location"] is None:
            raise LayoutError(f"{self.path}: {component} is not placed")
        size = (self.um(macro.size[0]), self.um(macro.size[1]))
        return [(layer, transform(tuple(self.um(value) for value in rect), entry["orient"], entry["location"], size))
                for layer, rect in macro.pins[pin]["shapes"]]

    def component_shapes(self, component, layers=None):
        """Every pin and obstruction shape of a placed component, or those on the given layers."""
        entry = self.components[component]
        macro = self.lef.macros.get(entry["master"])
        if macro is None:
            raise LayoutError(f"{self.path}: master {entry['master']} of {component} is in no LEF")
        shapes = [shape for pin in macro.pins.values() for shape in pin["shapes"]] + macro.obstructions
        if layers is not None:
            shapes = [shape for shape in shapes if shape[0] in layers]
        if entry["location"] is None or not shapes:
            return []
        size = (self.um(macro.size[0]), self.um(macro.size[1]))
        return [(layer, transform(tuple(self.um(value) for value in rect), entry["orient"], entry["location"], size))
                for layer, rect in shapes]

    def wires(self, net, special=False):
        """The routing of a net as rectangles, wires and via shapes alike."""
        text = (self.special_text if special else self.net_text)[net]
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        shapes = []
        routing = False
        position = 0
        while position < len(words):
            word = words[position]
            if word == "+":
                key = words[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    position += 3 if key == "SHIELD" else 2
                    routing = True
                    position = self._path(net, words, position, special, shapes)
                    continue
                if special and key == "RECT":
                    x1, y1, x2, y2 = (int(value) for value in words[position + 3:position + 11] if value not in ("(", ")"))
                    shapes.append(Wire(words[position + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "rect"))
                    position += 11
                    continue
                if special and key == "POLYGON":
                    raise LayoutError(f"{self.path}: special net {net} has polygons, which are not read")
                routing = False
                position += 2
                continue
            if routing and word == "NEW":
                position = self._path(net, words, position + 1, special, shapes)
                continue
            position += 1
        return shapes

    def _path(self, net, words, position, special, shapes):
        """Reads one path from its layer on, and returns where it ends."""
        layer = words[position]
        if layer not in self.lef.layers:
            raise LayoutError(f"{self.path}: net {net}: layer {layer} not in the LEF")
        position += 1
        if special:
            width = int(words[position])
            position += 1
        else:
            width = self.um(self.lef.layers[layer].get("width", 0))
        last = None
        while position < len(words):
            word = words[position]
            if word == "NEW":
                break
            if word == "+":
                if special and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                    continue
                break
            if word in ("TAPER",):
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                point = (x, y, extension)
                if last is not None:
                    shapes.append(Wire(layer, self._segment(last, point, width, special), "wire"))
                last = point
                position = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 1:position + 7] if value not in ("(", ")"))
                shapes.append(Wire(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), "wire"))
                position += 7
            elif word == "VIRTUAL":
                end = words.index(")", position)
                values = words[position + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]), None)
                position = end + 1
            elif word == "DO":
                raise LayoutError(f"{self.path}: net {net}: via arrays (DO) are not read")
            else:
                if last is None:
                    raise LayoutError(f"{self.path}: net {net}: {word} before any point")
                for via_layer, rect in self.via(word):
                    shapes.append(Wire(via_layer, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2],
                                                   last[1] + rect[3]), "via"))
                position += 1
                if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[position] != "N":
                        raise LayoutError(f"{self.path}: net {net}: turned via {word} {words[position]} not read")
                    position += 1
        return position

    @staticmethod
    def _segment(start, end, width, special):
        half = width / 2
        x1, y1 = min(start[0], end[0]), min(start[1], end[1])
        x2, y2 = max(start[0], end[0]), max(start[1], end[1])
        if special:
            start_extension = start[2] or 0
            end_extension = end[2] or 0
        else:
            start_extension = half if start[2] is None else start[2]
            end_extension = half if end[2] is None else end[2]
        extension = max(start_extension, end_extension)
        if x1 == x2:
            return (x1 - half, y1 - extension, x2 + half, y2 + extension)
        if y1 == y2:
            return (x1 - extension, y1 - half, x2 + extension, y2 + half)
        raise ValueError("diagonal wire")
