#!/usr/bin/env python3
import argparse
import csv
import sys

from unit_picture import write_png


def colour(fraction):
    # blue through green and yellow to red as the drop grows
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop from a per-terminal voltage table.")
    parser.add_argument("voltages", help="CSV with Instance, Terminal, Layer, X location, Y location, Voltage")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so the drop is the voltage")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0, help="um per map square")
    parser.add_argument("--scale", type=int, default=3, help="pixels per map square")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    rows = int(args.die[1] / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    peak = (0.0, None)
    try:
        with open(args.voltages) as handle:
            for record in csv.DictReader(handle):
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
                drop = volts if args.ground else args.supply - volts
                column = min(max(int(x / args.bin), 0), columns - 1)
                row = min(max(int(y / args.bin), 0), rows - 1)
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
                if peak[1] is None or drop > peak[0]:
                    peak = (drop, f"{record['Instance']} ({x:.1f}, {y:.1f})")
                count += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"drop_map: cannot read {args.voltages}: {error}")
        return 2
    if not count:
        print(f"drop_map: no terminal in {args.voltages}")
        return 2

    top = peak[0]
    width = columns * args.scale
    height = rows * args.scale
    pixels = bytearray(b"\xff" * (width * height * 3))
    for row in range(rows):
        for column in range(columns):
            drop = worst[row][column]
            if drop is None:
                continue
            shade = bytes(colour(drop / top if top > 0 else 0.0))
            for y in range(row * args.scale, (row + 1) * args.scale):
                line = height - 1 - y
                for x in range(column * args.scale, (column + 1) * args.scale):
                    offset = (line * width + x) * 3
                    pixels[offset:offset + 3] = shade
    write_png(args.png, width, height, pixels)
    print(f"{count} terminals, worst drop {top * 1000:.1f} mV ({100 * top / args.supply:.2f}%) at {peak[1]}; "
          f"colour scale 0 (blue) to {top * 1000:.1f} mV (red) in {args.bin} um squares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
