#!/usr/bin/env python3
"""The base DEF with the changed nets taken from the ECO router's DEF, and nothing else changed."""

import argparse
import re


def net_entries(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f"splice: no NETS section in {path}")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = [match.group(1), []]
        if current is None:
            raise SystemExit(f"splice: unread line in the NETS section of {path}: {line.strip()}")
        current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        raise SystemExit(f"splice: net {current[0]} of {path} has no end")
    return start, end, entries


def reorder_pins(lines, last, path):
    if not last:
        return lines
    start = next((index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END PINS")), None)
    if start is None or end is None:
        raise SystemExit(f"splice: no PINS section in {path}")
    entries = []
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            entries.append([line.split()[1], []])
        if not entries:
            raise SystemExit(f"splice: unread line in the PINS section of {path}: {line.strip()}")
        entries[-1][1].append(line)
    names = [name for name, _ in entries]
    missing = [name for name in last if name not in names]
    if missing:
        raise SystemExit(f"splice: {path} has no pin {' '.join(missing)}")
    kept = [text for name, text in entries if name not in last]
    moved = [text for pin in last for name, text in entries if name == pin]
    return lines[:start + 1] + [line for text in kept + moved for line in text] + lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--routed", required=True, help="the router's DEF with the changed nets")
    parser.add_argument("--nets", required=True, help="lines 'routed NAME' and 'removed NAME'")
    parser.add_argument("--pins-last", nargs="*", default=[],
                        help="pins moved to the end of the PINS section, in the order given")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routed_names = []
    removed_names = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("routed", "removed"):
                raise SystemExit(f"splice: unread line in {args.nets}: {line.strip()}")
            (routed_names if fields[0] == "routed" else removed_names).append(fields[1])
    if not routed_names:
        raise SystemExit(f"splice: {args.nets} names no routed net")

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    start, end, base_entries = net_entries(base, args.base)
    _, _, routed_entries = net_entries(routed, args.routed)
    new_wiring = {name: text for name, text in routed_entries if name in routed_names}
    missing = [name for name in routed_names if name not in new_wiring]
    if missing:
        raise SystemExit(f"splice: {args.routed} lacks {' '.join(missing)}")
    for name in routed_names:
        if not any(line.lstrip().startswith("+ ROUTED") for line in new_wiring[name]):
            raise SystemExit(f"splice: net {name} has no wiring in {args.routed}")

    base_names = {name for name, _ in base_entries}
    absent = [name for name in removed_names if name not in base_names]
    if absent:
        raise SystemExit(f"splice: {args.base} has no net {' '.join(absent)} to remove")
    spliced = []
    replaced = 0
    for name, text in base_entries:
        if name in removed_names:
            continue
        if name in new_wiring:
            spliced.append(new_wiring.pop(name))
            replaced += 1
        else:
            spliced.append(text)
    added = len(new_wiring)
    for name in routed_names:
        if name in new_wiring:
            spliced.append(new_wiring[name])

    # A database read from a DEF holds its pins in the DEF's order, and the abstract lists them so. The
    # base DEF writes the supply pins first, while the database that it came from made them last.
    head = reorder_pins(base[:start], args.pins_last, args.base)

    count = len(spliced)
    with open(args.output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {count} ;\n")
        for text in spliced:
            handle.writelines(text)
        handle.writelines(base[end:])
    print(f"splice: {replaced} nets replaced, {added} added, {len(removed_names)} removed, {count} nets in {args.output}")


if __name__ == "__main__":
    main()
