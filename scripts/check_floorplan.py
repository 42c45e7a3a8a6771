#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef

ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
SIDE_AFTER_ORIENT = {
    "N": {"west": "west", "east": "east"},
    "S": {"west": "east", "east": "west"},
    "FN": {"west": "east", "east": "west"},
    "FS": {"west": "west", "east": "east"},
}
BUFFERS = re.compile(r"^(BUF|HB|INV)")
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {core_margin core_width core_height die_width die_height target_utilization
              target_aspect macro_channel macro_halo signal_layers clock_layers power_layers
              m7_track_offset m7_track_pitch m7_track_count m7_band_count scan_chain_count
              first_stage_pattern lockup_master scan_masters tech_lef} {
    puts "$name\t[set $name]"
}
foreach side {west east south north} {
    puts "pin_layer_$side\t$pin_layer($side)"
}
puts "cell_lefs\t[join $cell_lefs \t]"
foreach master $macro_masters {
    puts "macro_lef\t$master\t[file join $platform_dir lef $master.lef]"
}
foreach entry $macro_table {
    puts "macro\t[join $entry \t]"
}
"""

failures = []
misses = []


known_misses = {}


def report(ok, message, name=None):
    # a miss that the command line lists with its reason is printed and kept
    # apart, and fails the check again once it passes
    if name in known_misses:
        if ok:
            print(f"FAIL  {message}: listed as a known miss but passes, remove the listing")
            failures.append(message)
        else:
            print(f"MISS  {message}: known miss, {known_misses[name]}")
            misses.append(message)
        return
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"settings: {result.stderr.strip()}")
    settings = {"macros": [], "macro_lefs": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "macro":
            role, master, pattern, orient, x_offset, y_spec = fields[1:7]
            settings["macros"].append({"role": role, "master": master, "pattern": pattern,
                                       "orient": orient, "y_spec": y_spec.split()})
        elif fields[0] == "macro_lef":
            settings["macro_lefs"][fields[1]] = fields[2]
        elif fields[0] == "cell_lefs":
            settings["cell_lefs"] = fields[1:]
        else:
            settings[fields[0]] = fields[1]
    for key in ("core_margin", "core_width", "core_height", "die_width", "die_height",
                "target_utilization", "target_aspect", "macro_channel", "macro_halo",
                "m7_track_offset", "m7_track_pitch"):
        settings[key] = float(settings[key])
    return settings


def macro_pin_edges(path):
    """Edge of the macro's outline (west or east) that carries its signal pins."""
    edges = set()
    size = None
    pin = None
    use = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                x1, x2 = float(words[1]), float(words[3])
                if x1 <= 0.001:
                    edges.add("west")
                elif size and x2 >= size[0] - 0.001:
                    edges.add("east")
                else:
                    edges.add("inside")
    return edges, size


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def expand_ports(spec, ports):
    match = re.fullmatch(r"([A-Za-z_0-9]+)\[(\*|(\d+):(\d+))\]", spec)
    if not match:
        return [spec]
    base = match.group(1)
    if match.group(2) == "*":
        indexes = sorted(int(m.group(1)) for m in
                         (re.fullmatch(re.escape(base) + r"\[(\d+)\]", port) for port in ports) if m)
    else:
        first, last = int(match.group(3)), int(match.group(4))
        step = 1 if last >= first else -1
        indexes = list(range(first, last + step, step))
    return [f"{base}[{index}]" for index in indexes]


def component_area(design, lef):
    total = 0.0
    missing = set()
    for component in design.components.values():
        macro = lef.macros.get(component["master"])
        if macro is None or macro["size"] is None:
            missing.add(component["master"])
            continue
        total += macro["size"][0] * macro["size"][1]
    return total, missing


