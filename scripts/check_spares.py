#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {spare_pattern spare_grid_first spare_columns spare_rows scan_chain_count scan_masters lockup_master tech_lef} {
    puts "$name\t[set $name]"
}
puts "cell_lefs\t[join $cell_lefs \t]"
foreach master $macro_masters {
    puts "macro_lef\t[file join $platform_dir lef $master.lef]"
}
foreach {pattern format} $scan_flop_map {
    puts "scan_flop_map\t$pattern\t$format"
}
foreach entry $spare_extra {
    puts "spare_extra\t[lindex $entry 0]"
}
"""

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
DECLARATIONS = {"wire", "input", "output", "inout", "reg", "logic", "localparam", "parameter", "genvar",
                "integer", "assign", "supply0", "supply1"}
TRACE_LIMIT = 64

failures = []
misses = []
known_misses = {}


class ReadError(Exception):
    pass


def report(ok, message, name=None):
    # a miss listed with its reason is printed apart, and fails again once it passes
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


def canonical(name):
    return name.replace("\\", "").replace("/", ".")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise ReadError(f"settings: {result.stderr.strip()}")
    settings = {"macro_lefs": [], "scan_flop_map": [], "spare_extra": []}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "macro_lef":
            settings["macro_lefs"].append(fields[1])
        elif fields[0] == "scan_flop_map":
            settings["scan_flop_map"].append((re.compile(fields[1]), fields[2]))
        elif fields[0] == "spare_extra":
            settings["spare_extra"].append(fields[1])
        elif fields[0] == "cell_lefs":
            settings["cell_lefs"] = fields[1:]
        else:
            settings[fields[0]] = fields[1]
    for key in ("spare_grid_first", "spare_columns", "spare_rows", "scan_chain_count"):
        settings[key] = int(settings[key])
    if not settings["scan_flop_map"]:
        raise ReadError("settings: no scan flop map")
    return settings


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ReadError("unbalanced parentheses")


def connections(body):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        pins[pin] = net or None
    rest = re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", "", body).replace(",", "").strip()
    if rest:
        raise ReadError(f"connections by position are not read: '{rest[:40]}'")
    return pins


def condition_value(text, parameters):
    expression = text
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    expression = expression.replace("&&", " and ").replace("||", " or ")
    expression = re.sub(r"!(?!=)", " not ", expression)
    if not re.fullmatch(r"[\d\s<>=!()]*(\s(and|or|not)\s[\d\s<>=!()]*)*", expression):
        raise ReadError(f"cannot evaluate the condition '{text}'")
    try:
        return bool(eval(expression, {"__builtins__": {}}, {}))
    except SyntaxError:
        raise ReadError(f"cannot evaluate the condition '{text}'")


def read_group_module(path, name):
    text = strip_comments(Path(path).read_text())
    match = re.search(rf"\bmodule\s+{name}\b", text)
    if not match:
        raise ReadError(f"{path}: no module {name}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ReadError(f"{path}: module {name} has no endmodule")
    module = text[match.end():end]
    position = 0
    defaults = {}
    if module.lstrip().startswith("#"):
        open_at = module.index("(")
        close_at = balanced(module, open_at)
        for parameter, value in re.findall(r"\b(?:parameter\s+(?:integer\s+)?)?(\w+)\s*=\s*(\d+)",
                                           module[open_at + 1:close_at - 1]):
            defaults[parameter] = int(value)
        position = close_at
    open_at = module.index("(", position)
    close_at = balanced(module, open_at)
    ports = re.findall(r"\b(\w+)\s*(?=,|$)", module[open_at + 1:close_at - 1].strip())
    header_end = module.index(";", close_at)
    return {"defaults": defaults, "ports": ports, "body": module[header_end + 1:], "path": path}


def group_cells(module, parameters):
    """Kit cells of one group for its parameters: path, master and connections."""
    values = dict(module["defaults"])
    values.update(parameters)
    body = module["body"]
    cells = []
    scopes = []
    index = 0
    while True:
        match = re.compile(r"\s*").match(body, index)
        index = match.end()
        if index >= len(body):
            break
        word = re.compile(r"\w+").match(body, index)
        if word is None:
            raise ReadError(f"{module['path']}: cannot read '{body[index:index + 40].strip()}'")
        keyword = word.group(0)
        if keyword in ("generate", "endgenerate"):
            index = word.end()
        elif keyword == "if":
            open_at = body.index("(", word.end())
            close_at = balanced(body, open_at)
            block = re.compile(r"\s*begin\s*(?::\s*(\w+))?").match(body, close_at)
            if block is None or not block.group(1):
                raise ReadError(f"{module['path']}: a generate branch without a named begin block")
            active = condition_value(body[open_at + 1:close_at - 1], values)
            scopes.append((block.group(1), active))
            index = block.end()
        elif keyword == "end":
            if not scopes:
                raise ReadError(f"{module['path']}: 'end' outside a block")
            scopes.pop()
            index = word.end()
            if re.compile(r"\s*else\b").match(body, index):
                raise ReadError(f"{module['path']}: else branches are not read")
        elif keyword in DECLARATIONS:
            index = body.index(";", index) + 1
        elif KIT_CELL.match(keyword):
            instance = re.compile(r"\s*(\w+)\s*\(").match(body, word.end())
            if instance is None:
                raise ReadError(f"{module['path']}: cannot read the cell after {keyword}")
            open_at = instance.end() - 1
            close_at = balanced(body, open_at)
            if not re.compile(r"\s*;").match(body, close_at):
                raise ReadError(f"{module['path']}: no ';' after {instance.group(1)}")
            if all(active for _, active in scopes):
                path = ".".join([label for label, _ in scopes] + [instance.group(1)])
                cells.append({"path": path, "master": keyword,
                              "pins": connections(body[open_at + 1:close_at - 1])})
            index = body.index(";", close_at) + 1
        else:
            raise ReadError(f"{module['path']}: cannot read the statement at '{keyword}'")
    if scopes:
        raise ReadError(f"{module['path']}: a block is not closed")
    return cells


def read_groups(top_path, module_name):
    text = strip_comments(Path(top_path).read_text())
    mentions = len(re.findall(rf"\b{module_name}\b", text))
    groups = {}
    for match in re.finditer(rf"\b{module_name}\b", text):
        index = match.end()
        parameters = {}
        hash_mark = re.compile(r"\s*#\s*\(").match(text, index)
        if hash_mark:
            close_at = balanced(text, hash_mark.end() - 1)
            inside = text[hash_mark.end():close_at - 1]
            named = re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", inside)
            if not named or re.sub(r"\.(\w+)\s*\(\s*(\d+)\s*\)", "", inside).replace(",", "").strip():
                raise ReadError(f"{top_path}: parameters of {module_name} not given by name")
            parameters = {name: int(value) for name, value in named}
            index = close_at
        instance = re.compile(r"\s*(\\\S+|\w+)\s*\(").match(text, index)
        if instance is None:
            raise ReadError(f"{top_path}: cannot read the instance of {module_name} at offset {index}")
        close_at = balanced(text, instance.end() - 1)
        name = canonical(instance.group(1))
        if name in groups:
            raise ReadError(f"{top_path}: {name} is instantiated twice")
        groups[name] = {"parameters": parameters,
                        "ports": connections(text[instance.end():close_at - 1])}
    if len(groups) != mentions:
        raise ReadError(f"{top_path}: {mentions} mentions of {module_name}, {len(groups)} instances read")
    return groups


def inserted_set(group_path, top_path, settings):
    """Cells that the RTL inserts, by group and path, with the master the scan swap gives them."""
    module = read_group_module(group_path, "spare_group")
    inserted = {}
    for group, entry in read_groups(top_path, "spare_group").items():
        cells = {}
        for cell in group_cells(module, entry["parameters"]):
            master = cell["master"]
            kind = "tie" if TIE.match(master) else "gate"
            for pattern, form in settings["scan_flop_map"]:
                found = pattern.match(master)
                if found:
                    master = form % found.groups()
                    kind = "flop"
            clock = None
            if kind == "flop":
                port = cell["pins"].get("CLK")
                clock = entry["ports"].get(port) if port in module["ports"] else None
            cells[cell["path"]] = {"master": master, "kind": kind, "pins": cell["pins"], "clock": clock}
        inserted[group] = cells
    return inserted


# layout

class Layout:
    def __init__(self, path, design, lef):
        self.path = path
        self.design = design
        self.lef = lef
        self.masters = {}
        self.places = {}
        for name, component in design.components.items():
            self.masters[canonical(name)] = component["master"]
            self.places[canonical(name)] = component
        self.conns = defaultdict(list)
        self.ports_on = defaultdict(list)
        self.net_of = {}
        self.port_direction = {canonical(name): pin["direction"] for name, pin in design.pins.items()}
        self.port_net = {}
        for raw_net, net in design.nets.items():
            name = canonical(raw_net)
            for instance, pin in net["conns"]:
                if instance == "PIN":
                    self.ports_on[name].append(canonical(pin))
                    self.port_net[canonical(pin)] = name
                else:
                    self.conns[name].append((canonical(instance), pin))
                    self.net_of[(canonical(instance), pin)] = name
        missing = sorted({master for master in self.masters.values() if master not in lef.macros})
        if missing:
            raise ReadError(f"no LEF for {len(missing)} masters, first {missing[0]}")

    def direction(self, instance, pin):
        return self.lef.macros[self.masters[instance]]["pins"].get(pin)

    def signal_pins(self, instance, direction):
        macro = self.lef.macros[self.masters[instance]]
        return [pin for pin, way in macro["pins"].items()
                if way == direction and macro["uses"].get(pin) not in ("POWER", "GROUND")]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.conns[net] if self.direction(instance, pin) == "OUTPUT"]

    def input_ports(self, net):
        return [port for port in self.ports_on[net] if self.port_direction.get(port) == "INPUT"]

    def trace_back(self, net):
        """Input port that drives a net through buffers and inverters, with the inversions on the way."""
        inversions = 0
        for _ in range(TRACE_LIMIT):
            ports = self.input_ports(net)
            if ports:
                return ports[0], inversions, None
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            instance, _ = drivers[0]
            master = self.masters[instance]
            if CLOCK_GATE.match(master):
                return None, inversions, f"clock gate {instance} on the way"
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net_of.get((instance, "A"))
            else:
                return None, inversions, f"driven by {instance} ({master})"
            if net is None:
                return None, inversions, f"{instance} has an open input"
        return None, inversions, f"more than {TRACE_LIMIT} cells back"

    def box(self, instance):
        component = self.places[instance]
        if component["at"] is None:
            return None
        width, height = self.lef.macros[self.masters[instance]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        units = self.design.units
        x, y = component["at"][0] / units, component["at"][1] / units
        return (x, y, x + width, y + height)


# items

def check_groups(inserted, layout, settings, minimum):
    first = settings["spare_grid_first"]
    grid = {f"u_spare_{first + index}" for index in range(settings["spare_columns"] * settings["spare_rows"])}
    points = grid | set(settings["spare_extra"])
    report(points == set(inserted),
           f"groups: the settings give a place to each of the {len(inserted)} groups of the RTL"
           + difference(set(inserted), points))

    pattern = re.compile(settings["spare_pattern"])
    placed = defaultdict(dict)
    for name, master in layout.masters.items():
        match = pattern.match(name)
        if match:
            placed[name[:match.end() - 1]][name[match.end():]] = master
    report(set(placed) == set(inserted),
           f"groups: {len(placed)} in the layout, the {len(inserted)} of the RTL" + difference(set(inserted), set(placed)))

    wrong = []
    kinds = Counter()
    for group in sorted(set(placed) & set(inserted), key=natural):
        want = Counter(cell["master"] for cell in inserted[group].values())
        have = Counter(placed[group].values())
        kinds.update(have)
        if want != have:
            extra = have - want
            short = want - have
            wrong.append(f"{group} has " + ", ".join([f"{count} more {kind}" for kind, count in extra.items()]
                                                     + [f"{count} fewer {kind}" for kind, count in short.items()]))
            continue
        renamed = sorted(set(inserted[group]) ^ set(placed[group]))
        if renamed:
            wrong.append(f"{group} has cells of other names ({renamed[0]})")
    report(not wrong, "groups: every group holds the cells of the RTL by kind and name"
           + (f" ({len(wrong)} differ, first {wrong[0]})" if wrong else ""))
    report(len(placed) >= minimum, f"groups: {len(placed)} groups, {minimum} or more")
    print(f"INFO  cells by kind: {sum(kinds.values())} in all, "
          + ", ".join(f"{kind.split('_ASAP7')[0]} {count}" for kind, count in sorted(kinds.items())))
    return {group: cells for group, cells in placed.items() if group in inserted}


def difference(want, have):
    missing = sorted(want - have, key=natural)
    extra = sorted(have - want, key=natural)
    text = []
    if missing:
        text.append(f"{len(missing)} missing, first {missing[0]}")
    if extra:
        text.append(f"{len(extra)} extra, first {extra[0]}")
    return f" ({'; '.join(text)})" if text else ""


def group_centres(placed, layout):
    centres = {}
    for group, cells in placed.items():
        boxes = [layout.box(f"{group}.{path}") for path in cells]
        if not boxes or any(box is None for box in boxes):
            continue
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def lower_envelope(lines):
    """Lines (slope, intercept, label) that form the minimum, left to right, and the x where each hands over."""
    hull = []
    for line in sorted(lines, key=lambda item: (-item[0], item[1])):
        if hull and hull[-1][0] == line[0]:
            continue
        while len(hull) >= 2:
            first, second = hull[-2], hull[-1]
            if (line[1] - first[1]) * (first[0] - second[0]) <= (second[1] - first[1]) * (first[0] - line[0]):
                hull.pop()
            else:
                break
        hull.append(line)
    crossings = [(second[1] - first[1]) / (first[0] - second[0]) for first, second in zip(hull, hull[1:])]
    return hull, crossings


def check_coverage(placed, layout, reach):
    # Along a row the squared distance to a group is x*x plus a line in x, so the
    # nearest group changes only where the lower envelope of those lines does.
    # Between two changes the distance is convex, and the farthest site lies at
    # a row end or next to a change.
    centres = group_centres(placed, layout)
    if not placed or len(centres) != len(placed):
        report(False, f"coverage: {len(placed) - len(centres)} of {len(placed)} groups hold an unplaced cell")
        return
    units = layout.design.units
    worst = (-1.0, None)
    sites = 0
    for row in layout.design.rows:
        try:
            name, site = row[1], row[2]
            x0, y0 = float(row[3]) / units, float(row[4]) / units
            count_x, count_y = int(row[7]), int(row[9])
            step_x, step_y = float(row[11]) / units, float(row[12]) / units
            width, height = layout.lef.sites[site]
        except (IndexError, ValueError, KeyError):
            raise ReadError(f"cannot read the row '{' '.join(row[:13])}'")
        for line_index in range(count_y):
            y = y0 + line_index * step_y + height / 2
            first = x0 + width / 2
            sites += count_x
            lines = [(-2 * cx, cx * cx + (y - cy) ** 2, group) for group, (cx, cy) in centres.items()]
            hull, crossings = lower_envelope(lines)
            candidates = {0, count_x - 1}
            for crossing in crossings:
                index = int((crossing - first) // step_x) if step_x else 0
                candidates.update(value for value in (index, index + 1) if 0 <= value < count_x)
            for index in candidates:
                x = first + index * step_x
                square, group = min((x * x + slope * x + intercept, group) for slope, intercept, group in hull)
                distance = max(square, 0.0) ** 0.5
                if distance > worst[0]:
                    worst = (distance, (name, x, y, group))
    if worst[1] is None:
        report(False, "coverage: the layout has no rows")
        return
    distance, (name, x, y, group) = worst
    print(f"INFO  coverage: {sites} sites in {len(layout.design.rows)} rows, {len(centres)} group centres")
    report(distance <= reach, f"coverage: farthest site at ({x:.3f}, {y:.3f}) um in {name} is {distance:.2f} um "
           f"from {group}, limit {reach:.1f} um", name="coverage")


def check_ties(inserted, placed, layout, edits=None):
    levels = defaultdict(dict)
    tie_nets = {}
    wrong = []
    for group in sorted(placed, key=natural):
        for path, cell in inserted[group].items():
            if cell["kind"] != "tie":
                continue
            instance = f"{group}.{path}"
            outputs = layout.signal_pins(instance, "OUTPUT")
            net = layout.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
            if net is None:
                wrong.append(f"{instance} drives no net")
                continue
            levels[group][next(iter(cell["pins"].values()), None)] = net
            tie_nets[net] = (group, instance, outputs[0])

    for net, (group, instance, pin) in tie_nets.items():
        if layout.drivers(net) != [(instance, pin)] or layout.ports_on[net]:
            wrong.append(f"tie net {net} of {instance} has another driver or a port")
        outside = [load for load, pin in layout.conns[net]
                   if not load.startswith(group + ".") and not listed_on(edits, (load, pin), net)]
        if outside:
            wrong.append(f"tie net {net} of {group} reaches {outside[0]}")

    for group in sorted(placed, key=natural):
        for path, cell in inserted[group].items():
            if cell["kind"] == "tie":
                continue
            instance = f"{group}.{path}"
            pins = layout.signal_pins(instance, "INPUT") if cell["kind"] == "gate" else ["D"]
            unlisted = ", and the edit list does not name it" if edits is not None else ""
            for pin in pins:
                if edits and (instance, pin) in edits:
                    continue
                net = layout.net_of.get((instance, pin))
                if net not in tie_nets:
                    wrong.append(f"{instance} {pin} is on {net or 'no net'}, not on a tie net{unlisted}")
                elif tie_nets[net][0] != group:
                    wrong.append(f"{instance} {pin} is on the tie net of {tie_nets[net][0]}{unlisted}")
                elif net != levels[group].get(cell["pins"].get(pin)):
                    wrong.append(f"{instance} {pin} is on {tie_nets[net][1]}, not on the tie of the RTL{unlisted}")
    return tie_nets, levels, wrong


def report_ties(inserted, placed, layout, edits=None):
    tie_nets, levels, wrong = check_ties(inserted, placed, layout, edits)
    gate_pins = sum(len(layout.signal_pins(f"{group}.{path}", "INPUT"))
                    for group in placed for path, cell in inserted[group].items() if cell["kind"] == "gate")
    flop_pins = sum(1 for group in placed for cell in inserted[group].values() if cell["kind"] == "flop")
    listed = ""
    if edits is not None:
        moved = Counter(entry["kind"] for entry in edits.values() if entry["direction"] == "INPUT")
        gate_pins -= moved["gate"]
        flop_pins -= moved["flop"]
        listed = f" ({moved['gate']} gate inputs and {moved['flop']} D pins of the edit list apart)"
    report(not wrong, f"ties: {gate_pins} gate inputs and {flop_pins} flip-flop D pins on their own group's "
           f"tie net of the RTL's level{listed}, {len(tie_nets)} tie nets driven by their tie cell alone and "
           f"loading only their group" + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))
    return levels


def check_outputs(inserted, placed, layout, edits=None):
    wrong = []
    count = 0
    listed = 0
    for group in sorted(placed, key=natural):
        for path, cell in inserted[group].items():
            if cell["kind"] != "gate":
                continue
            instance = f"{group}.{path}"
            for pin in layout.signal_pins(instance, "OUTPUT"):
                if edits and (instance, pin) in edits:
                    listed += 1
                    continue
                count += 1
                net = layout.net_of.get((instance, pin))
                if net is None:
                    continue
                others = [item for item in layout.conns[net] if item != (instance, pin)]
                if others or layout.ports_on[net]:
                    wrong.append(f"{instance} {pin} drives {others[0][0] if others else layout.ports_on[net][0]}"
                                 + (", and the edit list does not name it" if edits is not None else ""))
    report(not wrong, f"outputs: {count} gate outputs open"
           + (f" ({listed} of the edit list apart)" if edits is not None else "")
           + (f" ({len(wrong)} loaded, first {wrong[0]})" if wrong else ""))


def trace_chains(layout, settings):
    scan_master = re.compile(settings["scan_masters"])
    lockup = settings["lockup_master"]
    flops = sum(1 for master in layout.masters.values() if scan_master.match(master))

    def stops(net):
        reached = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.extend(("PIN", port) for port in layout.ports_on[current] if port.startswith("scan_out["))
            for instance, pin in layout.conns[current]:
                master = layout.masters[instance]
                if pin == "SI" and scan_master.match(master):
                    reached.append((instance, pin))
                elif pin == "D" and master == lockup:
                    reached.append((instance, pin))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = layout.net_of.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return reached

    chains = []
    problems = []
    for chain in range(settings["scan_chain_count"]):
        port = f"scan_in[{chain}]"
        net = layout.port_net.get(port)
        order = []
        while True:
            if net is None:
                problems.append(f"chain {chain} breaks after {len(order)} cells")
                break
            found = stops(net)
            if found == [("PIN", f"scan_out[{chain}]")]:
                chains.append(order)
                break
            if len(found) != 1 or found[0][0] == "PIN" or len(order) > flops + 2:
                names = ", ".join(f"{item[0]} {item[1]}" for item in found[:3]) or "nothing"
                problems.append(f"chain {chain} after {order[-1] if order else port} reaches {names}")
                break
            instance, pin = found[0]
            order.append(instance)
            net = layout.net_of.get((instance, "QN" if pin == "SI" else "Q"))
        if len(chains) <= chain:
            chains.append(None)
    return chains, problems


def check_flops(inserted, placed, layout, settings):
    spares = {f"{group}.{path}": cell for group in placed for path, cell in inserted[group].items()
              if cell["kind"] == "flop"}
    clocks = {}
    wrong = []
    for instance, cell in sorted(spares.items(), key=lambda item: natural(item[0])):
        net = layout.net_of.get((instance, "CLK"))
        root, inversions, reason = layout.trace_back(net) if net else (None, 0, "CLK open")
        if cell["clock"] is None:
            wrong.append(f"{instance} has no clock port in the RTL")
        elif root != cell["clock"] or inversions % 2:
            wrong.append(f"{instance} CLK reaches {root or reason}"
                         + (f" through {inversions} inverters" if inversions % 2 else "")
                         + f", not {cell['clock']}")
        else:
            clocks[instance] = root
    domains = Counter(clocks.values())
    report(not wrong, f"flip-flops: {len(clocks)} of {len(spares)} on their RTL clock through buffers alone, "
           + ", ".join(f"{count} on {port}" for port, count in sorted(domains.items()))
           + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))

    wrong = []
    for instance in sorted(spares, key=natural):
        net = layout.net_of.get((instance, "SE"))
        root, inversions, reason = layout.trace_back(net) if net else (None, 0, "SE open")
        if root != "scan_en" or inversions % 2:
            wrong.append(f"{instance} SE reaches {root or reason}")
    report(not wrong, f"flip-flops: {len(spares) - len(wrong)} of {len(spares)} SE pins on scan_en through buffers"
           + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))

    chains, problems = trace_chains(layout, settings)
    report(not problems, f"flip-flops: {settings['scan_chain_count']} chains traced from scan_in to scan_out"
           + (f" ({len(problems)} not, first: {problems[0]})" if problems else ""))
    lockup = settings["lockup_master"]
    places = defaultdict(list)
    for chain, order in enumerate(chains):
        if order is None:
            continue
        latches = [index for index, instance in enumerate(order) if layout.masters[instance] == lockup]
        for index, instance in enumerate(order):
            if instance in spares:
                places[instance].append((chain, index, latches))
    wrong = [f"{instance} on {len(places[instance])} chains" for instance in sorted(spares, key=natural)
             if len(places[instance]) != 1]
    report(not wrong, f"flip-flops: {len(spares) - len(wrong)} of {len(spares)} spares on exactly one chain"
           + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))

    wrong = []
    sections = Counter()
    for instance, found in sorted(places.items(), key=lambda item: natural(item[0])):
        if len(found) != 1 or instance not in clocks:
            continue
        chain, index, latches = found[0]
        if clocks[instance] == "reg_clk":
            ahead = len(latches) == 1 and index < latches[0]
            if not ahead:
                wrong.append(f"{instance} is not ahead of the lockup latch of chain {chain}")
        else:
            ahead = not latches or index > latches[-1]
            if not ahead:
                wrong.append(f"{instance} is ahead of the lockup latch of chain {chain}")
        if ahead:
            sections[clocks[instance]] += 1
    report(not wrong and sum(sections.values()) == len(spares),
           f"flip-flops: {sum(sections.values())} of {len(spares)} spares in their clock's section, "
           "reg_clk ahead of the chain's lockup latch and core_clk after it ("
           + ", ".join(f"{count} {port}" for port, count in sorted(sections.items())) + ")"
           + (f"; {len(wrong)} not, first {wrong[0]}" if wrong else ""))
    return clocks, {instance: found[0][:2] for instance, found in places.items() if len(found) == 1}


# edit list

def read_edit_list(path):
    entries = {}
    problems = []
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        count += 1
        if len(fields) != 4:
            problems.append(f"line {number} has {len(fields)} fields, not 4")
            continue
        instance, pin, before, after = fields
        entry = {"line": number, "before": None if before == "-" else before,
                 "after": None if after == "-" else after}
        if entry["before"] == entry["after"]:
            problems.append(f"line {number} gives {instance} {pin} the same net in both releases")
        elif (instance, pin) in entries:
            first = entries[(instance, pin)]["line"]
            problems.append(f"line {number} names {instance} {pin} again, after line {first}")
        else:
            entries[(instance, pin)] = entry
    if not count:
        problems.append("no line names a pin")
    return entries, problems, count


def is_open(layout, key):
    # the router writes an unused output on a net of its own
    net = layout.net_of.get(key)
    return net is None or (len(layout.conns[net]) == 1 and not layout.ports_on[net])


def on_net(layout, key, net):
    return is_open(layout, key) if net is None else layout.net_of.get(key) == net


def net_text(layout, key):
    return "open" if is_open(layout, key) else layout.net_of[key]


def listed_on(edits, key, net):
    return bool(edits) and key in edits and edits[key]["after"] == net


def check_edit_lines(entries, problems, count, inserted, placed, layout, base):
    """Lines that name a signal pin of the layout, with the kind of cell and the pin's direction."""
    spares = {f"{group}.{path}": (group, cell) for group in placed for path, cell in inserted[group].items()}
    wrong = list(problems)
    edits = {}
    for (instance, pin), entry in sorted(entries.items(), key=lambda item: item[1]["line"]):
        where = f"line {entry['line']}"
        if instance not in layout.masters:
            wrong.append(f"{where}: no instance {instance} in the layout")
            continue
        direction = layout.direction(instance, pin)
        if pin not in layout.signal_pins(instance, "INPUT") + layout.signal_pins(instance, "OUTPUT"):
            wrong.append(f"{where}: {instance} ({layout.masters[instance]}) has no signal pin {pin}")
            continue
        if base is not None and base.masters.get(instance) != layout.masters[instance]:
            wrong.append(f"{where}: no {layout.masters[instance]} {instance} in the 1.4 DEF")
            continue
        group, cell = spares.get(instance, (None, None))
        kind = cell["kind"] if cell else "other"
        if kind == "tie":
            wrong.append(f"{where}: {instance} is a tie cell, whose net stays")
            continue
        if kind == "flop" and pin != "D":
            wrong.append(f"{where}: {instance} {pin}, where a spare flip-flop keeps its clock, scan enable and "
                         "chain place and only its D moves")
            continue
        edits[(instance, pin)] = dict(entry, group=group, cell=cell, kind=kind, direction=direction)
    # the list is short and written by hand, so every wrong line is named
    report(not wrong, f"edit list: {len(edits)} of {count} lines read, each naming a signal pin of the layout"
           + (f" ({len(wrong)} wrong: {'; '.join(wrong)})" if wrong else ""))
    return edits


