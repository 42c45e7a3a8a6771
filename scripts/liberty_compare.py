#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import sys
from collections import defaultdict

GROUPS = [("input stream", "s_axis_"), ("output stream", "m_axis_"), ("register port", "reg_"), ("scan", "scan_")]
KINDS = [("setup", "setup"), ("hold", "hold"), ("late", "clock to output, late"),
         ("early", "clock to output, early")]
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = found.end()
        comment, string, punctuation, _, word = found.groups()
        if comment or _:
            continue
        yield string[1:-1] if string is not None else punctuation or word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = tokens(text)
    root = Group("root", [])
    stack = [root]
    pending = []
    for token in stream:
        if token == "}":
            if pending:
                raise LibertyError(f"statement cut short before '}}': {pending}")
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced '}'")
            continue
        if token == ";":
            if pending:
                raise LibertyError(f"unparsed statement: {pending}")
            continue
        pending.append(token)
        if token == ":" and len(pending) == 2:
            value = []
            for word in stream:
                if word == ";":
                    break
                if word == "}":
                    raise LibertyError(f"attribute {pending[0]} without ';'")
                value.append(word)
            stack[-1].attributes[pending[0]] = " ".join(value)
            pending = []
        elif token == "(" and len(pending) == 2:
            args = []
            for word in stream:
                if word == ")":
                    break
                if word != ",":
                    args.append(word)
            follower = next(stream, None)
            if follower == "{":
                group = Group(pending[0], args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif follower == ";" or follower == "}":
                stack[-1].complex[pending[0]].append(args)
                if follower == "}":
                    stack.pop()
            else:
                raise LibertyError(f"unparsed statement after {pending[0]}(...): {follower}")
            pending = []
    if len(stack) != 1 or pending:
        raise LibertyError("the file ends inside a group")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise LibertyError(f"table template {group.args[0]} is not defined")
        self.variables = []
        self.axes = []
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}") if template else None
            if variable is None:
                break
            axis = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
            if not axis:
                raise LibertyError(f"table {group.kind} has no index_{index}")
            self.variables.append(variable)
            self.axes.append(numbers(axis[0]))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        self.values = [numbers([row]) for row in rows[0]]
        if len(self.axes) == 2 and (len(self.values) != len(self.axes[0])
                                    or any(len(row) != len(self.axes[1]) for row in self.values)):
            raise LibertyError(f"table {group.kind} does not match its axes")

    def at(self, point):
        def locate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

        coordinates = [point[variable] for variable in self.variables]
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            low, high, weight = locate(self.axes[0], coordinates[0])
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[low] + weight * (row[high] - row[low])
        row_low, row_high, row_weight = locate(self.axes[0], coordinates[0])
        column_low, column_high, column_weight = locate(self.axes[1], coordinates[1])

        def along(row):
            return self.values[row][column_low] + column_weight * (
                self.values[row][column_high] - self.values[row][column_low])

        return along(row_low) + row_weight * (along(row_high) - along(row_low))


def model_arcs(path, cell_name):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"no cell {cell_name} in {path}")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            found = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if found:
                arc, edge = found.group(1), found.group(2)
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in ("rising_edge", "falling_edge"):
                arc = "early" if "sdf_cond" in timing.attributes else "late"
                edge = kind.split("_")[0]
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            clock_edge = "rise" if edge.startswith("ris") else "fall"
            for data_edge, table_name in tables.items():
                groups = timing.find(table_name)
                if groups:
                    arcs[(arc, name, data_edge, clock, clock_edge)] = Table(groups[0], templates)
    return arcs, capacitance