def check_outline(settings, design, sized, lef):
    units = design.units
    die = [value / units for value in design.die]
    width, height = die[2] - die[0], die[3] - die[1]
    report(abs(width - settings["die_width"]) < 0.01 and abs(height - settings["die_height"]) < 0.01,
           f"die {width:.3f} x {height:.3f} um as set")
    aspect = width / height
    report(abs(aspect - settings["target_aspect"]) <= 0.01 * settings["target_aspect"],
           f"outline aspect {aspect:.4f} (target {settings['target_aspect']:.2f} within 1%)")

    core_area = settings["core_width"] * settings["core_height"]
    area, missing = component_area(sized, lef)
    report(not missing, f"every master of the sized design has a LEF size {sorted(missing)[:3]}")
    utilization = 100.0 * area / core_area
    target = settings["target_utilization"]
    message = f"utilization after the scan swap {utilization:.2f}% (target {target:.0f}% within 1 point)"
    if utilization > target + 1.0:
        # a listed miss stands for a netlist smaller than the outline, never
        # for an over-full core, which fails as a new miss
        report(False, message + f", above {target + 1.0:.0f}%"
               + (", which the listed miss does not cover" if "utilization" in known_misses else ""))
    else:
        report(utilization >= target - 1.0, message, name="utilization")
    placed_area, _ = component_area(design, lef)
    print(f"INFO  placed utilization {100.0 * placed_area / core_area:.2f}% "
          f"({placed_area:.0f} of {core_area:.0f} um2)")


