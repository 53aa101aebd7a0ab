#!/usr/bin/env python3
"""The gates of a routed netlist that decode the sampling mode, found from the mode registers by function."""

import argparse
import itertools
import random
import re
import sys

from eco_cones import compile_function, read_liberty
from gate_netlist import Netlist, NetlistError


def mode_literals(netlist, cells, registers):
    """Nets that carry a mode bit or its inverse, through buffers and inverters: net -> (bit, polarity)."""
    literals = {}
    frontier = []
    for bit, register in enumerate(registers):
        matches = [inst for name, inst in netlist.instances.items() if name.startswith(register + "$") or name == register]
        if len(matches) != 1:
            sys.exit(f"mode_decode: {len(matches)} instances match the register {register}")
        inst = matches[0]
        for pin, function in cells[inst.master]["outputs"].items():
            net = inst.pins.get(pin)
            if net is None:
                continue
            inverted = function is not None and function.strip().startswith("!")
            literals[net] = (bit, not inverted)
            frontier.append(net)
    return literals, frontier


def mode_rows(inst, cells, literals):
    """The gate's output for modes 0 to 3: a constant, or f where it follows its other inputs."""
    cell = cells[inst.master]
    out_pin, function = next((pin, f) for pin, f in cell["outputs"].items() if f is not None)
    code = compile_function(function, cell["inputs"])
    free = [pin for pin in cell["inputs"] if inst.pins.get(pin) not in literals]
    rows = []
    for mode in range(4):
        values = set()
        for free_values in itertools.product((0, 1), repeat=len(free)):
            env = dict(zip(free, free_values))
            for pin in cell["inputs"]:
                net = inst.pins.get(pin)
                if net in literals:
                    bit, positive = literals[net]
                    level = (mode >> bit) & 1
                    env[pin] = level if positive else 1 - level
            values.add(eval(code, {}, env) & 1)
        rows.append(str(values.pop()) if len(values) == 1 else "f")
    return rows


def fan_in_registers(inst, cells, drivers, literals):
    """The registers that reach the gate's other inputs through combinational cells."""
    registers = set()
    seen = set()
    stack = [inst.pins.get(pin) for pin in cells[inst.master]["inputs"] if inst.pins.get(pin) not in literals]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        source = driver[0]
        cell = cells[source.master]
        if cell["sequential"] is not None:
            registers.add(source.name.split("$")[0])
            continue
        stack.extend(source.pins.get(pin) for pin in cell["inputs"])
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="the register of mode bit 0, then of mode bit 1")
    parser.add_argument("--every-nth-support", required=True, metavar="REGEX",
                        help="registers of the shift field, which only the every-Nth term reads")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN",
                        help="a decode pin held high, whose effect on mode 3 is simulated")
    parser.add_argument("--vectors", type=int, default=4096)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        sys.exit(f"mode_decode: {error}")
    loads = {}
    drivers = {}
    for inst in netlist.instances.values():
        cell = cells.get(inst.master)
        if cell is None:
            continue
        for pin, net in inst.pins.items():
            if net is None:
                continue
            if pin in cell["inputs"]:
                loads.setdefault(net, []).append((inst, pin))
            elif pin in cell["outputs"]:
                drivers[net] = (inst, pin)

    literals, frontier = mode_literals(netlist, cells, args.register)

    # buffers and inverters pass a literal on
    decode = {}
    while frontier:
        net = frontier.pop()
        bit, positive = literals[net]
        for inst, pin in loads.get(net, []):
            cell = cells[inst.master]
            if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
                out_pin, function = next(iter(cell["outputs"].items()))
                out = inst.pins.get(out_pin)
                if out is None or function is None or out in literals:
                    continue
                inverted = function.strip().startswith("!")
                literals[out] = (bit, positive != inverted)
                frontier.append(out)
            elif cell["sequential"] is None:
                decode.setdefault(inst.name, inst)

    # The flop's QN carries the mode bit or its inverse, as synthesis chose. The gate whose other
    # inputs reach the shift field is the every-Nth term, which mode 2 selects, and that settles it.
    rows = {name: mode_rows(decode[name], cells, literals) for name in decode}
    selecting = {name for name, row in rows.items() if "f" in row and len(set(row)) > 1}
    every_nth = [name for name in selecting
                 if any(re.search(args.every_nth_support, register)
                        for register in fan_in_registers(decode[name], cells, drivers, literals))]
    if len(selecting) != 2 or len(every_nth) != 1:
        sys.exit(f"mode_decode: {len(selecting)} selecting gates, {len(every_nth)} of them on the shift field; "
                 "expected two and one")
    if rows[every_nth[0]].index("f") == 1:
        literals = {net: (bit, not positive) for net, (bit, positive) in literals.items()}
        rows = {name: mode_rows(decode[name], cells, literals) for name in decode}
        print("polarity: QN of the mode registers carries the inverse of the mode bit")
    else:
        print("polarity: QN of the mode registers carries the mode bit")
    if rows[every_nth[0]].index("f") != 2:
        sys.exit(f"mode_decode: the every-Nth gate {every_nth[0]} is not selected by mode 2 alone")
    print(f"every-Nth term: {every_nth[0]}, first-N term: {(selecting - set(every_nth)).pop()}")

    for name, net_bits in sorted((n, l) for n, l in literals.items()):
        bit, positive = net_bits
        driver = drivers.get(name)
        source = f"{driver[0].name}/{driver[1]} ({driver[0].master})" if driver else "no driver"
        print(f"literal {name}: {'' if positive else '~'}mode[{bit}] from {source}")

    # each decode gate's output for the four modes, with its other inputs left free
    for name in sorted(decode):
        inst = decode[name]
        cell = cells[inst.master]
        out_pin, function = next((pin, f) for pin, f in cell["outputs"].items() if f is not None)
        pins = []
        for pin in cell["inputs"]:
            net = inst.pins.get(pin)
            if net in literals:
                bit, positive = literals[net]
                pins.append(f"{pin}={'' if positive else '~'}mode[{bit}]")
            else:
                driver = drivers.get(net)
                pins.append(f"{pin}={net}<-{driver[0].name if driver else '?'}")
        out = inst.pins.get(out_pin)
        users = ", ".join(f"{user.name}/{pin}" for user, pin in loads.get(out, []))
        print(f"gate {name} {inst.master} {out_pin}={function}: modes 0-3 give {' '.join(rows[name])} "
              f"(f: follows the other inputs); {' '.join(pins)}; {out_pin} net {out} to {users}")

    if args.tie:
        simulate_ties(args, cells, netlist, loads, drivers, literals, decode, selecting)