def check_edit(edits, levels, layout):
    used = set()
    wrong = []
    spare_pins = 0
    moved = 0
    for key, entry in sorted(edits.items(), key=lambda item: item[1]["line"]):
        if entry["kind"] == "other":
            continue
        instance, pin = key
        used.add(instance)
        spare_pins += 1
        where = f"{instance} {pin} (line {entry['line']})"
        if entry["direction"] == "INPUT":
            tie = levels[entry["group"]].get(entry["cell"]["pins"].get(pin))
            if entry["before"] != tie:
                wrong.append(f"{where} is listed on {entry['before'] or '-'} in 1.4, "
                             f"not on the tie net {tie or '(none)'} of {entry['group']}")
        if on_net(layout, key, entry["after"]):
            moved += 1
        elif on_net(layout, key, entry["before"]):
            still = f"its tie net {entry['before']}" if entry["direction"] == "INPUT" else "open"
            wrong.append(f"{where} is still on {still}, not on {entry['after'] or '-'} as listed")
        else:
            wrong.append(f"{where} is on {net_text(layout, key)}, not on {entry['after'] or '-'} as listed")
    report(not wrong, f"edit list: {moved} of {spare_pins} pins of {len(used)} used spare cells on their listed "
           "nets, each input listed from its group's tie net of the RTL's level"
           + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))

    others = [(key, entry) for key, entry in sorted(edits.items(), key=lambda item: item[1]["line"])
              if entry["kind"] == "other"]
    wrong = [f"{key[0]} {key[1]} (line {entry['line']}) is on {net_text(layout, key)}, "
             f"not on {entry['after'] or '-'} as listed" for key, entry in others
             if not on_net(layout, key, entry["after"])]
    report(not wrong, f"edit list: {len(others) - len(wrong)} of {len(others)} pins of other cells on their "
           "listed nets" + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))
    return used