def check_macros(settings, design, lef):
    units = design.units
    margin = settings["core_margin"]
    core = (margin, margin, margin + settings["core_width"], margin + settings["core_height"])
    channel = settings["macro_channel"]
    halo = settings["macro_halo"]
    tolerance = 0.05

    placed = {}
    for entry in settings["macros"]:
        found = [name for name, component in design.components.items()
                 if component["master"] == entry["master"] and re.search(entry["pattern"], name)]
        if len(found) != 1:
            report(False, f"macro {entry['role']}: {len(found)} instances match {entry['pattern']}")
            continue
        name = found[0]
        component = design.components[name]
        edges, size = macro_pin_edges(settings["macro_lefs"][entry["master"]])
        if len(edges) != 1 or "inside" in edges or component["at"] is None:
            report(False, f"macro {entry['role']}: pins not on one vertical edge, or not placed")
            continue
        orient = component["orient"]
        x, y = (value / units for value in component["at"])
        box = (x, y, x + size[0], y + size[1])
        side = SIDE_AFTER_ORIENT.get(orient, {}).get(next(iter(edges)))
        placed[name] = {"role": entry["role"], "box": box, "side": side, "orient": orient}
        report(orient == ORIENTS.get(entry["orient"]) and side is not None,
               f"macro {entry['role']} {name}: orientation {orient}, pins face {side}")

    block_masters = set(settings["macro_lefs"])
    strays = [name for name, component in design.components.items()
              if component["master"] in block_masters and name not in placed]
    report(not strays, f"every macro has a place in the macro table {strays[:2]}")

    boxes = {name: item["box"] for name, item in placed.items()}
    for name, item in placed.items():
        box, side = item["box"], item["side"]
        if side == "east":
            front = (box[2], box[1], box[2] + channel, box[3])
        else:
            front = (box[0] - channel, box[1], box[0], box[3])
        inside = front[0] >= core[0] - tolerance and front[2] <= core[2] + tolerance
        blockers = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        report(inside and not blockers,
               f"macro {item['role']}: {channel:.0f} um channel in front of its {side} pin edge"
               + (f", blocked by {blockers[0]}" if blockers else "") + ("" if inside else ", leaves the core"))

        # rows beside a macro: flush, or wide enough to hold a tap
        for direction in ("west", "east"):
            if direction == "west":
                gaps = [box[0] - core[0]] + [box[0] - other[2] for other in boxes.values()
                                              if other is not box and other[2] <= box[0] + tolerance
                                              and other[1] < box[3] and box[1] < other[3]]
            else:
                gaps = [core[2] - box[2]] + [other[0] - box[2] for other in boxes.values()
                                              if other is not box and other[0] >= box[2] - tolerance
                                              and other[1] < box[3] and box[1] < other[3]]
            gap = min(gaps)
            report(gap <= tolerance or gap >= 14.0,
                   f"macro {item['role']}: {direction} gap {gap:.2f} um is flush or holds tapped rows")

    roles = {item["role"]: item for item in placed.values()}

    def flush(value, edge):
        return abs(value - edge) <= tolerance

    for role in ("beat_north", "beat_south"):
        if role in roles:
            box = roles[role]["box"]
            corner = flush(box[0], core[0]) and (flush(box[3], core[3]) if role.endswith("north")
                                                 else flush(box[1], core[1]))
            report(corner, f"macro {role}: in its corner of the core")
    beat_edges = [roles[role]["box"][2] for role in ("beat_north", "beat_south")
                  if role in roles and roles[role]["side"] == "east"]
    for role in ("desc_north", "desc_south"):
        if role in roles:
            box = roles[role]["box"]
            against = flush(box[3], core[3]) if role.endswith("north") else flush(box[1], core[1])
            clear = all(box[0] >= edge + channel - tolerance for edge in beat_edges) and beat_edges
            report(against and bool(clear),
                   f"macro {role}: against its edge and {channel:.0f} um or more east of the beat buffers")
    middle = (core[0] + core[2]) / 2
    for role in ("table_desc", "table_mask"):
        if role in roles:
            box = roles[role]["box"]
            report(box[2] <= middle + tolerance and box[1] > core[1] + channel and box[3] < core[3] - channel,
                   f"macro {role}: inside the west half, clear of the north and south edges")
    quarter = core[0] + 0.75 * (core[2] - core[0])
    fifos = {name: item for name, item in placed.items() if item["role"].startswith("fifo")}
    for name, item in fifos.items():
        box = item["box"]
        partners = []
        for other_name, other in fifos.items():
            if other_name == name or other["side"] == item["side"]:
                continue
            other_box = other["box"]
            facing = (item["side"] == "east" and other["side"] == "west" and other_box[0] >= box[2]) or \
                     (item["side"] == "west" and other["side"] == "east" and other_box[2] <= box[0])
            gap = other_box[0] - box[2] if item["side"] == "east" else box[0] - other_box[2]
            shared = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if facing and shared > tolerance and channel - tolerance <= gap <= 2 * channel:
                partners.append(other_name)
        report(len(partners) == 1 and box[0] >= quarter - tolerance,
               f"macro {item['role']}: in the east quarter, face to face with one result FIFO across a channel")
        report(box[2] <= core[2] - 10.0, f"macro {item['role']}: leaves the east edge to the output logic")

    # halo keep-outs
    intruders = 0
    halo_boxes = [(box[0] - halo + tolerance, box[1] - halo + tolerance, box[2] + halo - tolerance,
                   box[3] + halo - tolerance) for box in boxes.values()]
    for name, component in design.components.items():
        if name in placed or component["at"] is None:
            continue
        size = lef.macros.get(component["master"], {}).get("size")
        if size is None:
            continue
        x, y = (value / units for value in component["at"])
        cell = (x, y, x + size[0], y + size[1])
        if any(overlaps(cell, halo_box) for halo_box in halo_boxes):
            intruders += 1
    report(intruders == 0, f"no standard cell inside a macro halo of {halo:.1f} um ({intruders} found)")


