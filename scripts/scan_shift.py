#!/usr/bin/env python3
"""Scan chains of a netlist: traced against the stitch list, then a shift simulation judged chain by chain."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, NetlistError  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
TEST_MODE = "test_mode"
MARGIN_CYCLES = 64
SEED = 7


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$", line)
        if match:
            index, clock, length, scan_in, scan_out = match.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length), "in": scan_in,
                           "out": scan_out, "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}: line not understood: {line}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def source_port(drivers, net):
    """The port behind a net through buffers and pairs of inverters, or the net itself."""
    inverted = False
    start = net
    for _ in range(32):
        driver = drivers.get(net)
        if driver is None or not (BUFFER.match(driver[0].master) or INVERTER.match(driver[0].master)):
            break
        inverted ^= bool(INVERTER.match(driver[0].master))
        net = driver[0].pins.get("A")
    return start if inverted else net


def trace(drivers, chain):
    """Walks from the chain's output port back to its input port, through the scan flops' QN and SI."""
    flops = []
    inversions = 0
    net = chain["out"]
    for _ in range(4 * chain["length"] + 64):
        if net == chain["in"]:
            flops.reverse()
            return flops, inversions
        if net not in drivers:
            return None, f"net {net} has no driver"
        instance = drivers[net][0]
        if SCAN_FLOP.match(instance.master):
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("SI")
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            inputs = [value for pin, value in instance.pins.items() if pin == "A"]
            if len(inputs) != 1:
                return None, f"{instance.name} ({instance.master}) has no single input A"
            inversions += bool(INVERTER.match(instance.master))
            net = inputs[0]
        elif AND_GATE.match(instance.master) and TEST_MODE in (source_port(drivers, instance.pins.get("A")),
                                                                source_port(drivers, instance.pins.get("B"))):
            # the gate that holds scan_out low in functional mode lets the chain through while test_mode is high
            net = instance.pins["B"] if source_port(drivers, instance.pins.get("A")) == TEST_MODE else instance.pins["A"]
        else:
            return None, f"{instance.name} ({instance.master}) lies on the chain"
    return None, "the walk did not reach the input port"


def output_pins(netlist):
    """Driving pins by the kit's naming: Y, QN, Q, GCLK, CON, SN, H and L."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if net is not None and pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (instance, pin)
    return drivers


def command_prepare(args):
    chains = read_chains(args.chains)
    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    drivers = output_pins(netlist)
    problems = []
    plan = []
    for chain in chains:
        flops, detail = trace(drivers, chain)
        if flops is None:
            problems.append(f"chain {chain['index']}: {detail}")
            plan.append((chain["index"], chain["length"], -1, 0))
            continue
        if flops != chain["flops"]:
            first = next((position for position, pair in enumerate(zip(flops, chain["flops"])) if pair[0] != pair[1]),
                         min(len(flops), len(chain["flops"])))
            problems.append(f"chain {chain['index']}: the netlist holds {len(flops)} flops, the list {chain['length']}, "
                            f"first difference at position {first}")
        plan.append((chain["index"], chain["length"], len(flops), detail % 2))
    width = max(chain["index"] for chain in chains) + 1
    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    generator = random.Random(SEED)
    rows = ["".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(cycles)]
    Path(args.pattern).write_text("\n".join(rows) + "\n")
    lines = [f"chain {index} listed {listed} traced {traced} inverted {inverted}" for index, listed, traced, inverted in plan]
    lines += [f"problem {problem}" for problem in problems]
    Path(args.plan).write_text("\n".join(lines) + "\n")
    print(f"scan_shift: {len(chains)} chains traced in {args.netlist}, {len(problems)} differ from {args.chains}; "
          f"{cycles} shift cycles")


def command_judge(args):
    plan = {}
    problems = []
    for line in Path(args.plan).read_text().splitlines():
        match = re.match(r"^chain (\d+) listed (\d+) traced (-?\d+) inverted (\d)$", line)
        if match:
            index, listed, traced, inverted = (int(value) for value in match.groups())
            plan[index] = (listed, traced, inverted)
        elif line.startswith("problem "):
            problems.append(line[len("problem "):])
        else:
            fail(f"{args.plan}: line not understood: {line}")
    pattern = [row.strip() for row in Path(args.pattern).read_text().splitlines() if row.strip()]
    width = len(pattern[0])
    samples = {}
    done = False
    for line in Path(args.log).read_text(errors="replace").splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif re.match(rf"^SHIFT DONE {len(pattern)} cycles$", line):
            done = True
        elif line.startswith("SHIFT"):
            fail(f"{args.log}: {line}")
    if not done:
        fail(f"{args.log}: the shift run did not finish")
    if sorted(samples) != list(range(len(pattern))):
        fail(f"{args.log}: {len(samples)} samples, {len(pattern)} expected")
    for sample in samples.values():
        if len(sample) != width:
            fail(f"{args.log}: a sample of {len(sample)} bits, {width} expected")

    def bit(row, chain):
        return row[width - 1 - chain]

    def expected(chain, cycle, length, inverted):
        # a bit driven before edge n reaches the output of a chain of length L after edge n + L - 1
        source = cycle + 1 - length
        if source < 0:
            return "x"
        value = bit(pattern[source], chain)
        return str(int(value) ^ inverted)

    def measure(chain):
        """The shortest delay and polarity that explain every known output, or None."""
        observed = [bit(samples[cycle], chain) for cycle in range(len(pattern))]
        for length in range(1, len(pattern) + 1):
            for inverted in (0, 1):
                known = [cycle for cycle in range(len(pattern)) if observed[cycle] in "01"]
                if known and all(observed[cycle] == expected(chain, cycle, length, inverted) for cycle in known) \
                        and all(observed[cycle] not in "01" for cycle in range(length - 1)):
                    return length, inverted
        return None

    misses = 0
    print(f"{'chain':>5}{'listed':>8}{'traced':>8}{'shifted':>9}{'inverted':>10}  result")
    for chain in sorted(plan):
        listed, traced, inverted = plan[chain]
        observed = [bit(samples[cycle], chain) for cycle in range(len(pattern))]
        ok = traced == listed and all(observed[cycle] == expected(chain, cycle, listed, inverted)
                                      for cycle in range(len(pattern)))
        measured = measure(chain)
        shifted = f"{measured[0]}" if measured else "none"
        polarity = ("yes" if measured[1] else "no") if measured else "-"
        misses += not ok
        print(f"{chain:>5}{listed:>8}{traced:>8}{shifted:>9}{polarity:>10}  {'pass' if ok else 'miss'}")
    for problem in problems:
        print(f"  {problem}")
    verdict = "PASS" if misses == 0 and not problems else "FAIL"
    print(f"scan_shift: {verdict} {len(plan) - misses} of {len(plan)} chains shift their pattern through "
          f"{len(pattern)} cycles")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="trace the chains and write the shift pattern")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--chains", required=True, help="chain list of the stitch stage")
    prepare.add_argument("--pattern", required=True)
    prepare.add_argument("--plan", required=True)
    judge = commands.add_parser("judge", help="judge the simulation's log against the plan")
    judge.add_argument("--plan", required=True)
    judge.add_argument("--pattern", required=True)
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    {"prepare": command_prepare, "judge": command_judge}[args.command](args)


if __name__ == "__main__":
    main()
