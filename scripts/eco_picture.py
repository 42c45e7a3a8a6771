#!/usr/bin/env python3
"""Layout picture with the cells that an ECO added ringed in red.
The supply straps on M8 and M9 and the wells cover the whole block, so only
the signal metals M2 to M6 and the cell outlines are shown."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARKER = (999, 0)
# macro outlines and the signal metals M2 to M6
SHOWN = {20, 30, 40, 50, 60, 235}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the cells' places")
    parser.add_argument("--changes", required=True, help="the ECO stage's list of added cells")
    parser.add_argument("--png", required=True)
    parser.add_argument("--ring", type=float, default=3.0, help="marker margin around a cell, um")
    args = parser.parse_args()

    added = set()
    for line in open(args.changes):
        match = re.match(r"^added (\S+)$", line.strip())
        if match:
            added.add(match.group(1))

    units = 1000.0
    places = {}
    for line in open(args.def_file):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in added:
            places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = added - set(places)
    if missing:
        raise SystemExit(f"eco_picture: no place in the DEF for {', '.join(sorted(missing))}")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    marker = layout.layer(*MARKER)
    for x, y in places.values():
        top.shapes(marker).insert(db.DBox(x - args.ring, y - args.ring, x + args.ring, y + args.ring))
    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer not in SHOWN and node.source_layer != MARKER[0]:
            node.visible = False
        if node.source_layer == MARKER[0] and node.source_datatype == MARKER[1]:
            node.fill_color = 0xff0000
            node.frame_color = 0xff0000
            node.width = 3
            node.dither_pattern = 0
        properties.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(args.png, 800, int(800 * box.height() / box.width()))
    print(f"eco_picture: {len(places)} cells marked in {args.png}")


if __name__ == "__main__":
    main()
