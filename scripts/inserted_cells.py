#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef
import vt_mix

# component names, in the order they are tried
KINDS = (
    ("hold", r"hold\d+"),
    ("slew", r"(load_slew|max_cap)\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("clock", r"clkbuf_\S+|clock_leaf\d*|macro_clock\d*|(core_clk|reg_clk)_root\d*"),
    ("input", r"input\d+"),
    ("output", r"output\d+"),
    ("lockup", r"scan_lockup_\d+"),
    ("remap", r"remap\d+"),
    ("scan-enable", r"scan_enable_\S+"),
    ("eco", r"eco_\d+"),
    ("physical", r"FILLER_\S+|DECAP_\S+|TAP_TAPCELL_ROW_\S+|TAPCELL_\S+|PHY_EDGE_ROW_\S+"),
    ("synthesized", r"_\d+_|[^.\s]+\.\S+"),
)
KIND_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in KINDS]

# Port buffers are followed as well as the repair buffers, so that a scan
# output behind its port buffer still counts as a shift load.
PASS_THROUGH = {"hold", "slew", "rebuffer", "scan-enable", "input", "output"}

FAMILY = re.compile(r"(\w+?)(x(p?\d+)\w*)?_ASAP7_75t_(SL|L|R|SRAM)")
FAMILY_ROLES = {"SDFH": "flip-flop", "SDFL": "flip-flop", "DFFHQN": "flip-flop", "DFFHQ": "flip-flop",
                "DFFLQN": "flip-flop", "DFFLQ": "flip-flop", "ASYNC_DFFH": "flip-flop",
                "DLL": "latch", "DHL": "latch", "ICG": "clock gate", "TIEHI": "tie cell", "TIELO": "tie cell"}
FLIP_FLOPS = {family for family, role in FAMILY_ROLES.items() if role == "flip-flop"}
SCAN_ENABLE = "scan_en"
SCAN_OUT = re.compile(r"scan_out\\?\[\d+\\?\]")

ROWS = (
    ("hold-shift", "hold, shift hops"),
    ("hold-functional", "hold, functional paths"),
    ("hold-both", "hold, shift and functional loads"),
    ("slew-scan", "slew buffers, on the scan_en net"),
    ("slew-functional", "slew buffers, functional"),
    ("rebuffer-scan", "rebuffers, on the scan_en net"),
    ("rebuffer-functional", "rebuffers, functional"),
    ("clock", "clock tree"),
    ("input", "port buffers, input"),
    ("output", "port buffers, output"),
    ("lockup", "lockup latches"),
    ("remap", "restructured logic"),
    ("scan-enable", "designed scan-enable tree"),
    ("eco", "functional ECO gates"),
)
LIST_KINDS = [key for key, _ in ROWS] + ["scan-en-net", "synthesized", "physical", "macro"]


class TraceError(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a" for flavour in ("R", "L", "SL")]
    names += ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]
    return [os.path.join(platform, name + ".lef") for name in names]


def name_kind(name):
    for kind, pattern in KIND_PATTERNS:
        if pattern.fullmatch(name):
            return kind
    return None


def family(master):
    match = FAMILY.fullmatch(master)
    return match.group(1) if match else master


def driver_label(master):
    if not vt_mix.CELL.match(master):
        return master
    name = family(master)
    return f"{name} ({FAMILY_ROLES[name]})" if name in FAMILY_ROLES else name


