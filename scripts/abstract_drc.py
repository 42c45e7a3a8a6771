#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

M7 = (70, 0)
DECK_LAYERS = [(60, 0), (65, 0), (70, 0), (75, 0), (80, 0)]
BLOCK_CUTS = [(65, 0), (75, 0)]
TEST_RULES = re.compile(r"^(M7|V6|V7)\.")


class CheckError(Exception):
    pass


def read_abstract(path, layer):
    macro = size = None
    rects = []
    in_obs = False
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and macro and size is None:
            if len(words) != 5 or words[2] != "BY":
                raise CheckError(f"{path}:{number}: unparsed SIZE line")
            size = (float(words[1]), float(words[3].rstrip(";")))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            current = words[1]
        elif in_obs and words[0] == "RECT" and current == layer:
            if len(words) != 6 or words[-1] != ";":
                raise CheckError(f"{path}:{number}: unparsed RECT line")
            rects.append(tuple(float(word) for word in words[1:5]))
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    if not rects:
        raise CheckError(f"{path}: no {layer} obstruction")
    return macro, size, rects


def openings(rects, size):
    # the chip may route where no obstruction stands over the full height
    short = [rect for rect in rects if rect[1] > 1e-6 or rect[3] < size[1] - 1e-6]
    if short:
        raise CheckError(f"{len(short)} M7 obstructions do not span the block's height")
    gaps = []
    reach = 0.0
    for low, high in sorted((rect[0], rect[2]) for rect in rects):
        if low > reach + 1e-6:
            gaps.append((reach, low))
        reach = max(reach, high)
    if reach < size[0] - 1e-6:
        gaps.append((reach, size[0]))
    return gaps


def read_stripes(path, layer):
    stripes = []
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if inside and line.startswith("END SPECIALNETS"):
                break
            if inside and re.search(rf"\b{layer} [1-9]\d* \+ SHAPE STRIPE", line):
                found = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if not found or units is None:
                    raise CheckError(f"{path}: unparsed stripe line: {line.strip()}")
                x0, y0, x1, y1 = found.groups()
                if x1 in (x0, "*"):
                    stripes.append(int(x0) / units)
    return sorted(set(stripes))


def read_blockages(path, layer):
    bands = []
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if not inside:
                if line.startswith(("NETS", "SPECIALNETS")):
                    break
                continue
            if line.startswith("END BLOCKAGES"):
                break
            words = line.split()
            if words[:3] == ["-", "LAYER", layer]:
                found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not found or units is None:
                    raise CheckError(f"{path}: unparsed blockage line: {line.strip()}")
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                bands.append((x0, x1))
    if not bands:
        raise CheckError(f"{path}: no {layer} blockage")
    return sorted(bands)


