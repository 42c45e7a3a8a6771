#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict, deque

import lefdef

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 220, 220), (240, 50, 230), (150, 200, 40), (250, 150, 190),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (110, 110, 230), (128, 128, 0),
    (0, 0, 128), (255, 100, 100), (20, 100, 40), (255, 225, 150), (100, 60, 0),
    (180, 180, 255), (0, 200, 120), (90, 90, 90), (200, 0, 100),
]
UNPLACED_COLOUR = (200, 200, 200)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
SPARE_UNIT = "spare groups"
SPARE_COLOUR = (0, 0, 0)
SPARE_RING_UM = 5.0


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return None
    if re.fullmatch(r"u_spare_[0-9]+", parts[0]):
        return SPARE_UNIT
    if parts[0].startswith("lane_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def assign_units(design, fanout_limit):
    # registers and macros keep their hierarchical names; every other cell
    # takes the unit of the nearest named cell through nets of low fan-out
    units = {}
    for name in design.components:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    neighbours = defaultdict(list)
    for net in design.nets.values():
        if net["use"] in ("CLOCK", "POWER", "GROUND", "RESET", "SCAN"):
            continue
        cells = [component for component, _ in net["conns"] if component != "PIN"]
        if len(cells) > fanout_limit:
            continue
        for cell in cells:
            neighbours[cell].extend(cells)
    queue = deque(name for name, unit in units.items() if unit != SPARE_UNIT)
    while queue:
        cell = queue.popleft()
        for other in neighbours[cell]:
            if other not in units:
                units[other] = units[cell]
                queue.append(other)
    return units


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture with one colour for each unit.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--fanout-limit", type=int, default=16)
    args = parser.parse_args()

    try:
        lef = lefdef.read_lefs(args.lef)
        design = lefdef.read_def(args.def_file, want=("COMPONENTS", "NETS"))
    except (OSError, lefdef.FormatError, ValueError, IndexError) as error:
        print(f"unit_picture: cannot read the layout: {error}")
        return 2
    units = assign_units(design, args.fanout_limit)
    named = sorted({unit for unit in units.values()})
    if not named:
        print("unit_picture: no cell carries a unit name")
        return 2
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(u for u in named if u != SPARE_UNIT)}
    colours[SPARE_UNIT] = SPARE_COLOUR

    micron = design.units
    x0, y0, x1, y1 = design.die
    width = int((x1 - x0) / micron * args.scale) + 1
    height = int((y1 - y0) / micron * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(rect, colour, outline=False):
        left = int((rect[0] - x0) / micron * args.scale)
        right = max(left + 1, int((rect[2] - x0) / micron * args.scale + 0.999))
        bottom = int((rect[1] - y0) / micron * args.scale)
        top = max(bottom + 1, int((rect[3] - y0) / micron * args.scale + 0.999))
        for y in range(max(bottom, 0), min(top, height)):
            row = height - 1 - y
            for x in range(max(left, 0), min(right, width)):
                edge = outline and (x in (left, right - 1) or y in (bottom, top - 1))
                offset = (row * width + x) * 3
                pixels[offset:offset + 3] = bytes(OUTLINE if edge else colour)

    area = defaultdict(float)
    cells = defaultdict(int)
    spare_boxes = {}
    missing = []
    macros = []
    for name, component in design.components.items():
        if component["at"] is None:
            continue
        master = lef.macros.get(component["master"])
        if master is None or master["size"] is None:
            missing.append(component["master"])
            continue
        size_x, size_y = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = component["at"]
        rect = (x, y, x + size_x * micron, y + size_y * micron)
        unit = units.get(name)
        if (master["class"] or "").startswith("BLOCK"):
            macros.append((rect, colours.get(unit, UNPLACED_COLOUR)))
            continue
        fill(rect, colours.get(unit, UNPLACED_COLOUR))
        if unit == SPARE_UNIT:
            group = re.split(r"[./]", name.replace("\\", ""))[0]
            box = spare_boxes.get(group, rect)
            spare_boxes[group] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
        key = unit or "(none: taps, ties, fill)"
        area[key] += size_x * size_y
        cells[key] += 1
    if missing:
        print(f"unit_picture: {len(missing)} cells of masters missing from the LEFs, e.g. {missing[0]}")
        return 2
    for rect, colour in macros:
        fill(rect, tuple(channel // 2 + 64 for channel in colour), outline=True)
    # each spare group marked by a square ring around it, two pixels wide
    def ring(middle_x, middle_y, half):
        left = int((middle_x - half - x0) / micron * args.scale)
        right = int((middle_x + half - x0) / micron * args.scale)
        bottom = int((middle_y - half - y0) / micron * args.scale)
        top = int((middle_y + half - y0) / micron * args.scale)
        for y in range(max(bottom, 0), min(top + 1, height)):
            for x in range(max(left, 0), min(right + 1, width)):
                if min(x - left, right - x, y - bottom, top - y) < 2:
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = bytes(SPARE_COLOUR)

    for box in spare_boxes.values():
        ring((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, SPARE_RING_UM * micron)
    write_png(args.png, width, height, pixels)

    with open(args.legend, "w") as handle:
        handle.write(f"{'unit':28s} {'colour':8s} {'cells':>8s} {'area um2':>10s}\n")
        for unit in named + ["(none: taps, ties, fill)"]:
            colour = colours.get(unit, UNPLACED_COLOUR)
            handle.write(f"{unit:28s} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {cells[unit]:8d} "
                         f"{area[unit]:10.1f}\n")
    print(open(args.legend).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
