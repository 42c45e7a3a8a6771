#!/usr/bin/env python3
"""Account of the clock trunk wire that lies off M6 and M7 in a routed DEF.

The trunk nets are those of the trunk check (clock_layers.trace_trunks). Every
wire of them on M1 to M5 is listed, joined into pieces of connected low-layer
wiring, and each piece is charged to the trunk pins it touches. For every trunk
pin the least wire on M1 to M5 that reaches an M6 track (or an M7 track through
an M6 pad) is found on the layout's own track grids and the pin's shapes in the
cell LEF:

  * a wire in a layer's routing direction lies on one of its tracks, and each
    layer carries one straight wire at most (on-grid and rectangle rules);
  * a via whose landing is off that layer's track needs a pad across the
    routing direction of the layer's minimum area, counted at its length;
  * a via cut stands inside a pin shape of its lower layer, or on a wire.

The same search is run twice more: with the M5 and M6 power straps and the
reserved M7 bands kept clear, and with every other net's wire and via landing
on M4 to M6 kept clear as well (plain width and spacing rules; end-of-line,
corner and via-to-via rules are not modelled). Each piece is then split, in
this order, into

  forced        the least wire of its pin on the grids alone
  strap         what the straps and bands add to that
  taken         what the other nets' wiring in the final layout adds
  pin jog       the rest of a plain stack (one wire per layer, one exit to M6)
  detour        the rest of a piece that is not a plain stack
  bridge        low-layer wiring that touches no trunk pin
  shared        low-layer wiring that joins two or more trunk pins
"""
import argparse
import math
import os
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_layers
import lefdef

import numpy

LOW = ["M1", "M2", "M3", "M4", "M5"]
ORDER = {name: index for index, name in enumerate(["M1", "M2", "M3", "M4", "M5", "M6", "M7"])}
VERTICAL = {"M1", "M3", "M5", "M7"}
CUT_HALF = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12}
WINDOW = 1200
BESIDE = 100
INF = math.inf


class AccountError(Exception):
    pass


