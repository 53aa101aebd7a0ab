#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, NetlistError  # noqa: E402
from lef_def import Lef  # noqa: E402

LIMIT_PERCENT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"slvt_share: FAIL {error}")
    lef = Lef(args.lef)

    logic = Counter()
    physical = Counter()
    blocks = Counter()
    unknown = set()
    for master, count in netlist.masters().items():
        macro = lef.macros.get(master)
        if macro is None:
            unknown.add(master)
            continue
        if macro.kind.startswith("BLOCK"):
            blocks[master] += count
        elif macro.kind.startswith(PHYSICAL_CLASSES) or not macro.signal_pins():
            physical[master] += count
        elif macro.kind.startswith("CORE"):
            match = FLAVOUR.search(master)
            if not match:
                unknown.add(master)
                continue
            logic[FLAVOUR_NAMES[match.group(1)]] += count
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"slvt_share: FAIL masters of no known class or flavour: {', '.join(sorted(unknown))}")

    total = sum(logic.values())
    if total == 0:
        sys.exit("slvt_share: FAIL no standard cells in the netlist")
    share = 100.0 * logic["SLVT"] / total
    print(f"slvt_share: {args.netlist}")
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:<10}{logic[name]:>8}{100.0 * logic[name] / total:>8.2f}%")
    print(f"{'total':<10}{total:>8}")
    print(f"not counted: {sum(physical.values())} physical cells ({', '.join(sorted(physical))}), "
          f"{sum(blocks.values())} macros")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict} SLVT {share:.2f}% of {total} standard cells, limit {args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