class Layout:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.kind = {}
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown = defaultdict(list)
        self.buffer_cache = {}
        self.reached = {}
        self.rooted = {}
        self.visiting = set()

    def master(self, instance):
        return self.design.components[instance]["master"]

    def connect(self):
        for name, net in self.design.nets.items():
            for instance, pin in net["conns"]:
                if instance == "PIN":
                    port = self.design.pins.get(pin)
                    if port is None:
                        raise TraceError(f"net {name} names port {pin}, which is not in PINS")
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"])
                else:
                    if instance not in self.design.components:
                        raise TraceError(f"net {name} names cell {instance}, which is not in COMPONENTS")
                    self.net_of[(instance, pin)] = name
                    direction = self.lef.macros[self.master(instance)]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.drivers[name].append((instance, pin))
                elif direction == "INPUT":
                    self.loads[name].append((instance, pin))
                else:
                    self.unknown[name].append((instance, pin))

    def checked(self, net):
        if self.unknown[net]:
            instance, pin = self.unknown[net][0]
            raise TraceError(f"net {net} holds {instance} pin {pin}, of unknown direction")
        return net

    def buffer_pins(self, instance):
        master = self.master(instance)
        if master not in self.buffer_cache:
            macro = self.lef.macros[master]
            signal = [pin for pin in macro["pins"] if macro["uses"].get(pin) not in ("POWER", "GROUND")]
            inputs = [pin for pin in signal if macro["pins"][pin] == "INPUT"]
            outputs = [pin for pin in signal if macro["pins"][pin] == "OUTPUT"]
            self.buffer_cache[master] = (inputs[0], outputs[0]) if len(inputs) == len(outputs) == 1 \
                and len(signal) == 2 else None
        if self.buffer_cache[master] is None:
            raise TraceError(f"{instance} ({master}) is not a buffer or inverter")
        return self.buffer_cache[master]

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise TraceError(f"{instance} pin {pin} is on no net")
        return self.checked(net)

    def is_shift_load(self, instance, pin):
        if instance == "PIN":
            return bool(SCAN_OUT.fullmatch(pin))
        name = family(self.master(instance))
        if name == "SDFH" and pin == "SI":
            return True
        return self.kind[instance] == "lockup" and name == "DLL" and pin == "D"

    # forward to the real loads: (first shift load, first functional load)
    def reach(self, net):
        if net in self.reached:
            return self.reached[net]
        if net in self.visiting:
            raise TraceError(f"loop through net {net}")
        self.visiting.add(net)
        shift = functional = None
        for instance, pin in self.loads[self.checked(net)]:
            if instance != "PIN" and self.kind[instance] in PASS_THROUGH:
                _, output = self.buffer_pins(instance)
                below = self.reach(self.pin_net(instance, output))
            elif self.is_shift_load(instance, pin):
                below = (f"{instance} {pin}", None)
            else:
                below = (None, f"{instance} {pin}")
            shift = shift or below[0]
            functional = functional or below[1]
        self.visiting.discard(net)
        self.reached[net] = (shift, functional)
        return self.reached[net]

    # backward to the root driver: (instance or PIN, pin)
    def root(self, net):
        if net in self.rooted:
            return self.rooted[net]
        if net in self.visiting:
            raise TraceError(f"loop through net {net}")
        sources = self.drivers[self.checked(net)]
        if not sources:
            raise TraceError(f"net {net} has no driver")
        if len(sources) > 1:
            raise TraceError(f"net {net} has {len(sources)} drivers")
        instance, pin = sources[0]
        self.visiting.add(net)
        if instance != "PIN" and self.kind[instance] in PASS_THROUGH:
            input_pin, _ = self.buffer_pins(instance)
            found = self.root(self.pin_net(instance, input_pin))
        else:
            found = (instance, pin)
        self.visiting.discard(net)
        self.rooted[net] = found
        return found

    # fan-out of the scan enable port through inserted buffers
    def scan_enable_tree(self, port):
        tree = []
        loads = Counter()
        others = []
        pending = [self.checked(self.design.pins[port]["net"])]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                raise TraceError(f"loop through net {net} in the {port} tree")
            seen.add(net)
            for instance, pin in self.loads[self.checked(net)]:
                if instance != "PIN" and self.kind[instance] in PASS_THROUGH:
                    tree.append(instance)
                    pending.append(self.pin_net(instance, self.buffer_pins(instance)[1]))
                    continue
                name = family(self.master(instance)) if instance != "PIN" else None
                if pin == "SE" and name in FLIP_FLOPS:
                    loads["flip-flop"] += 1
                elif pin == "SE" and name == "ICG":
                    loads["clock gate"] += 1
                else:
                    others.append(f"{instance} {pin}")
        return tree, loads, others