def check_base(edits, base):
    # a spare output is open in 1.4, on no net or on a net of its own, which
    # the list may name
    wrong = [f"{key[0]} {key[1]} (line {entry['line']}) is on {net_text(base, key)}, "
             f"not on {entry['before'] or '-'} as listed"
             for key, entry in sorted(edits.items(), key=lambda item: item[1]["line"])
             if not on_net(base, key, entry["before"])]
    wrong += [f"{key[0]} {key[1]} (line {entry['line']}) drives {entry['before']} in 1.4, where spare outputs are open"
              for key, entry in sorted(edits.items(), key=lambda item: item[1]["line"])
              if entry["kind"] != "other" and entry["direction"] == "OUTPUT" and entry["before"] is not None
              and base.net_of.get(key) == entry["before"] and not is_open(base, key)]
    report(not wrong, f"edit list: {len(edits) - len(wrong)} of {len(edits)} pins on their listed 1.4 nets "
           f"in {base.path}" + (f" ({len(wrong)} wrong, first: {wrong[0]})" if wrong else ""))


def write_list(path, inserted, placed, layout, clocks, chain_places, used=None, edit_name=None):
    units = layout.design.units
    lines = [f"# spare cells of {Path(layout.path).name}, traced by check_spares.py: instance, group, cell, "
             "lower left x and y in um, orientation, clock, scan chain and place from scan_in with lockup latches counted"]
    if used is not None:
        lines[0] += f", and use (used for a cell that {edit_name} connects, - for a free one)"
    for group in sorted(placed, key=natural):
        for cell_path in sorted(inserted[group], key=natural):
            instance = f"{group}.{cell_path}"
            component = layout.places[instance]
            x, y = (value / units for value in component["at"])
            chain, position = chain_places.get(instance, ("-", "-"))
            line = (f"{instance} {group} {component['master']} {x:.3f} {y:.3f} {component['orient']} "
                    f"{clocks.get(instance, '-')} {chain} {position}")
            if used is not None:
                line += " used" if instance in used else " -"
            lines.append(line)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"INFO  spare list: {len(lines) - 1} cells written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cell groups of a layout to the RTL and the flow settings.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings script")
    parser.add_argument("--group-rtl", required=True, help="the spare group module")
    parser.add_argument("--top-rtl", required=True, help="the top level, which instantiates the groups")
    parser.add_argument("--lef", action="append", help="kit LEF, in place of those the settings name")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a site to a group")
    parser.add_argument("--min-groups", type=int, required=True)
    parser.add_argument("--list", help="spare list to write")
    parser.add_argument("--edit", help="edit list of a metal-only change, which names the used spares")
    parser.add_argument("--base", help="DEF of the release that the edit list changes, to check its first net column")
    parser.add_argument("--known-miss", action="append", default=[], metavar="NAME=REASON",
                        help="an item that is known to fail, with its reason (coverage)")
    args = parser.parse_args()
    for entry in args.known_miss:
        name, _, reason = entry.partition("=")
        if name not in ("coverage",) or not reason:
            print(f"FAIL  cannot read the known miss '{entry}'")
            return 1
        known_misses[name] = reason
    if args.base and not args.edit:
        print("FAIL  --base needs --edit")
        return 1

    try:
        settings = read_settings(args.settings)
        inserted = inserted_set(args.group_rtl, args.top_rtl, settings)
        if not inserted:
            raise ReadError(f"{args.top_rtl}: no spare group")
        lefs = args.lef or [settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"]
        lef = lefdef.read_lefs(lefs)
        design = lefdef.read_def(args.def_file, want=("COMPONENTS", "PINS", "NETS"))
        layout = Layout(args.def_file, design, lef)
        if args.edit:
            entries, problems, count = read_edit_list(args.edit)
        base = None
        if args.base:
            base = Layout(args.base, lefdef.read_def(args.base, want=("COMPONENTS", "PINS", "NETS")), lef)
    except (OSError, ReadError, lefdef.FormatError, IndexError, ValueError, KeyError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        print("FAIL: spare groups, inputs not read")
        return 1
    print(f"INFO  RTL: {len(inserted)} groups, {sum(len(cells) for cells in inserted.values())} cells")

    try:
        placed = check_groups(inserted, layout, settings, args.min_groups)
        check_coverage(placed, layout, args.reach)
        edits = None
        if args.edit:
            edits = check_edit_lines(entries, problems, count, inserted, placed, layout, base)
        levels = report_ties(inserted, placed, layout, edits)
        check_outputs(inserted, placed, layout, edits)
        used = None
        if args.edit:
            used = check_edit(edits, levels, layout)
            if base is not None:
                check_base(edits, base)
        clocks, chain_places = check_flops(inserted, placed, layout, settings)
        if args.list:
            write_list(args.list, inserted, placed, layout, clocks, chain_places, used, Path(args.edit or "").name)
    except (OSError, ReadError, KeyError, ValueError, TypeError) as error:
        report(False, f"the check stopped: {error}")

    listed = f", {len(misses)} known misses" if misses else ""
    print(f"{'FAIL' if failures else 'PASS'}: spare groups, {len(failures)} failed{listed}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
