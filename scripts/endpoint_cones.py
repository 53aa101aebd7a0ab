#!/usr/bin/env python3
"""Paths of a timing summary grouped by start bus and end bus, worst first."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)$")


def bus(pin_name):
    name, _, pin = pin_name.rpartition("/")
    if not name:
        return re.sub(r"\[\d+\]", "[*]", pin_name)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    return name if pin in ("D", "SI", "SE", "Q", "QN") else f"{name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format summary, cut with -slack_max")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    ends = {}
    pairs = {}
    paths = 0
    with open(args.report) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith(("Startpoint", "---")):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"endpoint_cones: unparsed line: {line}")
            paths += 1
            start, end, slack = bus(match.group(1)), bus(match.group(2)), float(match.group(3))
            for table, key in ((ends, end), (pairs, (start, end))):
                entry = table.setdefault(key, [0, float("inf"), 0.0])
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                entry[2] += slack
    if not paths:
        sys.exit(f"endpoint_cones: no path in {args.report}")

    print(f"{'end bus':<48} {'ends':>5} {'worst ps':>9} {'total ps':>10}")
    for name, (count, worst, total) in sorted(ends.items(), key=lambda item: item[1][1])[:args.top]:
        print(f"{name:<48} {count:>5} {worst:>9.1f} {total:>10.1f}")
    print()
    print(f"{'start bus':<48} {'end bus':<48} {'ends':>5} {'worst ps':>9}")
    for (start, end), (count, worst, total) in sorted(pairs.items(), key=lambda item: item[1][1])[:args.top]:
        print(f"{start:<48} {end:<48} {count:>5} {worst:>9.1f}")
    print(f"endpoint_cones: {paths} endpoints, {len(ends)} end buses, {len(pairs)} start and end pairs")


if __name__ == "__main__":
    main()