def read_pin_order(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                side, start, end, *specs = line.split()
                groups.append((side, float(start), float(end), specs))
    return groups


def check_pins(settings, design, pin_order):
    units = design.units
    die = [value / units for value in design.die]
    ports = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    seen = set()
    for side, start, end, specs in read_pin_order(pin_order):
        names = [name for spec in specs for name in expand_ports(spec, ports)]
        wrong = []
        previous = None
        for name in names:
            seen.add(name)
            pin = design.pins.get(name)
            shapes = lefdef.pin_shapes(pin) if pin else []
            if not shapes:
                wrong.append(f"{name} not placed")
                continue
            layer, rect = shapes[0]
            center = ((rect[0] + rect[2]) / 2 / units, (rect[1] + rect[3]) / 2 / units)
            touch = {"west": rect[0] / units <= die[0] + 0.01, "east": rect[2] / units >= die[2] - 0.01,
                     "south": rect[1] / units <= die[1] + 0.01, "north": rect[3] / units >= die[3] - 0.01}
            along = center[1] if side in ("west", "east") else center[0]
            if not touch.get(side):
                wrong.append(f"{name} off the {side} edge")
            elif layer != settings[f"pin_layer_{side}"]:
                wrong.append(f"{name} on {layer}")
            elif not start - 0.5 <= along <= end + 0.5:
                wrong.append(f"{name} at {along:.2f} um, outside {start}-{end}")
            elif previous is not None and along <= previous:
                wrong.append(f"{name} out of order")
            previous = along
        report(not wrong, f"pins {specs[0]} and {len(names) - 1} more on the {side} edge in order"
               + (f": {wrong[0]}" if wrong else ""))
    missing = [name for name in ports if name not in seen]
    report(not missing, f"every signal port is in the pin order {missing[:3]}")


def check_layers(settings, design):
    low, high = settings["signal_layers"].split("-")
    clock_high = settings["clock_layers"].split("-")[1]
    report(layer_number(high) <= 7 and layer_number(clock_high) <= 7,
           f"signals and clocks route on {settings['signal_layers']} and {settings['clock_layers']}, M7 at most")
    power = settings["power_layers"].split()
    report("M8" in power and "M9" in power, f"supply layers {' '.join(power)} include M8 and M9")
    used = defaultdict(set)
    for name, net in design.specialnets.items():
        for path in net["paths"]:
            used[path["layer"]].add(name)
    report(used.get("M8") and used.get("M9"), "supply straps drawn on M8 and M9")
    high_signals = [name for name, net in design.nets.items()
                    for path in net["paths"] if (layer_number(path["layer"]) or 0) > 7]
    high_pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                 for layer, _ in lefdef.pin_shapes(pin) if (layer_number(layer) or 0) > 7]
    report(not high_signals and not high_pins, "no signal wire or pin above M7")


def check_reservation(settings, design, lef):
    units = design.units
    die = design.die
    bands = sorted(rect for blockage in design.blockages if blockage.get("layer") == "M7"
                   for rect in blockage["rects"])
    if not bands:
        report(False, "M7 reservation: no M7 obstruction")
        return
    full = all(rect[1] <= die[1] and rect[3] >= die[3] for rect in bands)
    report(full, f"M7 reservation: {len(bands)} bands, each over the whole block height")
    tracks = sorted({track["start"] + index * track["step"] for track in design.tracks
                     if track["axis"] == "X" and "M7" in track["layers"] for index in range(track["count"])})
    half = lef.layers["M7"]["width"] * units / 2
    reserved = [x for x in tracks if any(band[0] <= x - half and x + half <= band[2] for band in bands)]
    share = len(reserved) / len(tracks) if tracks else 0.0
    report(1 / 3 - 1e-9 <= share <= 1 / 3 + 0.01,
           f"M7 reservation: {len(reserved)} of {len(tracks)} tracks ({100 * share:.2f}%, one third)")
    widths = [band[2] - band[0] for band in bands]
    starts = [band[0] for band in bands]
    pitches = [b - a for a, b in zip(starts, starts[1:])]
    pitch = lef.layers["M7"]["pitch"] * units
    report(max(widths) - min(widths) <= pitch and (not pitches or max(pitches) - min(pitches) <= pitch),
           "M7 reservation: bands of one width at one spacing")
    intrusions = []
    for name, net in design.specialnets.items():
        for path in net["paths"]:
            for item in lefdef.walk_path(path, design, lef):
                if item[0] == "wire" and item[1] == "M7":
                    (x1, y1), (x2, y2) = item[2], item[3]
                    half = path["width"] / 2
                    placed = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    if any(overlaps(placed, band) for band in bands):
                        intrusions.append(f"{name} wire at {placed[0] / units:.2f} um")
                elif item[0] == "via":
                    shapes = lefdef.via_shapes(item[1], design, lef).get("M7", [])
                    for rect in shapes:
                        placed = (item[2][0] + rect[0] * units, item[2][1] + rect[1] * units,
                                  item[2][0] + rect[2] * units, item[2][1] + rect[3] * units)
                        if any(overlaps(placed, band) for band in bands):
                            intrusions.append(f"{name} via at {item[2][0] / units:.2f} um")
    report(not intrusions, "no supply wire or via on M7 inside a reserved band"
           + (f" ({len(intrusions)}, first {intrusions[0]})" if intrusions else ""))


