#!/usr/bin/env python3
"""Pictures of trunk pins' low-layer wiring from the trunk account: the layout
around each named pin, dimmed, with the pin's piece of trunk wiring drawn over
it in one colour a layer (M2 to M5). The dimmed layout shows M1 to M7, with M5
(dark red) and M6 (dark blue) filled faintly so that the straps stand out."""
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

# signal metals and cell outlines of the kit's GDS, and the layers drawn here
SHOWN = {19, 20, 30, 40, 50, 60, 70, 235}
DRAWN = {"M1": (1001, 0xffffff), "M2": (1002, 0x40c0ff), "M3": (1003, 0x40ff40),
         "M4": (1004, 0xffc000), "M5": (1005, 0xff3030)}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--segments", required=True, help="segments file of the trunk account")
    parser.add_argument("--pieces", required=True, help="pieces file of the trunk account")
    parser.add_argument("--pin", action="append", required=True, help="instance/pin, one picture each")
    parser.add_argument("--png", action="append", required=True, help="picture file, one per pin")
    parser.add_argument("--margin", type=float, default=0.5, help="um around the piece")
    args = parser.parse_args()
    if len(args.pin) != len(args.png):
        raise SystemExit("trunk_picture: give one --png for each --pin")

    pieces = {}
    with open(args.pieces) as handle:
        for row in csv.DictReader(handle):
            for name in row["pins"].split():
                pieces.setdefault(name, []).append(row["piece"])
    wanted = {piece for name in args.pin for piece in pieces.get(name, [])}
    segments = {}
    with open(args.segments) as handle:
        for row in csv.DictReader(handle):
            if row["piece"] in wanted:
                segments.setdefault(row["piece"], []).append(row)

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    layers = {name: layout.layer(number, 0) for name, (number, _) in DRAWN.items()}
    windows = []
    for name in args.pin:
        rows = [row for piece in pieces.get(name, []) for row in segments.get(piece, [])]
        if not rows:
            raise SystemExit(f"trunk_picture: no low-layer wiring of {name} in the account's files")
        window = db.DBox()
        for row in rows:
            half = WIDTHS[row["layer"]] / 2
            x1, x2 = sorted((int(row["x1_nm"]), int(row["x2_nm"])))
            y1, y2 = sorted((int(row["y1_nm"]), int(row["y2_nm"])))
            box = db.DBox((x1 - half) / 1000, (y1 - half) / 1000, (x2 + half) / 1000, (y2 + half) / 1000)
            top.shapes(layers[row["layer"]]).insert(box)
            window += box
        windows.append(window.enlarged(args.margin, args.margin))

    view.add_missing_layers()
    properties = view.begin_layers()
    colours = {number: colour for number, colour in DRAWN.values()}
    while not properties.at_end():
        node = properties.current()
        if node.source_layer in colours:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
            node.dither_pattern = 0
        elif node.source_layer in (50, 60):
            # M5 and M6, straps included, filled faintly so that the straps stand out
            node.fill_color = 0x602020 if node.source_layer == 50 else 0x203060
            node.frame_color = 0x904040 if node.source_layer == 50 else 0x405090
            node.dither_pattern = 2
        elif node.source_layer in SHOWN:
            node.fill_color = 0x303840
            node.frame_color = 0x606870
            node.dither_pattern = 1
        else:
            node.visible = False
        properties.next()
    view.max_hier()
    for name, window, png in zip(args.pin, windows, args.png):
        if window.width() < window.height():
            window = window.enlarged((window.height() - window.width()) / 2, 0)
        view.zoom_box(window)
        height = int(600 * window.height() / window.width())
        view.save_image(png, 600, max(height, 200))
        print(f"trunk_picture: {name}, window {window.width():.2f} x {window.height():.2f} um, in {png}")
    return 0


if __name__ == "__main__":
    main()
