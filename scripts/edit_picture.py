#!/usr/bin/env python3
"""Picture of a metal-only change: the layout around the used spare cells,
with the edited nets' wiring drawn over it and the used cells ringed.
The supply straps and wells are left out, and the other signal wiring is
shown as the GDS holds it."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

WIRE = (998, 0)
RING = (999, 0)
# macro outlines and the signal metals M1 to M7
SHOWN = {19, 20, 30, 40, 50, 60, 70, 235}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def edited_wiring(def_file, nets):
    """segments and via points of the named nets, in database units"""
    shapes = []
    current = None
    text = []
    with open(def_file) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                text = []
            if current in nets:
                text.append(line)
                if line.rstrip().endswith(";"):
                    shapes += path_shapes(" ".join(text))
    return shapes


def path_shapes(text):
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return []
    shapes = []
    for path in routing[1].replace(";", " ").split("NEW"):
        words = path.split()
        layer = words[0]
        points = []
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
            y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        half = WIDTHS.get(layer, 18) // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if len(points) == 1 and "RECT" not in path:
            x, y = points[0]
            shapes.append((x - half, y - half, x + half, y + half))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--edit", required=True, help="edit list")
    parser.add_argument("--nets", required=True, help="edited nets, one a line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=4.0, help="um around the edited wiring")
    args = parser.parse_args()

    cells = set()
    for line in open(args.edit):
        words = line.split("#", 1)[0].split()
        if len(words) == 4:
            cells.add(words[0])
    nets = {line.strip() for line in open(args.nets) if line.strip()}

    units = 1000.0
    places = {}
    for line in open(args.def_file):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1).replace("\\", "") in cells:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if line.startswith("END COMPONENTS"):
            break
    missing = cells - set(places)
    if missing:
        raise SystemExit(f"edit_picture: no place in the DEF for {', '.join(sorted(missing))}")
    wiring = edited_wiring(args.def_file, nets)
    if not wiring:
        raise SystemExit("edit_picture: the edited nets have no wiring in the DEF")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    wire_layer = layout.layer(*WIRE)
    ring_layer = layout.layer(*RING)
    scale = layout.dbu * units
    window = db.DBox()
    for x1, y1, x2, y2 in wiring:
        box = db.DBox(x1 / units, y1 / units, x2 / units, y2 / units)
        top.shapes(wire_layer).insert(box)
        window += box
    for x, y in places.values():
        box = db.DBox(x - 0.3, y - 0.3, x + 1.5, y + 0.6)
        top.shapes(ring_layer).insert(box)
        window += box
    window = window.enlarged(args.margin, args.margin)
    if window.width() < window.height() / 1.5:
        window = window.enlarged((window.height() / 1.5 - window.width()) / 2, 0)

    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer not in SHOWN and node.source_layer not in (WIRE[0], RING[0]):
            node.visible = False
        elif node.source_layer in SHOWN:
            node.fill_color = 0x303840
            node.frame_color = 0x505860
            node.dither_pattern = 1
        if node.source_layer == WIRE[0]:
            node.fill_color = 0xff2020
            node.frame_color = 0xff2020
            node.dither_pattern = 0
        if node.source_layer == RING[0]:
            node.fill_color = 0xffff00
            node.frame_color = 0xffff00
            node.width = 2
            node.dither_pattern = 1
        properties.next()
    view.max_hier()
    view.zoom_box(window)
    height = int(800 * window.height() / window.width())
    view.save_image(args.png, 800, max(height, 200))
    print(f"edit_picture: {len(wiring)} wire shapes of {len(nets)} nets, {len(places)} cells ringed, "
          f"window {window.width():.1f} x {window.height():.1f} um, in {args.png}")
    return 0 if scale else 1


if __name__ == "__main__":
    main()