def check_scan(settings, design, lef, chains_file):
    masters = {name: component["master"] for name, component in design.components.items()}
    scan_master = re.compile(settings["scan_masters"])
    first_stage = re.compile(settings["first_stage_pattern"])
    lockup_master = settings["lockup_master"]
    pins_of = defaultdict(list)
    net_of = {}
    ports_on = defaultdict(list)
    for net_name, net in design.nets.items():
        for component, pin in net["conns"]:
            if component == "PIN":
                ports_on[net_name].append(pin)
                net_of[("PIN", pin)] = net_name
            else:
                pins_of[net_name].append((component, pin))
                net_of[(component, pin)] = net_name

    def direction(component, pin):
        return lef.macros.get(masters.get(component), {}).get("pins", {}).get(pin, "INPUT")

    def driver(net_name):
        for component, pin in pins_of[net_name]:
            if direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    clocks = {}

    def clock_root(net_name, depth=0):
        if net_name in clocks:
            return clocks[net_name]
        root = None
        inputs = [port for port in ports_on[net_name] if design.pins[port]["direction"] == "INPUT"]
        if inputs:
            root = inputs[0]
        elif depth < 40:
            found = driver(net_name)
            if found:
                component = found[0]
                master = masters[component]
                pin = "CLK" if master.startswith("ICG") else ("A" if BUFFERS.match(master) else None)
                if pin and (component, pin) in net_of:
                    root = clock_root(net_of[(component, pin)], depth + 1)
        clocks[net_name] = root
        return root

    def domain(component):
        net_name = net_of.get((component, "CLK"))
        return clock_root(net_name) if net_name else None

    def scan_loads(net_name):
        """Scan inputs, lockup latches and scan outputs reached through buffers."""
        reached = []
        frontier = [net_name]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            reached.extend(("PIN", port) for port in ports_on[current] if port.startswith("scan_out"))
            for component, pin in pins_of[current]:
                master = masters[component]
                if pin == "SI" and scan_master.match(master):
                    reached.append((component, "SI"))
                elif pin == "D" and master == lockup_master:
                    reached.append((component, "D"))
                elif pin == "A" and BUFFERS.match(master):
                    output = net_of.get((component, "Y"))
                    if output:
                        frontier.append(output)
        return reached

    flops = [name for name, master in masters.items() if scan_master.match(master)]
    plain = [name for name, master in masters.items()
             if re.match(r"^(DFF|DHL|DLL|SDF)", master) and not scan_master.match(master)
             and not name.startswith("scan_lockup")]
    report(not plain, f"every register is a scan flop ({len(flops)} scan flops"
           + (f", {len(plain)} others, first {plain[0]})" if plain else ")"))

    count = int(settings["scan_chain_count"])
    lengths = []
    visited = set()
    problems = []
    for chain in range(count):
        net_name = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        while net_name and len(order) < len(flops) + count + 2:
            loads = scan_loads(net_name)
            if loads == [("PIN", f"scan_out[{chain}]")]:
                ended = True
                break
            if len(loads) != 1 or loads[0][0] == "PIN":
                problems.append(f"chain {chain} forks or breaks after {len(order)} cells")
                break
            component, pin = loads[0]
            order.append(component)
            net_name = net_of.get((component, "QN" if pin == "SI" else "Q"))
        if not ended:
            if not problems or not problems[-1].startswith(f"chain {chain}"):
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
            lengths.append(None)
            continue
        chain_flops = [name for name in order if masters[name] != lockup_master]
        visited.update(chain_flops)
        lengths.append(len(chain_flops))
        if chain_flops and first_stage.search(chain_flops[-1]):
            problems.append(f"chain {chain} ends on a synchronizer's first stage")
        for index, (before, after) in enumerate(zip(order, order[1:])):
            if masters[before] == lockup_master or masters[after] == lockup_master:
                continue
            if domain(before) != domain(after):
                problems.append(f"chain {chain} passes from {domain(before)} to {domain(after)} "
                                f"without a lockup latch at {after}")
        for index, name in enumerate(order):
            if masters[name] == lockup_master:
                before = order[index - 1] if index > 0 else None
                after = order[index + 1] if index + 1 < len(order) else None
                if not (before and after and domain(before) == "reg_clk" and domain(after) == "core_clk"):
                    problems.append(f"chain {chain}: lockup latch {name} not between reg_clk and core_clk")
    report(not problems, f"{count} chains from scan_in to scan_out, lockup latches at clock changes"
           + (f": {problems[0]}" if problems else ""))
    known = [length for length in lengths if length is not None]
    report(len(known) == count and max(known) - min(known) <= 1,
           f"chains balanced within one flop (lengths {min(known) if known else 0} to {max(known) if known else 0})")
    report(len(visited) == len(flops), f"every scan flop in exactly one chain ({len(visited)} of {len(flops)})")

    enable_net = net_of.get(("PIN", "scan_en"))
    direct = len(pins_of.get(enable_net, []))
    report(enable_net is not None and direct <= 64,
           f"scan_en drives {direct} pins directly, through a buffer tree")

    if chains_file and os.path.exists(chains_file):
        listed = sum(1 for line in open(chains_file) if line.split()[2:3] != ["lockup"])
        report(listed == len(flops), f"stitch report lists {listed} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings script")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--sized", required=True, help="DEF after the scan swap, which sizes the outline")
    parser.add_argument("--chains", help="stitch report")
    parser.add_argument("--known-miss", action="append", default=[], metavar="NAME=REASON",
                        help="a check that is known to fail, with its reason (utilization)")
    args = parser.parse_args()
    for entry in args.known_miss:
        name, _, reason = entry.partition("=")
        if name not in ("utilization",) or not reason:
            print(f"FAIL  cannot read the known miss '{entry}'")
            return 1
        known_misses[name] = reason

    try:
        settings = read_settings(args.settings)
        lef = lefdef.read_lefs([settings["tech_lef"]] + settings["cell_lefs"] + list(settings["macro_lefs"].values()))
        design = lefdef.read_def(args.def_file)
        sized = lefdef.read_def(args.sized, want=("COMPONENTS",))
    except (OSError, RuntimeError, lefdef.FormatError, IndexError, ValueError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    check_outline(settings, design, sized, lef)
    check_macros(settings, design, lef)
    check_pins(settings, design, args.pin_order)
    check_layers(settings, design)
    check_reservation(settings, design, lef)
    check_scan(settings, design, lef, args.chains)

    listed = f", {len(misses)} known misses" if misses else ""
    print(f"{'FAIL' if failures else 'PASS'}: floorplan and scan, {len(failures)} failed{listed}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
