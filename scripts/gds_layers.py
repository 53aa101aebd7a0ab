#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: the masks that differ between them."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(tech):
    names = {}
    with open(tech) as handle:
        text = handle.read()
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    return names


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for the layer names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.tech)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"gds_layers: database units differ, {before.dbu} and {after.dbu}")
    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    # flat regions: booleans between deep regions of two layouts are not reliable
    rows = []
    for key in sorted(layers):
        index_before = before.find_layer(*key)
        index_after = after.find_layer(*key)
        region_before = kdb.Region() if index_before is None else kdb.Region(before_top.begin_shapes_rec(index_before))
        region_after = kdb.Region() if index_after is None else kdb.Region(after_top.begin_shapes_rec(index_after))
        added = (region_after - region_before).merged()
        removed = (region_before - region_after).merged()
        area = (added.area() + removed.area()) * before.dbu * before.dbu
        name = names.get(key, "")
        rows.append((key, name, added.count(), removed.count(), area))

    changed = [row for row in rows if row[2] or row[3]]
    lines = ["# layer, datatype, name, polygons added, polygons removed, area changed in um2",
             f"# {args.before} against {args.after}"]
    for (layer, datatype), name, added, removed, area in rows:
        lines.append(f"{layer} {datatype} {name or '-'} {added} {removed} {area:.4f}")
    lines.append("changed masks: " + (", ".join(row[1] or f"{row[0][0]}/{row[0][1]}" for row in changed) or "none"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gds_layers: {len(rows)} layers compared, {len(changed)} changed")


if __name__ == "__main__":
    main()
