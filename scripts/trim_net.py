#!/usr/bin/env python3
"""Connections and routing lines taken off nets of a routed DEF, each of which must match exactly once."""

import argparse
import re
import sys


def read_trims(path):
    trims = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("pin", "wire"):
                sys.exit(f"trim: unread line in {path}: {line.strip()}")
            trims.append((fields[0], fields[1], fields[2].strip()))
    if not trims:
        sys.exit(f"trim: {path} lists nothing")
    return trims


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trim", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    trims = read_trims(args.trim)
    with open(args.def_file) as handle:
        lines = handle.readlines()

    # the block of each named net in the NETS section
    wanted = {net for net, _, _ in trims}
    blocks = {}
    inside = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in wanted else None
            if current:
                blocks[current] = [index, index]
        if current:
            blocks[current][1] = index
            if line.rstrip().endswith(";"):
                current = None
    for net in sorted(wanted - set(blocks)):
        sys.exit(f"trim: no net {net} in {args.def_file}")

    remove = set()
    for net, kind, text in trims:
        first, last = blocks[net]
        if kind == "pin":
            pattern = re.compile(r"\( " + re.escape(text.split()[0]) + r" " + re.escape(text.split()[1]) + r" \) ")
            if len(pattern.findall(lines[first])) != 1:
                sys.exit(f"trim: the connection {text} is not on the first line of {net}")
            lines[first] = pattern.sub("", lines[first], count=1)
        else:
            hits = [index for index in range(first + 1, last + 1)
                    if lines[index].strip().rstrip(" ;") == text and index not in remove]
            if len(hits) != 1:
                sys.exit(f"trim: {len(hits)} routing lines of {net} read '{text}'")
            if lines[hits[0]].rstrip().endswith(";"):
                sys.exit(f"trim: '{text}' ends the routing of {net}")
            remove.add(hits[0])
        print(f"trim: {net}: {kind} {text} taken off")

    with open(args.output, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in remove)
    print(f"trim: {len(trims)} items taken off {len(wanted)} nets, written to {args.output}")


if __name__ == "__main__":
    main()