def fail(message):
    print(f"inserted_cells: FAIL, {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout flow inserted, by kind, on a final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's, as the flow reads them)")
    parser.add_argument("--csv", help="write the table to this file too")
    parser.add_argument("--list", nargs=2, metavar=("KIND", "N"), help=f"print N instances of a kind: {', '.join(LIST_KINDS)}")
    args = parser.parse_args()
    if args.list and (args.list[0] not in LIST_KINDS or not args.list[1].isdigit()):
        parser.error(f"--list takes one of {', '.join(LIST_KINDS)} and a count")
    sys.setrecursionlimit(20000)

    try:
        lef = lefdef.read_lefs(args.lef or default_lefs())
        design = lefdef.read_def(args.def_file, want=("COMPONENTS", "PINS", "NETS"))
    except (OSError, lefdef.FormatError, IndexError, ValueError) as error:
        print(f"inserted_cells: FAIL, cannot read the layout: {error}")
        return 2
    if not design.components or not design.nets:
        return fail(f"{args.def_file} has no COMPONENTS or no NETS")
    layout = Layout(design, lef)

    # names and masters
    unknown = []
    placed = []
    macros = []
    physical = Counter()
    for instance, item in design.components.items():
        master = item["master"]
        if master not in lef.macros:
            return fail(f"cell {instance} is a {master}, which is in no LEF")
        kind = name_kind(instance)
        layout.kind[instance] = kind
        if kind is None:
            unknown.append(instance)
            continue
        match = vt_mix.CELL.match(master)
        physical_master = bool(match and vt_mix.PHYSICAL.match(match.group(1)))
        if physical_master != (kind == "physical"):
            return fail(f"cell {instance} is a {master}, which its name does not allow")
        if match is None:
            if kind != "synthesized":
                return fail(f"cell {instance} is a {master}, which is no standard cell")
            macros.append(instance)
        elif physical_master:
            part = family(master).lower()
            if part == "tapcell":
                part = "end cap" if instance.startswith("PHY_EDGE_ROW") else "tap"
            physical[part] += 1
        else:
            placed.append(instance)
    if unknown:
        more = f", and {len(unknown) - 1} more" if len(unknown) > 1 else ""
        return fail(f"cell {sorted(unknown)[0]} is of no known kind{more}")

    # connections and traces
    examples = defaultdict(list)
    counts = Counter()
    drivers = {"slew": Counter(), "rebuffer": Counter()}
    on_scan_enable = set()
    try:
        layout.connect()
        if SCAN_ENABLE not in design.pins or design.pins[SCAN_ENABLE]["net"] is None:
            raise TraceError(f"no {SCAN_ENABLE} port on a net")
        tree, enable_loads, other_loads = layout.scan_enable_tree(SCAN_ENABLE)
    except TraceError as error:
        return fail(str(error))

    for instance in sorted(placed):
        kind = layout.kind[instance]
        try:
            if kind == "hold":
                _, output = layout.buffer_pins(instance)
                shift, functional = layout.reach(layout.pin_net(instance, output))
                if not shift and not functional:
                    raise TraceError("it drives no load")
                key = "hold-both" if shift and functional else "hold-shift" if shift else "hold-functional"
                detail = f"loads {shift or '-'} (shift), {functional or '-'} (functional)"
            elif kind in ("slew", "rebuffer"):
                input_pin, _ = layout.buffer_pins(instance)
                source, pin = layout.root(layout.pin_net(instance, input_pin))
                if source == "PIN" and pin == SCAN_ENABLE:
                    key = f"{kind}-scan"
                    on_scan_enable.add(instance)
                    detail = f"root port {pin}"
                else:
                    key = f"{kind}-functional"
                    label = "input port" if source == "PIN" else driver_label(layout.master(source))
                    drivers[kind][label] += 1
                    detail = f"root {source} {pin}, {label}"
            else:
                key, detail = kind, ""
        except TraceError as error:
            return fail(f"cannot trace {instance}: {error}")
        counts[key] += 1
        examples[key].append(f"{instance} {layout.master(instance)} {detail}".rstrip())

    tree_repair = {instance for instance in tree if layout.kind[instance] in ("slew", "rebuffer")}
    if tree_repair != on_scan_enable:
        stray = sorted(tree_repair ^ on_scan_enable)[0]
        return fail(f"{stray} is on the {SCAN_ENABLE} tree by one trace and not by the other")
    for instance in tree:
        examples["scan-en-net"].append(f"{instance} {layout.master(instance)}")
    for instance in macros:
        examples["macro"].append(f"{instance} {layout.master(instance)}")
    for instance, item in design.components.items():
        if layout.kind[instance] == "physical":
            examples["physical"].append(f"{instance} {item['master']}")

    # table
    area = sum(lef.macros[layout.master(instance)]["size"][0] * lef.macros[layout.master(instance)]["size"][1]
               for instance in placed)
    inserted = len(placed) - counts["synthesized"]
    tree_kinds = Counter(layout.kind[instance] for instance in tree)
    rows = [("inserted", label, counts[key]) for key, label in ROWS]
    rows.append(("inserted", "inserted, total", inserted))
    by_driver = sorted(set(drivers["slew"]) | set(drivers["rebuffer"]),
                       key=lambda label: (-drivers["slew"][label] - drivers["rebuffer"][label], label))
    for label in by_driver:
        rows.append(("slew buffers by driver", label, drivers["slew"][label]))
    for label in by_driver:
        rows.append(("rebuffers by driver", label, drivers["rebuffer"][label]))
    rows += [("scan_en net", "cells", len(tree)),
             ("scan_en net", "port buffers", tree_kinds["input"]),
             ("scan_en net", "designed tree", tree_kinds["scan-enable"]),
             ("scan_en net", "slew buffers", tree_kinds["slew"]),
             ("scan_en net", "rebuffers", tree_kinds["rebuffer"]),
             ("scan_en net", "other inserted buffers", len(tree) - sum(tree_kinds[kind] for kind in (
                 "input", "scan-enable", "slew", "rebuffer"))),
             ("scan_en net", "SE pins of flip-flops", enable_loads["flip-flop"]),
             ("scan_en net", "SE pins of clock gates", enable_loads["clock gate"]),
             ("scan_en net", "other loads", len(other_loads)),
             ("totals", "placed cells", len(placed)),
             ("totals", "cell area of the placed cells, um2", round(area, 1)),
             ("totals", "synthesized cells", counts["synthesized"]),
             ("totals", "flow-inserted cells", inserted),
             ("totals", "memory macros", len(macros))]
    rows += [("totals", f"physical-only, {part}", physical[part]) for part in ("filler", "decap", "tap", "end cap")]

    print(f"inserted_cells: {args.def_file}, {len(design.components)} components")
    print()
    print(f"{'kind':44} {'cells':>8}")
    for _, label, count in rows[:len(ROWS) + 1]:
        print(f"{label:44} {count:8d}")
    print()
    print("functional slew buffers and rebuffers by root driver")
    print(f"{'driver':28} {'slew buffers':>12} {'rebuffers':>10} {'total':>8}")
    for label in by_driver:
        slew, rebuffer = drivers["slew"][label], drivers["rebuffer"][label]
        print(f"{label:28} {slew:12d} {rebuffer:10d} {slew + rebuffer:8d}")
    print()
    print(f"cells on the scan_en net: {len(tree)} (port buffers {tree_kinds['input']}, "
          f"designed tree {tree_kinds['scan-enable']}, slew buffers {tree_kinds['slew']}, "
          f"rebuffers {tree_kinds['rebuffer']}), loads {enable_loads['flip-flop']} flip-flop SE pins, "
          f"{enable_loads['clock gate']} clock-gate SE pins and {len(other_loads)} others")
    for load in other_loads[:5]:
        print(f"  other load {load}")
    print(f"placed cells: {len(placed)}, every standard cell with a logic function (all components but "
          f"fill, decap, tap and end-cap cells and memory macros, of which there are {len(macros)})")
    print(f"cell area: {area:.1f} um2, the LEF sizes of the same {len(placed)} placed cells")
    print(f"synthesized cells: {counts['synthesized']}, flow-inserted cells: {inserted}")
    print(f"physical-only: {sum(physical.values())} (filler {physical['filler']}, decap {physical['decap']}, "
          f"tap {physical['tap']}, end cap {physical['end cap']}), not among the placed cells")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "kind", "cells"])
            writer.writerows(rows)
    if args.list:
        kind, number = args.list[0], int(args.list[1])
        print()
        print(f"{kind}: {len(examples[kind])} instances, first {min(number, len(examples[kind]))}")
        for line in examples[kind][:number]:
            print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
