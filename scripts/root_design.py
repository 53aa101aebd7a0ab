#!/usr/bin/env python3
"""A design file of a copied tree, with every path counted from the project's root."""

import argparse
import json
import os
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tree", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--extra-runs", help="a sign-off configuration whose extra bench runs replace the design's runs")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    tree = os.path.normpath(args.tree)

    def moved(path):
        return os.path.join(tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    if args.extra_runs:
        with open(args.extra_runs, "rb") as handle:
            config = tomllib.load(handle)
        bench["plusargs"] = [run for extra in config.get("extra_bench", []) for run in extra["plusargs"]]
        if not bench["plusargs"]:
            raise SystemExit(f"root_design: {args.extra_runs} lists no extra bench run")
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(path) for path in flow.get("sdc", [])]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
