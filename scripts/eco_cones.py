#!/usr/bin/env python3
"""Functional ECO on a routed netlist: the fan-in cones that a new synthesis changes, cut where the routed netlist already carries the same function."""

import argparse
import gzip
import json
import re
import sys
import zlib

import numpy as np

WORDS = 32
SEED = 20261220


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = parse_cell(text[match.end():end])
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": None}
    pins = list(re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        pin_body = body[match.end():end]
        direction = re.search(r"\n\s*direction\s*:\s*(\w+)", pin_body)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
        elif direction.group(1) == "output":
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    if re.search(r"\n\s*ff\s*\(", body):
        cell["sequential"] = "ff"
    elif re.search(r"\n\s*(latch|statetable)\s*\(", body):
        cell["sequential"] = "latch"
    return cell


def compile_function(expression, pins):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", code):
        if token not in pins:
            raise ValueError(f"{expression}: unknown name {token}")
    return compile(code, expression, "eval")


# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[\w\[\]\.$]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        body = module.group(3)
        self.inputs, self.outputs = [], []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins + " "):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            if master not in cells:
                if connections:
                    fail(f"{path}: cell {master} of {clean(name)} is in no Liberty file read")
                continue
            self.instances[clean(name)] = (master, connections)
        self.driver, self.sinks = {}, {}
        for name, (master, connections) in self.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                if base(pin) in cell["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))


def base(pin):
    return pin.split("[")[0]


class Signatures:
    """Random simulation of one clock cycle: ports, register outputs and macro outputs are the variables."""

    def __init__(self, netlist, cells, variables):
        self.netlist = netlist
        self.cells = cells
        self.variables = variables
        self.values = {}
        self.clock_nets = set()
        self.order = []

    def variable(self, key):
        if key not in self.variables:
            generator = np.random.default_rng([zlib.crc32(repr(key).encode()), SEED])
            self.variables[key] = generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * 2 + \
                generator.integers(0, 2, size=WORDS, dtype=np.uint64)
        return self.variables[key]

    def run(self, held):
        netlist, cells = self.netlist, self.cells
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zero
        for port in netlist.inputs:
            if port in held:
                self.values[port] = ones.copy() if held[port] else zero.copy()
            else:
                self.values[port] = self.variable(("port", port))
        pending = {}
        ready = []
        for name, (master, connections) in netlist.instances.items():
            cell = cells[master]
            if cell["sequential"] == "ff" or (cell["sequential"] is None and cell["inputs"] and
                                              all(function is None for function in cell["outputs"].values())):
                for pin, net in connections.items():
                    if base(pin) in cell["outputs"]:
                        self.values[net] = self.variable(("reg", name, pin))
                continue
            if cell["sequential"] == "latch":
                for pin, net in connections.items():
                    if pin in cell["outputs"]:
                        self.clock_nets.add(net)
                        self.values[net] = zero
                continue
            if not cell["outputs"]:
                continue
            inputs = [connections.get(pin) for pin in cell["inputs"]]
            pending[name] = sum(1 for net in inputs if net is not None)
            if pending[name] == 0:
                ready.append(name)
        waiting = {}
        for name in pending:
            master, connections = netlist.instances[name]
            for pin in cells[master]["inputs"]:
                net = connections.get(pin)
                if net is not None:
                    waiting.setdefault(net, []).append(name)
        for net in list(self.values):
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        compiled = {}
        while ready:
            name = ready.pop()
            master, connections = netlist.instances[name]
            cell = cells[master]
            scope = {}
            clock = False
            for pin in cell["inputs"]:
                net = connections.get(pin)
                if net is None:
                    scope[pin] = zero
                elif net in self.clock_nets:
                    clock = True
                    scope[pin] = zero
                else:
                    scope[pin] = self.values[net]
            for pin, function in cell["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                if clock:
                    self.clock_nets.add(net)
                    self.values[net] = zero
                elif function is None:
                    fail(f"{name}: output {pin} of {master} has no function")
                else:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function, set(cell["inputs"]))
                    self.values[net] = eval(compiled[key], {}, scope) if function not in ("0", "1") else \
                        (ones if function == "1" else zero)
                self.order.append(net)
                for reader in waiting.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} cells never evaluated (a loop or an undriven input), first {stuck[:3]}")


