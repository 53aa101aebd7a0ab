#!/usr/bin/env python3
"""Judges the four-state power-up run of a netlist: the testbench's verdict and the unknown outputs."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"xprop: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--design", required=True, help="design.json, whose bench runs must include --run")
    parser.add_argument("--run", required=True, help="the plusargs of the power-up run")
    args = parser.parse_args()

    runs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    if args.run not in runs:
        fail(f"the run '{args.run}' is not among the testbench's runs in {args.design}")
    text = Path(args.log).read_text(errors="replace")
    lines = text.splitlines()
    unknown_lines = [line for line in lines if line.startswith("XPROP unknown")]
    summary = re.findall(r"^XPROP cycles (\d+) valid (\d+) unknown (\d+)$", text, re.M)
    bench_failed = any(line.startswith(("BENCH FAIL", "BENCH ERROR")) for line in lines)
    bench_passed = "BENCH PASS" in lines
    for line in unknown_lines[:10]:
        print(f"  {line}")
    for line in [line for line in lines if line.startswith(("BENCH ERROR", "ERROR", "[ERROR"))][:10]:
        print(f"  {line}")
    if len(summary) != 1:
        fail(f"{args.log}: no single XPROP summary line, so the run did not reach its end")
    cycles, valid, unknown = (int(value) for value in summary[0])
    print(f"xprop: run {args.run}, {cycles} cycles checked after reset, {valid} with mir_valid high, "
          f"{unknown} with an unknown control output")
    if cycles == 0:
        fail("no cycle was checked after reset")
    if unknown:
        fail(f"{unknown} cycles with an unknown mir_valid, mir_type or valid mir_data")
    if bench_failed or not bench_passed:
        fail("the testbench did not pass on the netlist")
    print("xprop: PASS BENCH PASS and no unknown output after reset")


if __name__ == "__main__":
    main()
