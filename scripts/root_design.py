#!/usr/bin/env python3
"""A design file of a copied tree, with every path counted from the project's root."""

import argparse
import json
import os
import tomllib


def run_tests(run):
    """The tests of a run's +test= list, in order."""
    return [name for word in run.split() if word.startswith("+test=") for name in word[len("+test="):].split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tree", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--extra-runs", help="a sign-off configuration whose extra bench runs replace the design's runs")
    parser.add_argument("--bench-top", help="take only the extra benches of this top; another top replaces the bench")
    parser.add_argument("--drop-run", action="append", default=[], help="a run of the design's bench left out, by its plusargs")
    parser.add_argument("--keep-run", action="append", default=[], help="a run of the design's bench kept alone, by its plusargs")
    parser.add_argument("--keep-test", action="append", default=[],
                        help="keep only the runs whose +test= list holds this test")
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
        extras = config.get("extra_bench", [])
        if args.bench_top:
            extras = [extra for extra in extras if extra["top"] == args.bench_top]
        if args.bench_top and args.bench_top != bench["top"]:
            if len(extras) != 1:
                raise SystemExit(f"root_design: {args.extra_runs} has {len(extras)} extra benches of top {args.bench_top}")
            bench["top"] = args.bench_top
            bench["files"] = [path.replace("$tree", tree) for path in extras[0]["files"]]
            bench["inc"] = [path.replace("$tree", tree) for path in extras[0].get("inc", [])]
            bench["data"] = []
        bench["plusargs"] = [run for extra in extras for run in extra["plusargs"]]
        if not bench["plusargs"]:
            raise SystemExit(f"root_design: {args.extra_runs} lists no extra bench run")
    for run in args.drop_run:
        if run not in bench["plusargs"]:
            raise SystemExit(f"root_design: no run {run} to leave out")
        bench["plusargs"].remove(run)
    if args.keep_run:
        missing = [run for run in args.keep_run if run not in bench["plusargs"]]
        if missing:
            raise SystemExit(f"root_design: no run {' '.join(missing)} to keep")
        bench["plusargs"] = [run for run in bench["plusargs"] if run in args.keep_run]
    if args.keep_test:
        missing = [name for name in args.keep_test if not any(name in run_tests(run) for run in bench["plusargs"])]
        if missing:
            raise SystemExit(f"root_design: no run holds the test {' '.join(missing)}")
        bench["plusargs"] = [run for run in bench["plusargs"] if set(run_tests(run)) & set(args.keep_test)]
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
