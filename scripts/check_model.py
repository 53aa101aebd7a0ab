#!/usr/bin/env python3
"""Hold each corner's timing model to the flat routed block: the model in a small top, under the
functional constraints, must give every port's setup and hold slack of the flat timing run."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "model_slacks.tcl"
REPORTED = 20


class ModelError(Exception):
    pass


def sta(work, name, settings):
    log = work / f"{name}.log"
    environment = {"MODEL_SPEF": "", "MODEL_RESOLVED": "", **settings, "MODEL_OUTPUT": str(work / f"{name}.txt")}
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    with open(log, "w") as channel:
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or "model_slacks:" not in text:
        raise ModelError(f"{name} timing run failed ({errors[0] if errors else f'exit {status}'}), see {log}")
    return read_slacks(work / f"{name}.txt")


def read_slacks(path):
    ports, references = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "port":
            ports[words[1]] = (words[2], number(words[3]), number(words[4]))
        elif words[0] == "reference":
            references[words[1]] = (float(words[2]), float(words[3]))
        else:
            raise ModelError(f"{path}: line not understood: {line}")
    if not ports:
        raise ModelError(f"{path}: no ports")
    return ports, references


def number(word):
    value = float(word)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def wrapper(netlist, path):
    """A top that holds the block as one instance, with the block's own ports."""
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+fms\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ModelError(f"{netlist} has no module fms")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(1), re.M)
    if not declarations:
        raise ModelError(f"{netlist}: no port declarations in module fms")
    names = [name.strip() for _, _, names in declarations for name in names.split(",")]
    lines = [f"module fms_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{names.strip()};" for direction, width, names in declarations]
    lines.append(f"  fms u_fms ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def constant_ports(resolved):
    text = Path(resolved).read_text()
    return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))