def simulate_ties(args, cells, netlist, loads, drivers, literals, decode, selecting):
    """Mode 3 with the tied pins against the rule of release 2.1, at every end of the decode gates' cone.

    A mode enters the cone only through the decode gates, so a mode 1 or mode 2 end that differs from
    mode 0 carries that mode's mirror. Mode 3 must then give the mode 1 value where mode 1 mirrors
    and the mode 2 value elsewhere, and modes 0 to 2 must be unchanged."""
    ties = {}
    for tie in args.tie:
        name, pin = tie.rsplit("/", 1)
        inst = netlist.instances.get(name)
        if inst is None or name not in decode or pin not in cells[inst.master]["inputs"]:
            sys.exit(f"mode_decode: {tie} is no input pin of a decode gate")
        ties.setdefault(name, set()).add(pin)

    # the combinational cone after the decode gates, in order
    order = []
    seen = set()
    ends = set()

    def visit(inst):
        if inst.name in seen:
            return
        seen.add(inst.name)
        cell = cells[inst.master]
        for out_pin in cell["outputs"]:
            for user, pin in loads.get(inst.pins.get(out_pin), []):
                if cells[user.master]["sequential"] is None:
                    visit(user)
                else:
                    ends.add(f"{user.name}/{pin}")
            net = inst.pins.get(out_pin)
            if net in netlist.ports and netlist.ports[net] == "output":
                ends.add(net)
        order.append(inst)

    for inst in decode.values():
        visit(inst)
    order.reverse()

    inside = {inst.pins.get(pin) for inst in order for pin in cells[inst.master]["outputs"]}
    support = sorted({net for inst in order for pin, net in inst.pins.items()
                      if pin in cells[inst.master]["inputs"] and net is not None
                      and net not in inside and net not in literals})
    mask = (1 << args.vectors) - 1
    rng = random.Random(1)
    free = {net: rng.getrandbits(args.vectors) for net in support}

    def level(net, mode):
        bit, positive = literals[net]
        return mask if ((mode >> bit) & 1) == positive else 0

    # a gate that passes a mode bit on as data (a register read) sees the mode of the end's own
    # cycle, so that only the selecting gates take the mode of the reference
    def evaluate(select_mode, data_mode, tied):
        values = dict(free)
        for inst in order:
            cell = cells[inst.master]
            mode = select_mode if inst.name in selecting else data_mode
            env = {}
            for pin in cell["inputs"]:
                net = inst.pins.get(pin)
                if tied and pin in ties.get(inst.name, ()):
                    env[pin] = mask
                elif net in literals:
                    env[pin] = level(net, mode)
                else:
                    env[pin] = values.get(net, 0)
            for out_pin, function in cell["outputs"].items():
                if function is not None:
                    values[inst.pins.get(out_pin)] = eval(compile_function(function, cell["inputs"]), {}, env) & mask
        return values

    before = [evaluate(mode, 3, False) for mode in range(3)]
    unchanged = [(evaluate(mode, mode, False), evaluate(mode, mode, True)) for mode in range(3)]
    after = evaluate(3, 3, True)
    end_nets = {}
    for end in sorted(ends):
        if "/" in end:
            name, pin = end.rsplit("/", 1)
            end_nets[end] = netlist.instances[name].pins[pin]
        else:
            end_nets[end] = end
    changed = [end for end, net in end_nets.items() if any(old[net] != new[net] for old, new in unchanged)]
    wrong = []
    for end, net in end_nets.items():
        first = before[1][net] ^ before[0][net]
        want = (first & before[1][net]) | (~first & mask & before[2][net])
        if after[net] != want:
            wrong.append(end)
    print(f"simulation: {len(order)} gates after the decode, {len(support)} free nets, {len(end_nets)} ends, "
          f"{args.vectors} vectors, ties {' '.join(args.tie)}")
    for end in changed[:10]:
        print(f"simulation: {end} changes in mode 0, 1 or 2")
    for end in wrong[:10]:
        print(f"simulation: {end} breaks the mode 3 rule")
    if changed or wrong:
        print(f"simulation: FAIL, {len(changed)} ends change modes 0 to 2, {len(wrong)} break mode 3")
        sys.exit(1)
    print(f"simulation: PASS, modes 0 to 2 unchanged and mode 3 the union of modes 1 and 2 at every end")


if __name__ == "__main__":
    main()
