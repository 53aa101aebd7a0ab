#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts and the platform's layer map."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"def_to_gds: {message}")


def component_masters(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file that holds the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cell-gds", action="append", required=True)
    parser.add_argument("--black-box", default="^$", help="masters that have no layout and keep their LEF view")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given whole: relative ones count from the DEF's folder, and vias go missing
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(gds).resolve()) for gds in args.cell_gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(Path(args.def_file).resolve()), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in the streamed layout")
    top = tops[0]

    # every master needs a cell layout from the kit, except the black boxes
    drawn = set()
    for gds in args.cell_gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    black_box = re.compile(args.black_box)
    masters = component_masters(args.def_file)
    missing = sorted(name for name in masters if name not in drawn and not black_box.search(name))
    boxes = sorted(name for name in masters if black_box.search(name))
    if missing:
        fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")

    # a DEF read without its vias still streams, so the via layers are counted
    via_layers = [info for info in layout.layer_infos() if info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65, 75)]
    via_shapes = sum(1 for info in via_layers for _ in top.begin_shapes_rec(layout.layer(info)).each())
    if via_shapes == 0:
        fail("no shapes on the via layers V1 to V7")

    layout.write(args.output)
    print(f"def_to_gds: {args.output}, top {top.name}, {len(masters)} masters, "
          f"black boxes {' '.join(boxes) or 'none'}, {via_shapes} via shapes")


if __name__ == "__main__":
    main()
