"""A flat gate-level Verilog netlist as written by the layout flow: ports, instances and their pins."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def plain(name):
    """An escaped identifier without its backslash, so that it compares with a bus bit."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.instances = {}
        self._parse(self.path.read_text())

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = text.split(";")
        for raw in statements:
            tokens = TOKEN.findall(raw)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                if self.module is not None:
                    raise NetlistError(f"{self.path}: more than one module, the netlist must be flat")
                self.module = tokens[1]
            elif head in ("input", "output", "inout"):
                self._declare(head, tokens[1:])
            elif head in ("wire", "endmodule", "supply0", "supply1"):
                continue
            elif head == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read ({' '.join(tokens[:6])})")
            elif len(tokens) >= 3 and tokens[2] == "(":
                self._instance(tokens)
            else:
                raise NetlistError(f"{self.path}: statement not understood: {' '.join(tokens[:8])}")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            if width is None:
                self.ports[plain(name)] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{plain(name)}[{bit}]"] = direction

    def _instance(self, tokens):
        instance = Instance(plain(tokens[1]), tokens[0])
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"{self.path}: {instance.name}: pin {pin} not understood")
            end = tokens.index(")", position + 3)
            expression = tokens[position + 3 : end]
            if len(expression) == 1 and "'" in expression[0]:
                instance.pins[pin] = None
            elif len(expression) == 1:
                instance.pins[pin] = plain(expression[0])
            elif len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
                instance.pins[pin] = f"{plain(expression[0])}[{expression[2]}]"
            elif len(expression) == 0:
                instance.pins[pin] = None
            elif expression[0] == "{" and expression[-1] == "}":
                bits = self._concatenation(expression[1:-1])
                for index, net in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                raise NetlistError(f"{self.path}: {instance.name}.{pin}: connection {' '.join(expression)}")
            position = end + 1
        if instance.name in self.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    def _concatenation(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
            elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                bits.append(f"{plain(token)}[{tokens[position + 2]}]")
                position += 4
            elif "'" in token:
                width, value = token.split("'")
                if int(width) != 1:
                    raise NetlistError(f"{self.path}: constant {token} in a concatenation")
                bits.append(None)
                position += 1
            else:
                bits.append(plain(token))
                position += 1
        return bits

    def masters(self):
        counts = {}
        for instance in self.instances.values():
            counts[instance.master] = counts.get(instance.master, 0) + 1
        return counts

    def net_pins(self):
        """Every net with the (instance, pin) pairs on it."""
        nets = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is not None:
                    nets.setdefault(net, []).append((instance, pin))
        return nets