def read_pin_shapes(paths, wanted):
    """Pin rectangles (nm, cell frame) of the wanted macros, by pin and layer."""
    shapes = {}
    for path in paths:
        with lefdef.open_text(path) as handle:
            macro = pin = layer = None
            in_port = False
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1] if words[1] in wanted else None
                    if macro:
                        shapes[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    shapes[macro][pin] = []
                elif words[0] == "PORT" and pin:
                    in_port = True
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif words[0] == "LAYER" and in_port:
                    layer = words[1]
                elif words[0] == "RECT" and in_port and pin:
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                    shapes[macro][pin].append((layer, (x1, y1, x2, y2)))
    missing = sorted(wanted - set(shapes))
    if missing:
        raise AccountError(f"cell {missing[0]} is in no LEF")
    return shapes


def placed_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S", "MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S", "MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS", "R0", "MY", "MX", "R180"):
        raise AccountError(f"orientation {orient} is not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def track_sets(design):
    """Preferred-direction track coordinates (nm) of M1 to M7."""
    tracks = {}
    for grid in design.tracks:
        for layer in grid["layers"]:
            if layer not in ORDER:
                continue
            axis = "X" if layer in VERTICAL else "Y"
            if grid["axis"] != axis:
                continue
            start, step = int(round(grid["start"])), int(round(grid["step"]))
            tracks.setdefault(layer, set()).update(start + step * k for k in range(grid["count"]))
    missing = [layer for layer in ORDER if layer not in tracks]
    if missing:
        raise AccountError(f"the DEF has no {'X' if missing[0] in VERTICAL else 'Y'} tracks for {missing[0]}")
    return {layer: numpy.array(sorted(values)) for layer, values in tracks.items()}


def straps(design, lef):
    """Power and ground stripes on M5 and M6 as rectangles (nm)."""
    found = {"M5": [], "M6": []}
    for net in design.specialnets.values():
        for path in net["paths"]:
            if path["layer"] not in found or not path["width"]:
                continue
            half = path["width"] / 2
            for item in lefdef.walk_path(path, design, lef):
                if item[0] == "wire" and item[1] in found:
                    (x1, y1), (x2, y2) = item[2], item[3]
                    found[item[1]].append((min(x1, x2) - half, min(y1, y2) - half,
                                           max(x1, x2) + half, max(y1, y2) + half))
    return found


def rect_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


class Tiles:
    """Rectangles (x1, y1, x2, y2, net) bucketed on a coarse grid."""

    SIZE = 2000

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect):
        for i in range(int(rect[0] // self.SIZE), int(rect[2] // self.SIZE) + 1):
            for j in range(int(rect[1] // self.SIZE), int(rect[3] // self.SIZE) + 1):
                self.buckets[(i, j)].append(rect)

    def query(self, box):
        found = set()
        for i in range(int(box[0] // self.SIZE), int(box[2] // self.SIZE) + 1):
            for j in range(int(box[1] // self.SIZE), int(box[3] // self.SIZE) + 1):
                for rect in self.buckets.get((i, j), ()):
                    if rect[2] >= box[0] and rect[0] <= box[2] and rect[3] >= box[1] and rect[1] <= box[3]:
                        found.add(rect)
        return found


class Grid:
    """Least low-layer wire from a pin to an M6 track, on the tracks near the pin."""

    def __init__(self, tracks, pads, blocked=None, m7_bands=None):
        self.tracks = tracks
        self.pads = pads
        self.blocked = blocked or {}
        self.m7_bands = m7_bands or []
        self.net = None

    def near(self, layer, low, high):
        values = self.tracks[layer]
        return values[(values >= low) & (values <= high)]

    def least(self, pin_rects):
        box = (min(r[1][0] for r in pin_rects) - WINDOW, min(r[1][1] for r in pin_rects) - WINDOW,
               max(r[1][2] for r in pin_rects) + WINDOW, max(r[1][3] for r in pin_rects) + WINDOW)
        xs = set()
        ys = set()
        for layer in ORDER:
            values = self.near(layer, box[0], box[2]) if layer in VERTICAL else self.near(layer, box[1], box[3])
            (xs if layer in VERTICAL else ys).update(int(v) for v in values)
        for layer, (x1, y1, x2, y2) in pin_rects:
            half = CUT_HALF.get(layer, 12)
            xs.update((x1, x2, x1 + half, x2 - half))
            ys.update((y1, y2, y1 + half, y2 - half))
        xs = numpy.array(sorted(xs))
        ys = numpy.array(sorted(ys))
        on_x = {layer: numpy.isin(xs, self.tracks[layer]) for layer in ORDER if layer in VERTICAL}
        on_y = {layer: numpy.isin(ys, self.tracks[layer]) for layer in ORDER if layer not in VERTICAL}
        gx, gy = numpy.meshgrid(xs, ys)

        def inside(rect, shrink=0):
            return (gx >= rect[0] + shrink) & (gx <= rect[2] - shrink) & (gy >= rect[1] + shrink) & (gy <= rect[3] - shrink)

        def blocked_mask(layer):
            mask = numpy.zeros(gx.shape, dtype=bool)
            if layer not in self.blocked:
                return mask
            for rect in self.blocked[layer].query(box):
                if rect[4] is None or rect[4] != self.net:
                    mask |= inside(rect)
            return mask

        reach = None
        for layer in LOW:
            pin_metal = numpy.zeros(gx.shape, dtype=bool)
            pin_cut = numpy.zeros(gx.shape, dtype=bool)
            for shape_layer, rect in pin_rects:
                if shape_layer == layer:
                    pin_metal |= inside(rect)
                    pin_cut |= inside(rect, CUT_HALF[layer])
            block = blocked_mask(layer)
            if layer in VERTICAL:
                track = numpy.broadcast_to(on_x[layer][None, :], gx.shape)
            else:
                track = numpy.broadcast_to(on_y[layer][:, None], gx.shape)
            metal = numpy.full(gx.shape, INF)
            if reach is not None:
                # the via from below lands on a wire on track, or on a pad off track
                metal = numpy.where(track, reach, reach + self.pads[layer])
            metal = numpy.where(block, INF, metal)
            start = numpy.where(pin_metal, 0.0, metal)
            swept = self.sweep(start, layer, xs, ys, on_x, on_y, block)
            depart = numpy.minimum(numpy.where(track, swept, INF), metal)
            depart = numpy.where(pin_cut & ~block, 0.0, depart)
            reach = depart
        # V5 lands on M6: on an M6 track, or as an M6 pad under an M7 track
        m6_track = numpy.broadcast_to(on_y["M6"][:, None], gx.shape)
        m7_track = numpy.broadcast_to(on_x["M7"][None, :], gx.shape)
        block6 = blocked_mask("M6")
        m7_open = numpy.ones(gx.shape, dtype=bool)
        for x1, x2 in self.m7_bands:
            m7_open &= ~((gx >= x1) & (gx <= x2))
        exit_ok = (m6_track | (m7_track & m7_open)) & ~block6
        final = numpy.where(exit_ok, reach, INF)
        index = numpy.unravel_index(numpy.argmin(final), final.shape)
        best = float(final[index])
        if not math.isfinite(best):
            return INF, None
        if best > WINDOW - 100:
            raise AccountError(f"least wire {best:.0f} nm reaches the edge of the search window")
        return best, (int(xs[index[1]]), int(ys[index[0]]))

    @staticmethod
    def sweep(start, layer, xs, ys, on_x, on_y, block):
        """Wire along the layer's tracks: least start value plus distance."""
        result = start.copy()
        if layer in VERTICAL:
            lines = on_x[layer]
            coords = ys
            view = result.T
            blocked = block.T
        else:
            lines = on_y[layer]
            coords = xs
            view = result
            blocked = block
        rows = numpy.nonzero(lines)[0]
        if rows.size == 0:
            return result
        sub = view[rows, :].copy()
        stop = blocked[rows, :]
        steps = numpy.diff(coords).astype(float)
        for j in range(1, sub.shape[1]):
            sub[:, j] = numpy.where(stop[:, j], INF, numpy.minimum(sub[:, j], sub[:, j - 1] + steps[j - 1]))
        for j in range(sub.shape[1] - 2, -1, -1):
            sub[:, j] = numpy.where(stop[:, j], INF, numpy.minimum(sub[:, j], sub[:, j + 1] + steps[j]))
        view[rows, :] = sub
        return result


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


def pin_kind(master, pin):
    if master is None:
        return "port"
    if master.startswith("ICG"):
        return "clock-gate clock input" if pin == "CLK" else "clock-gate output"
    if pin == "A":
        return "buffer or inverter input"
    return "buffer output"


def main():
    parser = argparse.ArgumentParser(description="Account of the clock trunk wire off M6 and M7.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF (default: the kit's)")
    parser.add_argument("--clock", action="append", help="clock port (default: core_clk and reg_clk)")
    parser.add_argument("--segments", help="write every off-layer segment here")
    parser.add_argument("--pins", help="write every trunk pin's least wire here")
    parser.add_argument("--pieces", help="write every low-layer piece here")
    parser.add_argument("--worked", action="append", default=[], help="instance/pin to trace in full")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "reg_clk"]
    try:
        return account(args, clocks)
    except (AccountError, lefdef.FormatError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"trunk_account: FAIL, cannot account for the layout: {error}")
        return 2


def account(args, clocks):
    lef_paths = args.lef or clock_layers.default_lefs()
    lef = lefdef.read_lefs(lef_paths)
    design = lefdef.read_def(args.def_file)
    if design.units != 1000:
        raise AccountError(f"DEF units {design.units}, the account reads 1000 per micron")
    missing = [clock for clock in clocks if clock not in design.pins or design.pins[clock]["net"] is None]
    if missing:
        raise AccountError(f"no clock port {missing[0]} in the DEF")
    seen, trunk, _ = clock_layers.trace_trunks(design, lef, clocks)
    if not trunk:
        raise AccountError("no trunk net")
    for name in trunk:
        if not any(item[0] == "wire" for path in design.nets[name]["paths"]
                   for item in lefdef.walk_path(path, design, lef)):
            raise AccountError(f"trunk net {name} has no wiring")
    tracks = track_sets(design)
    for layer in LOW:
        if layer not in lef.layers or lef.layers[layer]["width"] is None:
            raise AccountError(f"layer {layer} has no width in the technology LEF")
    pads = {}
    tech = [path for path in lef_paths if "tech" in os.path.basename(path)]
    areas = read_areas(tech or lef_paths)
    for layer in LOW:
        if layer not in areas:
            raise AccountError(f"layer {layer} has no minimum area in the technology LEF")
        pads[layer] = areas[layer] / lef.layers[layer]["width"] * 1000
    masters = {design.components[i]["master"] for n in trunk for i, _ in design.nets[n]["conns"] if i != "PIN"}
    cell_pins = read_pin_shapes(lef_paths, masters)
    strap_rects = straps(design, lef)
    if not strap_rects["M6"]:
        raise AccountError("no M6 power stripe in SPECIALNETS")
    # a point of the trunk's centre line is blocked within (half trunk width + spacing) of a shape
    strap_clear = {"M5": 12 + 72 - 1, "M6": 16 + 72 - 1}
    wire_clear = {"M4": 12 + 24 - 1, "M5": 12 + 24 - 1, "M6": 16 + 64 - 1}
    bands = [(b["rects"][0][0] - 16 - 64, b["rects"][0][2] + 16 + 64) for b in design.blockages
             if b["layer"] == "M7" and b["rects"]]
    strap_tiles = {layer: Tiles() for layer in strap_rects}
    taken_tiles = {layer: Tiles() for layer in wire_clear}
    for layer, rects in strap_rects.items():
        for r in rects:
            grown = (r[0] - strap_clear[layer], r[1] - strap_clear[layer],
                     r[2] + strap_clear[layer], r[3] + strap_clear[layer], None)
            strap_tiles[layer].add(grown)
            taken_tiles[layer].add(grown)
    for name, rect in other_wiring(design, lef, wire_clear):
        taken_tiles[rect[0]].add(rect[1] + (name,))
    kit = Grid(tracks, pads)
    no_pads = Grid(tracks, {layer: INF for layer in pads})
    around = Grid(tracks, pads, blocked=strap_tiles, m7_bands=bands)
    taken = Grid(tracks, pads, blocked=taken_tiles, m7_bands=bands)

    # trunk pins and their shapes in die coordinates (nm)
    pins = {}
    for name in trunk:
        for instance, pin in design.nets[name]["conns"]:
            if instance == "PIN":
                port = design.pins[pin]
                rects = [(layer, tuple(int(round(v)) for v in rect)) for layer, rect in lefdef.pin_shapes(port)]
                master = None
            else:
                component = design.components[instance]
                master = component["master"]
                shapes = cell_pins[master].get(pin)
                if not shapes:
                    raise AccountError(f"pin {pin} of cell {master} has no shape in the LEF")
                size = tuple(int(round(v * 1000)) for v in lef.macros[master]["size"])
                origin = tuple(int(round(v)) for v in component["at"])
                rects = [(layer, placed_rect(rect, origin, component["orient"], size))
                         for layer, rect in shapes if layer in ORDER]
            if not rects:
                raise AccountError(f"trunk pin {instance}/{pin} has no shape on a routing layer")
            key = (instance, pin)
            pins[key] = {"net": name, "master": master, "rects": rects, "kind": pin_kind(master, pin)}

    # least wire of every pin
    for key, pin in pins.items():
        rects = [(layer, rect) for layer, rect in pin["rects"] if layer in LOW]
        if not rects:
            pin["forced"], pin["strap"], pin["taken"], pin["exit"], pin["boxed"] = 0.0, 0.0, 0.0, None, False
            pin["pad"] = False
            continue
        pin["forced"], pin["exit"] = kit.least(rects)
        if not math.isfinite(pin["forced"]):
            raise AccountError(f"no way from pin {key[0]}/{key[1]} to an M6 track")
        pin["pad"] = no_pads.least(rects)[0] > pin["forced"]
        strap, _ = around.least(rects)
        pin["strap"] = strap if math.isfinite(strap) else pin["forced"]
        taken.net = pin["net"]
        occupied, _ = taken.least(rects)
        pin["boxed"] = not math.isfinite(occupied)
        pin["taken"] = max(occupied, pin["strap"]) if math.isfinite(occupied) else pin["strap"]

    # low-layer pieces of every trunk net
    segments = []
    pieces = []
    for name in trunk:
        wires, vias = [], []
        for path in design.nets[name]["paths"]:
            for item in lefdef.walk_path(path, design, lef):
                if item[0] == "wire":
                    start = tuple(int(round(v)) for v in item[2])
                    end = tuple(int(round(v)) for v in item[3])
                    wires.append((item[1], start, end))
                elif item[0] == "via":
                    layers = [each for each in lefdef.via_layers(item[1], design, lef)
                              if lef.layers.get(each, {}).get("type") == "ROUTING"]
                    if len(layers) != 2:
                        raise AccountError(f"via {item[1]} of net {name} joins {len(layers)} routing layers")
                    layers.sort(key=lambda each: ORDER.get(each, 99))
                    vias.append((layers[0], layers[1], tuple(int(round(v)) for v in item[2])))
        if not wires:
            raise AccountError(f"trunk net {name} has no wiring")
        union = Union()
        points = defaultdict(set)
        for layer, start, end in wires:
            if layer in LOW:
                union.join((layer, start), (layer, end))
                points[layer].update((start, end))
        for bottom, top, at in vias:
            if bottom in LOW:
                points[bottom].add(at)
            if top in LOW:
                union.join((bottom, at), (top, at))
                points[top].add(at)
        for layer, start, end in wires:
            if layer not in LOW:
                continue
            for point in points[layer]:
                if point not in (start, end) and on_segment(point, start, end):
                    union.join((layer, start), (layer, point))
        net_pins = [key for key in pins if pins[key]["net"] == name]
        touching = defaultdict(set)
        for key in net_pins:
            for layer, rect in pins[key]["rects"]:
                for point in points.get(layer, ()):
                    if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]:
                        touching[union.find((layer, point))].add(key)
        low = defaultdict(list)
        for layer, start, end in wires:
            if layer in LOW:
                low[union.find((layer, start))].append((layer, start, end))
        exits = defaultdict(list)
        for bottom, top, at in vias:
            if bottom == "M5" and top == "M6":
                exits[union.find(("M5", at))].append(at)
        # a pin whose via stack reaches M6 with no low wire still has a piece of length 0
        for root, keys in touching.items():
            if root not in low:
                low[root] = []
        for root, items in low.items():
            keys = sorted(touching.get(root, ()))
            by_layer = defaultdict(float)
            for layer, start, end in items:
                by_layer[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
            plain = (len(keys) == 1 and len(exits[root]) <= 1
                     and all(len([w for w in items if w[0] == layer]) <= 1 for layer in LOW))
            piece = {"net": name, "id": len(pieces), "pins": keys, "wires": items, "length": sum(by_layer.values()),
                     "by_layer": dict(by_layer), "exits": exits[root], "plain": plain}
            pieces.append(piece)
            for layer, start, end in items:
                segments.append((piece, layer, start, end))

    # split every piece
    totals = defaultdict(float)
    counted = set()
    for piece in pieces:
        length = piece["length"]
        if not piece["pins"]:
            piece["split"] = {"bridge": length}
            xs = [x for _, start, end in piece["wires"] for x in (start[0], end[0])]
            piece["band"] = bool(xs) and any(x1 <= min(xs) and max(xs) <= x2 for x1, x2 in bands)
        elif len(piece["pins"]) > 1:
            piece["split"] = {"shared": length}
        else:
            key = piece["pins"][0]
            pin = pins[key]
            first = key not in counted
            counted.add(key)
            forced = pin["forced"] if first else 0.0
            strap = pin["strap"] - pin["forced"] if first else 0.0
            occupied = max(pin["taken"] - pin["strap"], 0.0) if first else 0.0
            part_forced = min(length, forced)
            part_strap = min(length - part_forced, strap)
            part_taken = min(length - part_forced - part_strap, occupied)
            rest = length - part_forced - part_strap - part_taken
            piece["split"] = {"forced": part_forced, "strap": part_strap, "taken": part_taken,
                              "pin jog" if piece["plain"] else "detour": rest}
            if length + 1e-6 < pin["taken"] and first:
                piece["short"] = pin["taken"] - length
            if length + 1e-6 < forced:
                piece["below"] = forced - length
        for part, value in piece["split"].items():
            totals[part] += value
    untouched = [key for key in pins if key not in counted]

    total_low = sum(piece["length"] for piece in pieces)
    total_all = 0.0
    total_off = 0.0
    for name in trunk:
        for path in design.nets[name]["paths"]:
            for item in lefdef.walk_path(path, design, lef):
                if item[0] == "wire":
                    (x1, y1), (x2, y2) = item[2], item[3]
                    total_all += abs(x2 - x1) + abs(y2 - y1)
                    if item[1] not in ("M6", "M7"):
                        total_off += abs(x2 - x1) + abs(y2 - y1)
    if abs(total_off - total_low) > 0.5:
        raise AccountError(f"{total_off / 1000:.3f} um of trunk wire lies off M6 and M7, "
                           f"but the pieces hold {total_low / 1000:.3f} um")

    report(args, design, trunk, pins, pieces, segments, totals, untouched, total_low, total_all,
           strap_rects, pads, tracks)
    for name in args.worked:
        instance, _, pin_name = name.rpartition("/")
        if (instance, pin_name) not in pins:
            raise AccountError(f"{name} is not a trunk pin")
        print()
        worked((instance, pin_name), pins[(instance, pin_name)], pieces, tracks)
    below = [piece for piece in pieces if "below" in piece]
    if below:
        piece = below[0]
        key = piece["pins"][0]
        print(f"FAIL: {len(below)} pieces are shorter than their pin's least wire, e.g. {key[0]}/{key[1]} "
              f"{piece['length']:.0f} nm against {pins[key]['forced']:.0f} nm; the account's model is wrong there")
        return 1
    return 0


def other_wiring(design, lef, layers):
    """Wires and via landings of every net on the given layers, grown by the clearance."""
    for name, net in design.nets.items():
        default = {layer: lef.layers[layer]["width"] * 1000 for layer in layers}
        widths = dict(default)
        if net["rule"] in design.rules:
            widths.update({layer: value for layer, value in design.rules[net["rule"]].items() if layer in layers})
        for path in net["paths"]:
            for item in lefdef.walk_path(path, design, lef):
                if item[0] == "wire" and item[1] in layers:
                    grow = widths[item[1]] / 2 + layers[item[1]]
                    (x1, y1), (x2, y2) = item[2], item[3]
                    yield name, (item[1], (min(x1, x2) - grow, min(y1, y2) - grow,
                                           max(x1, x2) + grow, max(y1, y2) + grow))
                elif item[0] == "via":
                    for layer, rects in lefdef.via_shapes(item[1], design, lef).items():
                        if layer not in layers:
                            continue
                        for rect in rects:
                            grow = layers[layer]
                            x, y = item[2]
                            yield name, (layer, (x + rect[0] * 1000 - grow, y + rect[1] * 1000 - grow,
                                                 x + rect[2] * 1000 + grow, y + rect[3] * 1000 + grow))


def on_track_stack(pin_rects, tracks, reach=150):
    """Least stack by enumeration, every level a wire on track: (length, levels)."""
    def near(layer, value):
        values = tracks[layer]
        return [int(v) for v in values[(values >= value - reach) & (values <= value + reach)]]

    starts = []
    for layer, (x1, y1, x2, y2) in pin_rects:
        half = CUT_HALF.get(layer, 12)
        if layer == "M1":
            for y2_track in near("M2", (y1 + y2) / 2):
                if y1 + half <= y2_track <= y2 - half:
                    for x in sorted({x1 + half, x2 - half} | {v for v in near("M3", (x1 + x2) / 2)
                                                             if x1 + half <= v <= x2 - half}):
                        starts.append(("V1", x, y2_track))
        elif layer == "M2":
            for x3 in near("M3", (x1 + x2) / 2):
                if x1 + half <= x3 <= x2 - half:
                    starts.append(("V2", x3, (y1 + y2) // 2))
    best = (INF, None)
    for kind, x, y in starts:
        for x3 in ([x] if kind == "V2" else near("M3", x)):
            m2 = 0 if kind == "V2" else abs(x3 - x)
            for y4 in near("M4", y):
                for x5 in near("M5", x3):
                    for y6 in near("M6", y4):
                        total = m2 + abs(y4 - y) + abs(x5 - x3) + abs(y6 - y4)
                        if total < best[0]:
                            best = (total, {"start": (kind, x, y), "M2": m2, "M3": abs(y4 - y),
                                            "M4": abs(x5 - x3), "M5": abs(y6 - y4),
                                            "tracks": {"M3 x": x3, "M4 y": y4, "M5 x": x5, "M6 y": y6}})
    return best


def worked(key, pin, pieces, tracks):
    print(f"worked stack: {key[0]}/{key[1]} ({pin['kind']}, {pin['master'] or 'port'}, net {pin['net']})")
    for layer, rect in pin["rects"]:
        print(f"  pin shape {layer} ({rect[0]} {rect[1]}) ({rect[2]} {rect[3]})")
    box = (min(r[1][0] for r in pin["rects"]), min(r[1][1] for r in pin["rects"]),
           max(r[1][2] for r in pin["rects"]), max(r[1][3] for r in pin["rects"]))
    for layer in ["M2", "M3", "M4", "M5", "M6"]:
        low, high = (box[0], box[2]) if layer in VERTICAL else (box[1], box[3])
        values = tracks[layer]
        shown = values[(values >= low - 70) & (values <= high + 70)]
        axis = "x" if layer in VERTICAL else "y"
        print(f"  {layer} tracks at {axis} = " + " ".join(str(int(v)) for v in shown[:16])
              + (" ..." if len(shown) > 16 else ""))
    length, levels = on_track_stack([r for r in pin["rects"] if r[0] in LOW], tracks)
    if levels:
        start = levels["start"]
        print(f"  least on-track stack {length:.0f} nm: {start[0]} at ({start[1]} {start[2]}), "
              + ", ".join(f"{name} {value}" for name, value in levels["tracks"].items()) + "; wire "
              + ", ".join(f"{layer} {levels[layer]}" for layer in ["M2", "M3", "M4", "M5"]))
    print(f"  least wire: on the grids {pin['forced']:.0f} nm, around straps {pin['strap']:.0f} nm, "
          f"around other wiring {pin['taken']:.0f} nm")
    for piece in pieces:
        if key in piece["pins"]:
            print(f"  routed piece {piece['id']}: {piece['length']:.0f} nm, exits at "
                  + " ".join(f"({x} {y})" for x, y in piece["exits"]) + "; split "
                  + ", ".join(f"{part} {value:.0f}" for part, value in piece["split"].items() if value))
            for layer, start, end in sorted(piece["wires"], key=lambda wire: ORDER[wire[0]]):
                marks = []
                for point in (start, end):
                    on = [name for name in ORDER if name != layer and (
                        point[0] in tracks[name] if name in VERTICAL else point[1] in tracks[name])]
                    marks.append("/".join(on) or "off track")
                print(f"    {layer} ({start[0]} {start[1]}) to ({end[0]} {end[1]}) "
                      f"{abs(end[0] - start[0]) + abs(end[1] - start[1])} nm; ends on tracks of {marks[0]} and {marks[1]}")


def read_areas(paths):
    areas = {}
    for path in paths:
        with lefdef.open_text(path) as handle:
            layer = None
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["END"] and words[1:2] == [layer]:
                    layer = None
                elif words[:1] == ["AREA"] and layer and layer not in areas:
                    areas[layer] = float(words[1])
    return areas


def report(args, design, trunk, pins, pieces, segments, totals, untouched, total_low, total_all,
           strap_rects, pads, tracks):
    um = 1000.0
    print(f"trunk_account: {args.def_file}")
    print(f"trunk nets {len(trunk)}, trunk pins {len(pins)}, trunk wire {total_all / um:.3f} um, "
          f"of it on M1 to M5 {total_low / um:.3f} um in {len(pieces)} pieces ({len(segments)} segments)")
    print("pads off track counted at " + ", ".join(f"{layer} {pads[layer]:.1f} nm" for layer in LOW[1:]))
    print()
    print(f"{'part':34} {'um':>9} {'of low':>8} {'of trunk':>9}")
    names = [("forced", "forced minimum (grids and pin shapes)"), ("strap", "escape around M5/M6 straps"),
             ("taken", "nearer tracks taken by other wire"),
             ("pin jog", "pin jog above the minimum"), ("detour", "detour at a pin"),
             ("bridge", "bridge touching no trunk pin"), ("shared", "wiring shared by trunk pins")]
    for key, label in names:
        value = totals.get(key, 0.0)
        print(f"{label:34} {value / um:9.3f} {100 * value / total_low if total_low else 0:7.1f}% "
              f"{100 * value / total_all:8.3f}%")
    print(f"{'total':34} {total_low / um:9.3f} {100.0 if total_low else 0:7.1f}% {100 * total_low / total_all:8.3f}%")
    print()
    print("forced minimum by pin kind")
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for pin in pins.values():
        entry = kinds[pin["kind"]]
        entry[0] += 1
        entry[1] += pin["forced"]
        entry[2] += pin["strap"] - pin["forced"]
        entry[3] += pin["taken"] - pin["strap"]
        entry[4] += pin["forced"] == 0
    print(f"  {'kind':26} {'pins':>5} {'forced um':>10} {'mean nm':>8} {'zero':>5} {'+straps um':>11} {'+wiring um':>11}")
    for kind in sorted(kinds):
        count, forced, strap, taken, zero = kinds[kind]
        print(f"  {kind:26} {count:5d} {forced / um:10.3f} {forced / count:8.1f} {zero:5d} {strap / um:11.3f} "
              f"{taken / um:11.3f}")
    counts = defaultdict(int)
    for pin in pins.values():
        counts[(pin["kind"], pin["forced"])] += 1
    print("  least wire on the grids by kind, nm (pins): " + "; ".join(
        f"{kind}: " + ", ".join(f"{value:.0f} ({counts[(kind, value)]})" for value in
                                sorted(v for k, v in counts if k == kind)[:6])
        for kind in sorted(kinds)))
    print(f"pins whose least wire on the grids needs an off-track pad: {sum(1 for pin in pins.values() if pin['pad'])}")
    boxed = sum(1 for pin in pins.values() if pin["boxed"])
    short = [piece for piece in pieces if "short" in piece]
    print(f"pins with no way out within {WINDOW} nm around other wiring: {boxed}")
    print(f"single-pin pieces shorter than their least wire around other wiring: {len(short)} "
          f"({sum(piece['short'] for piece in short) / um:.3f} um; the clearances are stricter there than "
          f"the router's)")
    if untouched:
        key = untouched[0]
        print(f"trunk pins whose low-layer wiring joins another trunk pin: {len(untouched)} (e.g. {key[0]}/{key[1]})")
    bridges = [piece for piece in pieces if not piece["pins"]]
    under = [piece for piece in bridges if piece["band"]]
    print(f"bridges: {len(bridges)} pieces, {sum(p['length'] for p in bridges) / um:.3f} um; under a reserved M7 "
          f"band {len(under)} pieces, {sum(p['length'] for p in under) / um:.3f} um")
    print()
    print("low-layer wire by layer and part (um)")
    layer_parts = defaultdict(lambda: defaultdict(float))
    for piece in pieces:
        label = "bridge" if not piece["pins"] else "shared" if len(piece["pins"]) > 1 else \
            "plain stack" if piece["plain"] else "other stack"
        for layer, value in piece["by_layer"].items():
            layer_parts[layer][label] += value
    labels = ["plain stack", "other stack", "bridge", "shared"]
    print(f"  {'layer':6} " + " ".join(f"{label:>12}" for label in labels))
    for layer in LOW:
        print(f"  {layer:6} " + " ".join(f"{layer_parts[layer][label] / um:12.3f}" for label in labels))
    print()
    nonplain = sorted((piece for piece in pieces if piece["pins"] and not piece["plain"] or not piece["pins"]),
                      key=lambda piece: -piece["length"])
    print(f"pieces that are not plain stacks: {len(nonplain)}; the longest:")
    for piece in nonplain[:12]:
        who = ", ".join(f"{i}/{p}" for i, p in piece["pins"]) or "no trunk pin"
        print(f"  {piece['net']}: {piece['length']:.0f} nm ("
              + ", ".join(f"{k} {v:.0f}" for k, v in sorted(piece["by_layer"].items()))
              + f"), exits {len(piece['exits'])}, {who}")
    if args.segments:
        with open(args.segments, "w") as handle:
            handle.write("net,layer,x1_nm,y1_nm,x2_nm,y2_nm,length_nm,piece,part,nearest_pin,pin_distance_nm,"
                         "strap_beside\n")
            for piece, layer, start, end in segments:
                seg = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                best = (INF, "")
                for key in pins:
                    if pins[key]["net"] != piece["net"]:
                        continue
                    for _, rect in pins[key]["rects"]:
                        distance = rect_distance(seg, rect)
                        if distance < best[0]:
                            best = (distance, f"{key[0]}/{key[1]}")
                beside = []
                for strap_layer, rects in strap_rects.items():
                    if any(rect_distance(seg, rect) <= BESIDE for rect in rects):
                        beside.append(strap_layer)
                part = max(piece["split"], key=lambda k: piece["split"][k])
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                handle.write(f"{piece['net']},{layer},{start[0]},{start[1]},{end[0]},{end[1]},{length},"
                             f"{piece['id']},{part},{best[1]},{best[0]:.0f},{'/'.join(beside) or 'no'}\n")
    if args.pieces:
        with open(args.pieces, "w") as handle:
            handle.write("piece,net,pins,plain,length_nm," + ",".join(f"{layer}_nm" for layer in LOW)
                         + ",exits,forced_nm,strap_nm,taken_nm,pin_jog_nm,detour_nm,bridge_nm,shared_nm\n")
            for piece in pieces:
                who = " ".join(f"{i}/{p}" for i, p in piece["pins"])
                split = piece["split"]
                handle.write(f"{piece['id']},{piece['net']},{who},{'yes' if piece['plain'] else 'no'},"
                             f"{piece['length']:.0f},"
                             + ",".join(f"{piece['by_layer'].get(layer, 0):.0f}" for layer in LOW)
                             + "," + " ".join(f"{x}:{y}" for x, y in piece["exits"]) + ","
                             + ",".join(f"{split.get(part, 0):.0f}" for part in
                                        ("forced", "strap", "taken", "pin jog", "detour", "bridge", "shared")) + "\n")
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("instance,pin,kind,net,forced_nm,around_straps_nm,around_wiring_nm,exit_x_nm,exit_y_nm\n")
            for key, pin in sorted(pins.items()):
                exit_point = pin["exit"] or ("", "")
                handle.write(f"{key[0]},{key[1]},{pin['kind']},{pin['net']},{pin['forced']:.1f},"
                             f"{pin['strap']:.1f},{pin['taken']:.1f},{exit_point[0]},{exit_point[1]}\n")


if __name__ == "__main__":
    sys.exit(main())
