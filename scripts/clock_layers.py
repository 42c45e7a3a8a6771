#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef

TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF|ICG)\w*_ASAP7_75t_\w+$")
TREE_OUTPUT = {"Y", "GCLK"}


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef")))


def trace_trunks(design, lef, clocks):
    """Clock nets reached from the clock ports, the trunk nets among them (those that
    drive a further tree buffer, inverter or clock gate), and the leaf pins by kind."""
    net_of = {}
    for name, net in design.nets.items():
        for instance, pin in net["conns"]:
            net_of[(instance, pin)] = name

    def direction(instance, pin):
        master = design.components[instance]["master"]
        if master not in lef.macros:
            raise lefdef.FormatError(f"cell {master} of {instance} is in no LEF")
        return lef.macros[master]["pins"].get(pin)

    trunk = []
    leaves = defaultdict(int)
    pending = [design.pins[clock]["net"] for clock in clocks]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name not in design.nets:
            raise lefdef.FormatError(f"net {name} is not in the NETS section")
        drives_tree = False
        for instance, pin in design.nets[name]["conns"]:
            if instance == "PIN" or direction(instance, pin) != "INPUT":
                continue
            master = design.components[instance]["master"]
            outputs = [net_of[(instance, output)] for output in TREE_OUTPUT if (instance, output) in net_of]
            outputs = [output for output in outputs if len(design.nets[output]["conns"]) > 1]
            if TREE_CELL.match(master) and outputs and (pin == "A" or pin == "CLK" and master.startswith("ICG")):
                drives_tree = True
                pending.extend(outputs)
            elif TREE_CELL.match(master) and pin == "A":
                leaves["dummy load"] += 1
            else:
                leaves[f"{master.split('_ASAP7')[0]}/{pin}"] += 1
        if drives_tree:
            trunk.append(name)
    return seen, trunk, leaves


def main():
    parser = argparse.ArgumentParser(description="Layers of the clock trunks in a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF (default: the kit's)")
    parser.add_argument("--clock", action="append", help="clock port (default: core_clk and reg_clk)")
    parser.add_argument("--layers", default="M6,M7", help="layers the trunks must use")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "reg_clk"]
    allowed = set(args.layers.split(","))

    try:
        lef = lefdef.read_lefs(args.lef or default_lefs())
        design = lefdef.read_def(args.def_file)
    except (OSError, lefdef.FormatError, IndexError, ValueError) as error:
        print(f"clock_layers: cannot read the layout: {error}")
        return 2

    missing = [clock for clock in clocks if clock not in design.pins or design.pins[clock]["net"] is None]
    if missing:
        print(f"clock_layers: FAIL, no clock port {' '.join(missing)} in the DEF")
        return 2
    try:
        seen, trunk, leaves = trace_trunks(design, lef, clocks)
    except lefdef.FormatError as error:
        print(f"clock_layers: cannot trace the clock tree: {error}")
        return 2

    print(f"clock_layers: {args.def_file}")
    print(f"clock nets traced from {', '.join(clocks)}: {len(seen)}, above the last buffer level: {len(trunk)}")
    print("leaf pins: " + ", ".join(f"{key} {count}" for key, count in sorted(leaves.items())))
    if not trunk:
        print("FAIL: no clock net drives another clock buffer or gate")
        return 1

    # wire length by layer
    length = defaultdict(float)
    by_net = {}
    unrouted = []
    try:
        for name in trunk:
            net_length = defaultdict(float)
            for path in design.nets[name]["paths"]:
                for item in lefdef.walk_path(path, design, lef):
                    if item[0] == "wire":
                        (x1, y1), (x2, y2) = item[2], item[3]
                        net_length[item[1]] += (abs(x2 - x1) + abs(y2 - y1)) / design.units
            if not net_length:
                unrouted.append(name)
            for layer, value in net_length.items():
                length[layer] += value
            by_net[name] = net_length
    except (lefdef.FormatError, IndexError, ValueError) as error:
        print(f"clock_layers: cannot read the routing: {error}")
        return 2

    total = sum(length.values())
    on_allowed = sum(value for layer, value in length.items() if layer in allowed)
    print(f"{'layer':6} {'length um':>12} {'share':>9}")
    for layer in sorted(length, key=lambda name: (len(name), name)):
        share = 100.0 * length[layer] / total if total else 0.0
        print(f"{layer:6} {length[layer]:12.3f} {share:8.3f}%")
    print(f"{'total':6} {total:12.3f}")

    worst = sorted(((sum(v for k, v in net.items() if k not in allowed), name) for name, net in by_net.items()),
                   reverse=True)
    for off_layers, name in worst[:10]:
        if off_layers > 0:
            detail = ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(by_net[name].items()))
            print(f"  off {'/'.join(sorted(allowed))}: {name}: {detail}")

    if unrouted:
        print(f"FAIL: {len(unrouted)} trunk nets have no routed wire (e.g. {unrouted[0]})")
        return 1
    share = 100.0 * on_allowed / total
    if on_allowed < total:
        print(f"FAIL: {share:.3f}% of the trunk wire length on {'/'.join(sorted(allowed))}, {total - on_allowed:.3f} um elsewhere")
        return 1
    print(f"PASS: 100% of {total:.3f} um of trunk wire on {'/'.join(sorted(allowed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