def top_constraints(resolved, references, path):
    """The flat run's constraints for the top: each port budget moved from the register it counts
    from to the block's clock pin, by that register's clock arrival."""
    statements = re.sub(r"\\\n\s*", " ", Path(resolved).read_text()).splitlines()
    lines = []
    moved = 0
    for statement in statements:
        if statement.startswith("current_design") or ("get_lib_cells" in statement and "set_timing_derate" in statement):
            continue
        match = re.match(r"^set_(input|output)_delay (-?[\d.]+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)$",
                         statement)
        if match:
            side, value, middle, pin, rest = match.groups()
            if pin not in references:
                raise ModelError(f"no clock arrival for the reference pin {pin}")
            late, early = references[pin]
            words = middle.split()
            if ("-max" in words) == ("-min" in words):
                raise ModelError(f"port delay for one side expected: {statement}")
            shift = late if "-max" in words else early
            if side == "output":
                shift = -shift
            lines.append(f"set_{side}_delay {float(value) + shift:.4f} {middle} {rest}")
            moved += 1
        elif "-reference_pin" in statement:
            raise ModelError(f"statement with a reference pin not understood: {statement}")
        else:
            lines.append(statement)
    if not moved:
        raise ModelError(f"{resolved} has no port delay with a reference pin")
    Path(path).write_text("\n".join(lines) + "\n")


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(corner, flat, model, constant, listed, tolerance):
    faults, misses, rows = [], [], {}
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            faults.append(f"{corner} {name} is timed in only one of the runs")
            continue
        row = rows.setdefault(group(name), {"ports": 0, "setup": [None, None, 0.0], "hold": [None, None, 0.0],
                                            "constant": name in constant})
        row["ports"] += 1
        if name in constant:
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            expected, found = flat[name][index], model[name][index]
            if (expected is None) != (found is None):
                faults.append(f"{corner} {name} {side} slack is "
                              f"{'untimed' if expected is None else f'{expected:.1f} ps'} flat and "
                              f"{'untimed' if found is None else f'{found:.1f} ps'} in the model")
                continue
            if expected is None:
                continue
            entry = row[side]
            entry[0] = expected if entry[0] is None else min(entry[0], expected)
            entry[1] = found if entry[1] is None else min(entry[1], found)
            entry[2] = max(entry[2], abs(found - expected))
            text = f"{corner} {name} {side} slack {expected:.1f} ps flat, {found:.1f} ps in the model, " \
                   f"{abs(found - expected):.1f} ps apart"
            if name in listed:
                misses.append(text)
                if abs(found - expected) <= tolerance:
                    faults.append(f"{corner} {name} is listed but within {tolerance:g} ps: take it off the list")
            elif abs(found - expected) > tolerance:
                faults.append(text)
    return faults, misses, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist, without fill")
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="the functional constraints")
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "LIBS", "MODEL", "SPEF"),
                        help="corner name, its cell Liberty files, its model and its SPEF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--listed", nargs="*", default=[], help="ports whose difference is a known miss, printed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    try:
        for name, libs, model, spef in args.corner:
            for path in libs.split() + [model, spef, args.netlist, args.macro_lib] + args.sdc:
                if not Path(path).is_file() or Path(path).stat().st_size == 0:
                    raise ModelError(f"missing input: {path}")
            (work / name).mkdir(parents=True, exist_ok=True)
        wrapper(args.netlist, work / "fms_top.v")

        def run(corner):
            name, libs, model, spef = corner
            folder = work / name
            flat, references = sta(folder, "flat", {
                "MODEL_LIBS": f"{libs} {args.macro_lib}", "MODEL_NETLIST": args.netlist, "MODEL_TOP": "fms",
                "MODEL_SDC": " ".join(args.sdc), "MODEL_SPEF": spef, "MODEL_RESOLVED": str(folder / "flat.sdc")})
            top_constraints(folder / "flat.sdc", references, folder / "top.sdc")
            top, _ = sta(folder, "top", {
                "MODEL_LIBS": f"{libs} {model}", "MODEL_NETLIST": str(work / "fms_top.v"), "MODEL_TOP": "fms_top",
                "MODEL_SDC": str(folder / "top.sdc")})
            return name, model, references, constant_ports(folder / "flat.sdc"), flat, top

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(run, args.corner))
    except (ModelError, OSError, ValueError, IndexError) as error:
        print(f"check_model: FAIL {error}")
        sys.exit(1)

    faults, misses = [], []
    worst = 0.0
    for name, model, references, constant, flat, top in results:
        found, missed, rows = compare(name, flat, top, constant, set(args.listed), args.tolerance)
        faults += found
        misses += missed
        print(f"{name}: {model} in a top against the flat block with its SPEF")
        for pin, (late, early) in sorted(references.items()):
            print(f"{name}: budgets count from {pin}, clock at {late:.1f} ps late, {early:.1f} ps early")
        print(f"{'group':<12} {'ports':>5}  {'setup flat':>10} {'model':>8} {'apart':>6}  {'hold flat':>10} {'model':>8} {'apart':>6}")
        for key, row in rows.items():
            cells = []
            for side in ("setup", "hold"):
                low_flat, low_model, apart = row[side]
                if key not in args.listed:
                    worst = max(worst, apart)
                if row["constant"]:
                    cells.append(f"{'constant':>10} {'':>8} {'':>6}")
                elif low_flat is None:
                    cells.append(f"{'untimed':>10} {'':>8} {'':>6}")
                else:
                    cells.append(f"{low_flat:>10.1f} {low_model:>8.1f} {apart:>6.1f}")
            print(f"{key:<12} {row['ports']:>5}  {cells[0]}  {cells[1]}".rstrip())
    for miss in misses:
        print(f"check_model: LISTED {miss}")
    for fault in faults[:REPORTED]:
        print(f"check_model: FAIL {fault}")
    if len(faults) > REPORTED:
        print(f"check_model: FAIL and {len(faults) - REPORTED} more")
    corners = ", ".join(name for name, *_ in results)
    if faults:
        print(f"check_model: FAIL {len(faults)} port slacks of {corners} more than {args.tolerance:g} ps from the flat run")
        sys.exit(1)
    print(f"check_model: PASS {corners}, every port slack within {args.tolerance:g} ps of the flat run "
          f"(largest {worst:.1f} ps){', but the listed ' + ' '.join(args.listed) if args.listed else ''}")


if __name__ == "__main__":
    main()