def read_layout(path):
    rows = []
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("setup", "hold", "late", "early") and len(fields) == 7:
                kind, name, edge, clock, clock_edge, value, load = fields
                rows.append((kind, name, edge, clock, clock_edge, float(value), float(load) if load else 0.0))
            else:
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ports or not rows:
        raise LibertyError(f"{path} holds no ports or no arcs")
    return ports, rows


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="Timing model arcs against the layout's own timing.")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIBERTY", "LAYOUT"),
                        required=True, help="corner name, its Liberty and the layout's arcs from liberty_compare.tcl")
    parser.add_argument("--cell", default="galeforce_pce")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--limit-fraction", type=float, default=0.01)
    parser.add_argument("--table", required=True, help="text table of the differences by group")
    args = parser.parse_args()

    print(f"liberty_compare: an arc fails where model and layout differ by more than {args.limit_ps:g} ps "
          f"and by more than {100 * args.limit_fraction:g}% of the layout's value (both must be exceeded)")
    print("liberty_compare: clock and data ports have ideal edges and the outputs carry the constraints' "
          "loads; checks are compared with the derates of the mode, delays without them")
    failures = []
    lines = []
    header = (f"{'corner':6} {'group':14} {'arc':22} {'arcs':>5} {'model, ps':>17} {'layout, ps':>17} "
              f"{'worst diff':>10}  {'at':28} fails")
    lines.append(header)
    lines.append("-" * len(header))
    for corner, liberty, layout in args.corner:
        try:
            arcs, capacitance = model_arcs(liberty, args.cell)
            ports, rows = read_layout(layout)
        except (OSError, ValueError, LibertyError) as error:
            print(f"liberty_compare: FAIL, cannot read {corner}: {error}")
            return 2
        ungrouped = sorted(name for name in ports if group_of(name) is None)
        if ungrouped:
            print(f"liberty_compare: FAIL, ports outside the interface groups: {' '.join(ungrouped[:5])}")
            return 2

        results = defaultdict(list)
        seen = set()
        for kind, name, edge, clock, clock_edge, value, load in rows:
            key = (kind, name, edge, clock, clock_edge)
            seen.add(key)
            group = group_of(name)
            table = arcs.get(key)
            if table is None:
                failures.append(f"{corner} {kind} {name} {edge} on {clock} {clock_edge}: no arc in the model, "
                                f"layout {value:.1f} ps")
                results[(group, kind)].append((name, None, value, True))
                continue
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0,
                     "total_output_net_capacitance": load + capacitance.get(name, 0.0)}
            missing = [variable for variable in table.variables if variable not in point]
            if missing:
                print(f"liberty_compare: FAIL, unknown table variable {missing[0]} at {name}")
                return 2
            model = table.at(point)
            difference = model - value
            failed = abs(difference) > args.limit_ps and abs(difference) > args.limit_fraction * abs(value)
            if failed:
                failures.append(f"{corner} {kind} {name} {edge} on {clock} {clock_edge}: model {model:.1f} ps, "
                                f"layout {value:.1f} ps, difference {difference:+.1f} ps")
            results[(group, kind)].append((name, model, value, failed))

        # arcs of the model that the layout does not have
        for key in sorted(arcs):
            kind, name = key[0], key[1]
            if name in ports and key not in seen:
                failures.append(f"{corner} {kind} {name} {key[2]} on {key[3]} {key[4]}: the model has an arc "
                                f"that no path of the layout gives")
                results[(group_of(name), kind)].append((name, None, None, True))

        for group, _ in GROUPS:
            for kind, label in KINDS:
                entries = results.get((group, kind), [])
                if not entries:
                    lines.append(f"{corner:6} {group:14} {label:22} {0:5} {'-':>17} {'-':>17} {'-':>10}  "
                                 f"{'no arc on either side':28} 0")
                    continue
                models = [entry[1] for entry in entries if entry[1] is not None]
                layouts = [entry[2] for entry in entries if entry[2] is not None]
                compared = [entry for entry in entries if entry[1] is not None and entry[2] is not None]
                worst = max(compared, key=lambda entry: abs(entry[1] - entry[2]), default=None)
                span = lambda values: f"{min(values):7.1f} to {max(values):7.1f}" if values else "-"
                lines.append(f"{corner:6} {group:14} {label:22} {len(entries):5} {span(models):>17} "
                             f"{span(layouts):>17} "
                             f"{(f'{worst[1] - worst[2]:+.1f}' if worst else '-'):>10}  "
                             f"{(worst[0] if worst else '-'):28} {sum(entry[3] for entry in entries)}")

    lines.append("")
    lines.append(f"An arc fails where the model and the layout differ by more than {args.limit_ps:g} ps and by "
                 f"more than {100 * args.limit_fraction:g}% of the layout's value. Ports are driven with ideal "
                 f"edges on data and clock, outputs carry the loads of the constraints, setup and hold include "
                 f"the mode's derates and clock-to-output arcs none, as the model holds them.")
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-2]))
    for line in failures[:20]:
        print(f"  {line}")
    if failures:
        print(f"FAIL: {len(failures)} arcs of the model differ from the layout")
        return 1
    print(f"PASS: every arc of the four interface groups within the limit, table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