def compare_points(netlist, cells, skip_ports):
    points = {}
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        if cell["sequential"] == "ff":
            for pin in cell["inputs"]:
                if pin in ("CLK", "SE", "SI"):
                    continue
                points[("reg", name, pin)] = connections.get(pin)
        elif cell["sequential"] == "latch":
            for pin in cell["inputs"]:
                if pin != "CLK":
                    points[("gate", name, pin)] = connections.get(pin)
        elif cell["outputs"] and all(function is None for function in cell["outputs"].values()):
            for pin, net in connections.items():
                if base(pin) in cell["inputs"] and not pin.endswith("clk"):
                    points[("macro", name, pin)] = net
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points[("port", port)] = port
    return points


def signature(values, net):
    if net is None:
        return None
    return values[net].tobytes()


def balanced(vector):
    count = sum(bin(int(word)).count("1") for word in vector)
    total = WORDS * 64
    return total // 32 < count < total - total // 32


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if not text or re.search(r"[\s{}\\\[\]$;\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, a port held in both netlists")
    parser.add_argument("--skip-port", action="append", default=[], help="regular expression of outputs not compared")
    parser.add_argument("--output", help="change list as JSON; without it the two netlists are only compared")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    variables = {}
    old_sim = Signatures(old, cells, variables)
    old_sim.run(held)
    new_sim = Signatures(new, cells, variables)
    new_sim.run(held)

    old_points = compare_points(old, cells, args.skip_port)
    new_points = compare_points(new, cells, args.skip_port)
    changed, added, removed = [], [], []
    for key, net in sorted(new_points.items(), key=str):
        if key not in old_points:
            added.append(key)
        elif signature(new_sim.values, net) != signature(old_sim.values, old_points[key]):
            changed.append(key)
    for key in sorted(old_points, key=str):
        if key not in new_points and key[0] in ("reg", "gate", "macro"):
            removed.append(key)
    print(f"eco_cones: {len(new_points)} compare points, {len(changed)} changed, {len(added)} added, "
          f"{len(removed)} gone")
    for title, keys in (("changed", changed), ("added", added), ("gone", removed)):
        for key in keys[:400]:
            print(f"  {title} {'/'.join(key[1:])}")
    if not args.output:
        sys.exit(0 if not (changed or added or removed) else 1)

    # reusable nets of the routed netlist, by function
    by_signature = {}
    for net in list(old_sim.values):
        if net in old_sim.clock_nets:
            continue
        vector = old_sim.values[net]
        if not balanced(vector):
            continue
        driver = old.driver.get(net)
        if driver is None or cells[old.instances[driver[0]][0]]["sequential"]:
            depth = 0
        else:
            depth = 2 if old.instances[driver[0]][0].startswith("HB") else 1
        by_signature.setdefault(vector.tobytes(), []).append((depth, net))
    for key in by_signature:
        by_signature[key].sort()

    added_cells, added_nets, memo = [], [], {}
    new_registers = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def realize(net):
        if net in memo:
            return memo[net]
        if net in new.inputs:
            # an input keeps its port buffer, so the new loads go on the buffer's net
            memo[net] = net
            for depth, candidate in by_signature.get(new_sim.values[net].tobytes(), []):
                driver = old.driver.get(candidate)
                if driver and old.instances[driver[0]][0].startswith(("BUF", "HB")) and \
                        old.instances[driver[0]][1].get("A") == net:
                    memo[net] = candidate
                    break
            return memo[net]
        vector = new_sim.values.get(net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        master, connections = new.instances[instance]
        cell = cells[master]
        if cell["sequential"] == "ff" and instance in old.instances:
            old_master, old_connections = old.instances[instance]
            memo[net] = old_connections[pin]
            return memo[net]
        if vector is not None and cell["sequential"] is None and balanced(vector):
            found = by_signature.get(vector.tobytes())
            if found:
                memo[net] = found[0][1]
                return memo[net]
        output = fresh("net")
        added_nets.append(output)
        memo[net] = output
        if cell["sequential"] == "ff":
            name = instance
            new_registers.append(name)
        else:
            name = fresh("cell")
        copy = {}
        for other_pin, other_net in connections.items():
            if other_pin in cell["outputs"]:
                copy[other_pin] = output if other_pin == pin else None
        added_cells.append({"name": name, "master": master, "connections": copy})
        for other_pin, other_net in connections.items():
            if other_pin not in cell["outputs"]:
                if cell["sequential"] == "ff" and other_pin == "CLK":
                    copy[other_pin] = clock_group(other_net)
                else:
                    copy[other_pin] = realize(other_net)
        for other_pin in list(copy):
            if copy[other_pin] is None:
                del copy[other_pin]
        return output

    def clock_group(net):
        peers = sorted(name for name, (master, connections) in new.instances.items()
                       if cells[master]["sequential"] == "ff" and connections.get("CLK") == net and name in old.instances)
        source = net
        for _ in range(8):
            if source in new.inputs:
                break
            driver = new.driver.get(source)
            if driver is None:
                fail(f"clock net {net} of the new netlist has no source")
            master, connections = new.instances[driver[0]]
            source = connections.get("CLK", connections.get("A"))
        else:
            fail(f"clock net {net} of the new netlist reaches no port")
        return {"source": source, "peers": peers}

    reconnect = []
    for key in changed + added:
        net = new_points[key]
        target = realize(net) if net is not None else None
        if key[0] == "port":
            fail(f"output {key[1]} changed, which an ECO of this kind does not handle")
        name, pin = key[1], key[2]
        if name in old.instances:
            reconnect.append({"instance": name, "pin": pin, "net": target})
        else:
            for cell in added_cells:
                if cell["name"] == name:
                    cell["connections"][pin] = target
                    break
            else:
                fail(f"{name} is neither in the routed netlist nor among the copied cells")
    # cells of registers that the new netlist no longer has
    removed_cells = sorted({key[1] for key in removed if key[0] == "reg"})

    # dead logic after the reconnection
    sinks = {net: list(readers) for net, readers in old.sinks.items()}
    for item in reconnect:
        master, connections = old.instances[item["instance"]]
        old_net = connections.get(item["pin"])
        if old_net is not None:
            sinks[old_net] = [reader for reader in sinks.get(old_net, []) if reader != (item["instance"], item["pin"])]
    used = set(memo.values())
    dead = set(removed_cells)
    changed_any = True
    while changed_any:
        changed_any = False
        for name, (master, connections) in old.instances.items():
            if name in dead:
                continue
            cell = cells[master]
            if cell["sequential"] or not cell["outputs"]:
                continue
            outputs = [net for pin, net in connections.items() if pin in cell["outputs"]]
            if not outputs:
                continue
            alive = any(net in old.outputs or net in used or
                        any(reader[0] not in dead for reader in sinks.get(net, [])) for net in outputs)
            if not alive:
                dead.add(name)
                changed_any = True
    removed_cells = sorted(dead)

    change = {"added_cells": added_cells, "added_nets": added_nets, "reconnect": reconnect,
              "removed_cells": removed_cells, "new_registers": new_registers,
              "changed_points": ["/".join(key[1:]) for key in changed],
              "added_points": ["/".join(key[1:]) for key in added]}
    with open(args.output, "w") as handle:
        json.dump(change, handle, indent=1)
    with open(re.sub(r"\.json$", "", args.output) + ".tcl", "w") as handle:
        handle.write(f"set eco_change {tcl_value(change)}\n")
    masters = {}
    for cell in added_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_cones: {len(added_cells)} cells to add ({len(new_registers)} registers), {len(reconnect)} pins to "
          f"reconnect, {len(removed_cells)} cells to remove, {len(memo)} nets of the new netlist realized")
    print("eco_cones: added masters " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