def write_top(path, macro, size, origin, wires, margin):
    units = 1000
    die = (round((size[0] + 2 * origin[0]) * units), round((size[1] + 2 * origin[1]) * units))
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN abstract_top ;\n")
        out.write(f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n\n")
        out.write(f"COMPONENTS 1 ;\n    - u_block {macro} + FIXED ( {round(origin[0] * units)} "
                  f"{round(origin[1] * units)} ) N ;\nEND COMPONENTS\n\n")
        out.write(f"NETS {len(wires)} ;\n")
        y0 = round((origin[1] - margin) * units)
        y1 = round((origin[1] + size[1] + margin) * units)
        for name, x in wires:
            out.write(f"    - {name}\n      + ROUTED M7 ( {round((origin[0] + x) * units)} {y0} ) ( * {y1} ) ;\n")
        out.write("END NETS\n\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description="Chip M7 wires down the reserved bands of the block, "
                                     "merged with the block's GDS and run through the kit's DRC deck.")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, for its M7 blockages")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--work", required=True, help="folder for the top DEF, GDS and reports")
    parser.add_argument("--bands", default="all", help="band indices from 0, comma separated, or all")
    parser.add_argument("--track-offset", type=float, default=0.016)
    parser.add_argument("--track-pitch", type=float, default=0.064)
    parser.add_argument("--wire-width", type=float, default=0.032)
    parser.add_argument("--stray", action="store_true",
                        help="add one wire on the block's M7 supply stripe nearest the middle between two bands")
    parser.add_argument("--cpus", default="0-3", help="processors for the deck, which asks for 8 threads")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # bands from the abstract and the DEF
    try:
        macro, size, rects = read_abstract(args.abstract, "M7")
        gaps = openings(rects, size)
        bands = read_blockages(args.def_file, "M7")
    except (OSError, ValueError, CheckError) as error:
        print(f"abstract_drc: FAIL, cannot read the views: {error}")
        return 2
    print(f"abstract_drc: {macro} {size[0]:.3f} x {size[1]:.3f} um, {len(gaps)} M7 openings in the abstract, "
          f"{len(bands)} M7 blockages in the DEF")
    mismatched = [pair for pair in zip(gaps, bands) if abs(pair[0][0] - pair[1][0]) > 1e-3
                  or abs(pair[0][1] - pair[1][1]) > 1e-3]
    if len(gaps) != len(bands) or mismatched:
        print(f"FAIL: the abstract's openings differ from the DEF's reserved bands"
              f"{f', e.g. {mismatched[0]}' if mismatched else ''}")
        return 1

    if args.bands == "all":
        chosen = list(range(len(gaps)))
    else:
        try:
            chosen = sorted({int(word) for word in args.bands.split(",")})
        except ValueError:
            print(f"abstract_drc: FAIL, unparsed band list {args.bands}")
            return 2
        if not chosen or chosen[0] < 0 or chosen[-1] >= len(gaps):
            print(f"abstract_drc: FAIL, bands {args.bands} outside 0 to {len(gaps) - 1}")
            return 2

    # test wires on every track that lies wholly inside a chosen opening
    half = args.wire_width / 2
    wires = []
    for index in chosen:
        low, high = gaps[index]
        first = int((low + half - args.track_offset) / args.track_pitch - 1e-9) + 1
        count = 0
        track = first
        while True:
            x = args.track_offset + track * args.track_pitch
            if x + half > high + 1e-6:
                break
            if x - half >= low - 1e-6:
                wires.append((f"bus_b{index:02d}_t{count:03d}", x))
                count += 1
            track += 1
        if not count:
            print(f"FAIL: band {index} at x {low:.3f} to {high:.3f} um holds no whole M7 track")
            return 1
    if args.stray:
        low = gaps[chosen[0]][1]
        high = gaps[chosen[0] + 1][0] if chosen[0] + 1 < len(gaps) else size[0]
        try:
            stripes = [x for x in read_stripes(args.def_file, "M7") if low < x < high]
        except (OSError, CheckError) as error:
            print(f"abstract_drc: FAIL, cannot read the supply stripes: {error}")
            return 2
        if not stripes:
            print(f"abstract_drc: FAIL, no M7 supply stripe between bands {chosen[0]} and {chosen[0] + 1}")
            return 2
        middle = (low + high) / 2
        stripe = min(stripes, key=lambda x: abs(x - middle))
        track = round((stripe - args.track_offset) / args.track_pitch)
        wires.append(("bus_stray", args.track_offset + track * args.track_pitch))
        print(f"stray wire at x {wires[-1][1]:.3f} um, on the M7 supply stripe at {stripe:.3f} um "
              f"between bands {chosen[0]} and {chosen[0] + 1}")
    print(f"test wires: {len(wires)} on M7 in {len(chosen)} bands, {args.wire_width * 1000:.0f} nm wide, "
          f"across the block's height")

    # top DEF, the block placed on the chip's M7 track grid
    origin = (64 * args.track_pitch, 16 * 0.27)
    margin = 1.0
    top_def = os.path.join(args.work, "abstract_top.def")
    write_top(top_def, macro, size, origin, wires, margin)

    # stream the top and put the block's own layout under its abstract
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(args.tech_lef), os.path.abspath(args.abstract)]
    layout = db.Layout()
    layout.read(top_def, options)
    top = layout.top_cell()
    top_gds = os.path.join(args.work, "abstract_top.gds")
    layout.write(top_gds)
    block_layout = db.Layout()
    block_layout.read(args.gds)
    source = block_layout.cell(macro)
    target = layout.cell(macro)
    if source is None or target is None:
        print(f"abstract_drc: FAIL, no cell {macro} in {'the block GDS' if source is None else 'the streamed top'}")
        return 2
    target.clear()
    target.copy_tree(source)
    merged_gds = os.path.join(args.work, "abstract_merged.gds")
    layout.write(merged_gds)
    print(f"merged: {top_gds} with {args.gds} into {merged_gds} ({time.time() - start:.0f} s)")

    # the test wires as drawn, and the block's own shapes around them
    dbu = layout.dbu
    m7 = layout.find_layer(*M7)
    if m7 is None:
        print("abstract_drc: FAIL, the streamed top has no M7 layer")
        return 2
    test_boxes = [polygon.bbox() for polygon in db.Region(top.shapes(m7)).each()]
    if len(test_boxes) != len(wires):
        print(f"abstract_drc: FAIL, {len(test_boxes)} M7 shapes in the top for {len(wires)} test wires")
        return 2
    test = db.Region(top.shapes(m7))
    window = db.Region([box.enlarged(db.Vector(int(margin / dbu), 0)) for box in test_boxes]).merged()

    # Whole shapes that touch the window are taken, unclipped, so that no cut edge makes a marker.
    clip = db.Layout()
    clip.dbu = dbu
    clip_top = clip.create_cell("abstract_clip")
    block_shapes = {}
    for number, datatype in DECK_LAYERS:
        source_layer = layout.find_layer(number, datatype)
        if source_layer is None:
            print(f"abstract_drc: FAIL, no layer {number}/{datatype} in the merge")
            return 2
        gathered = db.Region()
        for polygon in window.each():
            iterator = top.begin_shapes_rec_touching(source_layer, polygon.bbox())
            iterator.min_depth = 1
            gathered.insert(iterator)
        gathered.merge()
        block_shapes[(number, datatype)] = gathered
        target_layer = clip.layer(number, datatype)
        clip_top.shapes(target_layer).insert(gathered)
        if (number, datatype) == M7:
            clip_top.shapes(target_layer).insert(test)
    clip_gds = os.path.join(args.work, "abstract_clip.gds")
    clip.write(clip_gds)

    # shorts: a test wire on the block's own M7 or its cuts
    block_m7 = block_shapes[M7]
    block_metal = db.Region()
    for key in [M7] + BLOCK_CUTS:
        block_metal += block_shapes[key]
    shorts = test & block_metal
    near = test.separation_check(block_m7, int(0.2 / dbu))
    closest = min((pair.distance() for pair in near.each()), default=None)

    # the kit's deck on the window
    report = os.path.join(args.work, "abstract_drc.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={os.path.abspath(clip_gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    if args.cpus:
        command = ["taskset", "-c", args.cpus] + command
    deck_log = os.path.join(args.work, "abstract_drc_deck.log")
    with open(deck_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        print(f"abstract_drc: FAIL, the deck stopped with status {status}, see {deck_log}")
        return 2

    database = rdb.ReportDatabase("")
    database.load(report)
    probes = [db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu).enlarged(0.001, 0.001)
              for box in test_boxes]
    touching = {}
    own = {}
    for category in database.each_category():
        name = category.name()
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = []
            for value in item.each_value():
                if value.is_box():
                    boxes.append(value.box())
                elif value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_edge():
                    boxes.append(value.edge().bbox())
                elif value.is_edge_pair():
                    boxes.append(value.edge_pair().bbox())
                elif value.is_path():
                    boxes.append(value.path().bbox())
            if not boxes:
                print(f"abstract_drc: FAIL, a marker of {name} has no shape to place")
                return 2
            hit = TEST_RULES.match(name) and any(box.overlaps(probe) or box.touches(probe)
                                                 for box in boxes for probe in probes)
            counts = touching if hit else own
            counts[name] = counts.get(name, 0) + 1

    print(f"deck: {args.deck} on {clip_gds}, layers M6 to M8 within {margin:.1f} um of the test wires "
          f"({time.time() - start:.0f} s in all)")
    print(f"closest block M7 to a test wire: "
          f"{'none within 200 nm' if closest is None else f'{closest * dbu * 1000:.0f} nm'}")
    print(f"block markers away from the test wires: {sum(own.values())}"
          + "".join(f"\n  {name}: {count}" for name, count in sorted(own.items())))
    print(f"markers touching a test wire: {sum(touching.values())}"
          + "".join(f"\n  {name}: {count}" for name, count in sorted(touching.items())))
    print(f"shorts between a test wire and the block's M7, V6 or V7: {shorts.count()}")
    for polygon in list(shorts.each())[:5]:
        box = polygon.bbox()
        print(f"  at x {box.left * dbu:.3f} to {box.right * dbu:.3f} um, y {box.bottom * dbu:.3f} to "
              f"{box.top * dbu:.3f} um")
    if touching or shorts.count():
        print(f"FAIL: {sum(touching.values())} markers and {shorts.count()} shorts at the chip's M7 wires")
        return 1
    print(f"PASS: {len(wires)} chip wires in {len(chosen)} reserved bands, no short or marker against the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
