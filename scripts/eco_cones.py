#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and
the fan-in cones of the patched netlist that an ECO copies into a layout.
Next states are compared by simulation from random register states, which
finds a change but proves no equality; the sign-off's equivalence checks
prove the patched layout."""
import argparse
import gzip
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
BUFFER = re.compile(r"^BUFx")
CONSTANT = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def function_of(master):
    """cell function without drive strength or threshold flavour"""
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", name)


def read_functions(libraries):
    """output functions of the kit's cells, from their Liberty"""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


def read_macro_outputs(lefs):
    outputs = set()
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs.add((macro, pin))
    return outputs


class Netlist:
    def __init__(self, path, macro_outputs, functions):
        self.functions = functions
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for direction, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        statement = []
        for line in body.splitlines():
            if not statement:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "wire", "module"):
                    statement = [match.group(1), match.group(2).lstrip("\\"), ""]
                continue
            statement[2] += line
            if line.strip().endswith(");"):
                master, name, pins = statement
                connections = {}
                for pin, net in CONNECTION.findall(pins):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    elif net:
                        connections[pin] = net.lstrip("\\").strip()
                self.cells[name] = (master, connections)
                statement = []
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                is_output = pin in OUTPUT_PINS if not master.startswith("fake") else (master, pin) in macro_outputs
                if is_output:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.memo = {}

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if re.match(r"^(DFF|SDF)", master)}

    def signature(self, net):
        """values of a net under random states of the registers and ports behind it"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"eco_cones: net {current} has no driver")
            name, pin = source
            if name == "port" or self.is_leaf_cell(name):
                key = pin if name == "port" else f"{name}/{pin}"
                self.memo[current] = random.Random(key).getrandbits(PATTERNS)
                stack.pop()
                continue
            master, connections = self.cells[name]
            inputs = [(p, n) for p, n in connections.items() if p not in OUTPUT_PINS]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"eco_cones: no function for {master} pin {pin}")
            values = {p: self.memo[n] for p, n in inputs}
            self.memo[current] = eval(function, {}, {"v": values}) & MASK
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """combinational cells behind a net, up to registers, clock gates, macros and ports"""
        cells = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            name, pin = self.driver[current]
            if name == "port" or self.is_leaf_cell(name) or name in seen:
                continue
            seen.add(name)
            cells.append(name)
            for p, n in self.cells[name][1].items():
                if p not in OUTPUT_PINS:
                    pending.append(n)
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for its output pins")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty, for the cells' functions")
    parser.add_argument("--patch", required=True, help="cone list for the ECO stage")
    args = parser.parse_args()

    macro_outputs = read_macro_outputs(args.lef)
    functions = read_functions(args.lib)
    base = Netlist(args.base, macro_outputs, functions)
    patched = Netlist(args.patched, macro_outputs, functions)
    if set(base.ports) != set(patched.ports):
        raise SystemExit("eco_cones: the two netlists have different ports")

    base_registers = base.registers()
    patched_registers = patched.registers()
    removed = sorted(base_registers - patched_registers)
    added = sorted(patched_registers - base_registers)
    changed = []
    for name in sorted(base_registers & patched_registers):
        base_pins = base.cells[name][1]
        patched_pins = patched.cells[name][1]
        for pin in sorted(set(base_pins) | set(patched_pins)):
            if pin in OUTPUT_PINS:
                continue
            if pin not in base_pins or pin not in patched_pins \
                    or base.signature(base_pins[pin]) != patched.signature(patched_pins[pin]):
                changed.append((name, pin))

    # every other endpoint must be unchanged, since only register cones are copied
    others = []
    for name, (master, connections) in patched.cells.items():
        if master.startswith("fake") or master.startswith("ICG"):
            if name not in base.cells:
                others.append(name)
                continue
            for pin, net in connections.items():
                is_output = (master, pin) in macro_outputs if master.startswith("fake") else pin in OUTPUT_PINS
                base_net = base.cells[name][1].get(pin)
                if not is_output and (base_net is None or base.signature(base_net) != patched.signature(net)):
                    others.append(f"{name}/{pin}")
    for port, direction in patched.ports.items():
        if direction == "output" and base.signature(port) != patched.signature(port):
            others.append(port)
    print(f"registers: {len(base_registers)} in the base, {len(patched_registers)} patched")
    print(f"registers added: {len(added)}")
    for name in added:
        print(f"  {name}")
    print(f"registers removed: {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"register inputs changed: {len(changed)}")
    for name, pin in changed:
        print(f"  {name}/{pin}")
    if others or removed:
        for name in others:
            print(f"changed endpoint that is not a register: {name}")
        print("eco_cones: FAIL, the ECO copies register cones only")
        return 1

    # cones of the added registers and of the changed inputs
    ends = [(name, pin) for name, pin in changed]
    for name in added:
        for pin, net in patched.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                ends.append((name, pin))
    cells = []
    for name, pin in ends:
        for cell in patched.cone(patched.cells[name][1][pin]):
            if cell not in cells:
                cells.append(cell)

    # net references: a net inside the patch, or a driver that the base holds
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        name, pin = patched.driver[net]
        if name == "port":
            value = "port " + pin
        elif name in cells or name in added:
            value = "new " + net
        elif name in base.cells:
            value = f"pin {name} {pin}"
        else:
            raise SystemExit(f"eco_cones: driver {name} of {net} is neither patched in nor in the base")
        references[net] = value
        return value

    with open(args.patch, "w") as patch:
        patch.write("# generated by scripts/eco_cones.py from the base and patched netlists\n")
        for name in added:
            master, connections = patched.cells[name]
            clock = connections["CLK"]
            peers = [other for other in base_registers & patched_registers
                     if patched.cells[other][1].get("CLK") == clock]
            if not peers:
                raise SystemExit(f"eco_cones: no register of the base shares the clock of {name}")
            prefix = lambda other: len(next((i for i, (a, b) in enumerate(zip(other, name)) if a != b), min(len(other), len(name))) * "x")
            peer = max(sorted(peers), key=prefix)
            patch.write(f"register\t{name}\t{master}\t{peer}\n")
        for name in cells:
            patch.write(f"cell\t{name}\t{patched.cells[name][0]}\n")
        for name in added + cells:
            for pin, net in sorted(patched.cells[name][1].items()):
                if pin == "CLK" and name in added:
                    continue
                if pin in OUTPUT_PINS:
                    if net in patched.loads:
                        patch.write(f"drive\t{name}\t{pin}\tnew {net}\n")
                else:
                    patch.write(f"connect\t{name}\t{pin}\t{reference(net)}\n")
        for name, pin in changed:
            patch.write(f"reconnect\t{name}\t{pin}\t{reference(patched.cells[name][1][pin])}\n")
    print(f"cone cells to copy: {len(cells)}")
    for name in cells:
        print(f"  {name} {patched.cells[name][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
