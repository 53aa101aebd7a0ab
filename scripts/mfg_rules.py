#!/usr/bin/env python3
"""Manufacturability rules of the block, derived from the installed kit as Tcl."""

import argparse
import re
import sys
from pathlib import Path

PIN_LIMIT = 5
PADDING_SITES = 1
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 5
RESERVED_PHASE = 2
CLOCK_TRUNK = ("M6", "M7")


def fail(message):
    sys.exit(f"mfg_rules: {message}")


def lef_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"#.*", "", text)
    return [line.strip() for line in text.splitlines() if line.strip()]


def read_tech(path):
    layers = {}
    order = []
    grid = None
    current = None
    for line in lef_statements(path):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MANUFACTURINGGRID":
            grid = float(words[1])
        elif words[0] == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
            layers[current] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
        elif current:
            entry = layers[current]
            if words[0] == "TYPE":
                entry["type"] = words[1]
                if words[1] == "ROUTING":
                    order.append(current)
            elif words[0] == "DIRECTION":
                entry["direction"] = words[1].lower()
            elif words[0] == "PITCH":
                entry["pitch"] = float(words[1])
            elif words[0] == "WIDTH" and len(words) == 2:
                entry["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2:
                entry.setdefault("spacing", float(words[1]))
    if grid is None:
        fail(f"{path} has no MANUFACTURINGGRID")
    return layers, order, grid


def read_sites(paths):
    sites = {}
    for path in paths:
        current = None
        for line in lef_statements(path):
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "SITE" and not line.endswith(";") and current is None:
                current = words[1]
            elif current and words[0] == "SIZE":
                sites[current] = {"width": float(words[1]), "height": float(words[3])}
            elif current and words == ["END", current]:
                current = None
    return sites


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"^\s*make_tracks\s+(\S+)\s+(.*)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        layer, rest = match.groups()
        options = dict(re.findall(r"-(\w+)\s+([0-9.]+)", rest))
        tracks.setdefault(layer, []).append({key: float(value) for key, value in options.items()})
    return tracks


def read_cells(paths):
    counts = {}
    for path in paths:
        name = None
        pin = None
        cell_class = None
        signal_pins = 0
        for line in lef_statements(path):
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, cell_class, signal_pins = words[1], None, 0
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and cell_class is None:
                cell_class = " ".join(words[1:])
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif pin is not None and words == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    signal_pins += 1
                pin = None
            elif pin is None and words == ["END", name]:
                if cell_class == "CORE":
                    counts[name] = signal_pins
                name = None
    return counts


def platform_setting(config, variable):
    match = re.search(rf"^export\s+{variable}\s*\??=\s*(\S+)", Path(config).read_text(), re.M)
    return match.group(1) if match else None


def tcl_list(items):
    return "\n".join(f"    {item}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    layers, routing_order, grid = read_tech(args.tech_lef)
    sites = read_sites([args.tech_lef] + args.cell_lef)
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    counts = read_cells(args.cell_lef)
    if not counts:
        fail("no core cells found in the cell LEFs")

    site_name = platform_setting(platform / "config.mk", "PLACE_SITE")
    if site_name not in sites:
        fail(f"site {site_name} of the platform is not in {args.tech_lef}")

    # reserved tracks
    reserved = {}
    for layer in RESERVED_LAYERS:
        if layer not in layers or layers[layer].get("type") != "ROUTING":
            fail(f"{layer} is no routing layer of the kit")
        entry = layers[layer]
        axis = "y" if entry["direction"] == "horizontal" else "x"
        settings = [t for t in tracks.get(layer, []) if f"{axis}_pitch" in t]
        if len(settings) != 1:
            fail(f"the platform's track script has {len(settings)} settings for {layer}, expected one")
        pitch = settings[0][f"{axis}_pitch"]
        offset = settings[0][f"{axis}_offset"]
        if abs(pitch - entry["pitch"]) > grid / 2:
            fail(f"{layer} track pitch {pitch} differs from the LEF pitch {entry['pitch']}")
        reserved[layer] = {
            "direction": entry["direction"],
            "pitch": pitch,
            "offset": offset,
            "width": entry["width"],
        }

    # clock trunk layers
    low = platform_setting(platform / "config.mk", "MIN_ROUTING_LAYER")
    high = platform_setting(platform / "config.mk", "MAX_ROUTING_LAYER")
    if low not in routing_order or high not in routing_order:
        fail("the platform's routing layer range cannot be read")
    allowed = routing_order[routing_order.index(low): routing_order.index(high) + 1]
    if any(layer not in allowed for layer in CLOCK_TRUNK):
        fail(f"clock trunk layers {CLOCK_TRUNK} lie outside the kit's signal range {low}-{high}")

    padded = sorted(name for name, pins in counts.items() if pins >= PIN_LIMIT)

    lines = [
        f"# generated by scripts/mfg_rules.py from {args.tech_lef},",
        f"# {platform / 'openRoad' / 'make_tracks.tcl'} and {len(args.cell_lef)} cell LEFs; do not edit",
        "",
        f"set mfg_site_width {sites[site_name]['width']}",
        f"set mfg_padding_sites {PADDING_SITES}",
        "",
        f"# {len(padded)} of {len(counts)} core cells have {PIN_LIMIT} or more signal pins",
        "set mfg_padded_masters {",
        tcl_list(padded),
        "}",
        "",
        f"set mfg_reserved_period {RESERVED_PERIOD}",
        f"set mfg_reserved_phase {RESERVED_PHASE}",
        "set mfg_reserved_tracks {",
    ]
    for layer, entry in reserved.items():
        lines.append(
            f"    {layer} {{direction {entry['direction']} pitch {entry['pitch']} "
            f"offset {entry['offset']} width {entry['width']}}}"
        )
    lines += [
        "}",
        "",
        f"set mfg_clock_trunk_layers {CLOCK_TRUNK[0]}-{CLOCK_TRUNK[-1]}",
        f"set mfg_kit_signal_layers {low}-{high}",
        "",
        "# from clock tree synthesis on, the clock nets that reach no register run on the trunk layers",
        "proc mfg_routing_layers {signal} {",
        "    set_routing_layers -signal $signal -clock $::mfg_clock_trunk_layers",
        "}",
        "",
        "proc mfg_apply_padding {} {",
        "    set_placement_padding -masters $::mfg_padded_masters \\",
        "        -left $::mfg_padding_sites -right $::mfg_padding_sites",
        "}",
        "",
        "# The obstructions are one wire wide, so that the neighbouring tracks stay free, and",
        "# global routing does not count them: its capacity on those layers is cut to match.",
        "proc mfg_routing_adjustment {} {",
        "    foreach name [dict keys $::mfg_reserved_tracks] {",
        "        set_global_routing_layer_adjustment $name [expr {1.0 / $::mfg_reserved_period}]",
        "    }",
        "}",
        "",
        "# reserved tracks are counted on the block's own track grid, which must match the kit's",
        "proc mfg_reserved_track_boxes {} {",
        "    set block [ord::get_db_block]",
        "    set tech [ord::get_db_tech]",
        "    set units [$block getDefUnits]",
        "    set die [$block getDieArea]",
        "    set boxes {}",
        "    dict for {name rule} $::mfg_reserved_tracks {",
        "        set layer [$tech findLayer $name]",
        "        set grid [$block findTrackGrid $layer]",
        "        if {$grid eq \"NULL\"} {",
        "            error \"mfg: $name has no tracks\"",
        "        }",
        "        set pitch [expr {round([dict get $rule pitch] * $units)}]",
        "        set half [expr {round([dict get $rule width] * $units) / 2}]",
        "        if {[dict get $rule direction] eq \"horizontal\"} {",
        "            set lines [$grid getGridY]",
        "        } else {",
        "            set lines [$grid getGridX]",
        "        }",
        "        if {[llength $lines] < 2 || [lindex $lines 1] - [lindex $lines 0] != $pitch} {",
        "            error \"mfg: $name tracks are not at the kit's pitch [dict get $rule pitch]\"",
        "        }",
        "        set index 0",
        "        foreach line $lines {",
        "            if {$index % $::mfg_reserved_period == $::mfg_reserved_phase} {",
        "                if {[dict get $rule direction] eq \"horizontal\"} {",
        "                    lappend boxes [list $name [$die xMin] [expr {$line - $half}] [$die xMax] [expr {$line + $half}]]",
        "                } else {",
        "                    lappend boxes [list $name [expr {$line - $half}] [$die yMin] [expr {$line + $half}] [$die yMax]]",
        "                }",
        "            }",
        "            incr index",
        "        }",
        "    }",
        "    return $boxes",
        "}",
        "",
        "proc mfg_reserve_tracks {} {",
        "    set block [ord::get_db_block]",
        "    set tech [ord::get_db_tech]",
        "    set count 0",
        "    foreach box [mfg_reserved_track_boxes] {",
        "        lassign $box name x0 y0 x1 y1",
        "        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1",
        "        incr count",
        "    }",
        "    puts \"mfg: $count reserved tracks on [join [dict keys $::mfg_reserved_tracks] { and }]\"",
        "}",
        "",
    ]
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    track_notes = ", ".join(
        "{} pitch {} offset {}".format(name, entry["pitch"], entry["offset"]) for name, entry in reserved.items()
    )
    print(
        f"mfg_rules: {len(padded)} padded masters, reserved tracks on {track_notes}, "
        f"clock trunk {CLOCK_TRUNK[0]}-{CLOCK_TRUNK[-1]} within {low}-{high}"
    )


if __name__ == "__main__":
    main()
