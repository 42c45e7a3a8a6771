#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef

# ASAP7 cell families
FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                body = value[1:]
                kind, value = "name", (body if SIMPLE_NAME.match(body) else value)
            elif kind == "constant":
                value = re.sub(r"\s", "", value)
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.module = None
        self.inputs = set()
        self.ranges = {}
        self.cells = {}
        self.connections = {}
        self.drivers = defaultdict(list)
        self.aliases = {}
        self._module()

    # token stream
    def _line(self):
        if self.index >= len(self.tokens):
            return "end of file"
        return f"line {self.text.count(chr(10), 0, self.tokens[self.index][2]) + 1}"

    def _peek(self, offset=0):
        spot = self.index + offset
        return self.tokens[spot][:2] if spot < len(self.tokens) else (None, None)

    def _take(self, value=None, kind=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"unexpected end of file, expected {value or kind}")
        token_kind, token_value, _ = self.tokens[self.index]
        if (value is not None and token_value != value) or (kind is not None and token_kind != kind):
            raise NetlistError(f"{self._line()}: expected {value or kind}, found {token_value!r}")
        self.index += 1
        return token_value

    # statements
    def _module(self):
        self._take("module")
        self.module = self._take(kind="name")
        if self._peek()[1] == "(":
            self._take("(")
            while self._peek()[1] != ")":
                self._take()
            self._take(")")
        self._take(";")
        while True:
            kind, value = self._peek()
            if kind is None:
                raise NetlistError("no endmodule")
            if value == "endmodule":
                self._take()
                break
            if value in DECLARATIONS:
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind == "name" and value not in {"module", "reg", "always", "initial", "defparam", "specify"}:
                self._instance()
            else:
                raise NetlistError(f"{self._line()}: cannot read a statement that starts with {value!r}")
        if self.index != len(self.tokens):
            raise NetlistError(f"{self._line()}: text after endmodule (a flat netlist has one module)")

    def _range(self):
        self._take("[")
        high = int(self._take(kind="number"))
        self._take(":")
        low = int(self._take(kind="number"))
        self._take("]")
        return high, low

    def _declaration(self):
        kind = self._take()
        bits = self._range() if self._peek()[1] == "[" else None
        while True:
            name = self._take(kind="name")
            if bits is not None:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.add(name)
            elif kind in {"supply0", "supply1"}:
                self.aliases[name] = "1'b0" if kind == "supply0" else "1'b1"
            if self._take() == ";":
                break

    def _bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _expression(self):
        kind, value = self._peek()
        if value == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._take() == "}":
                    return bits
        if kind == "constant":
            self._take()
            return [value]
        if kind == "name":
            self._take()
            if self._peek()[1] != "[":
                return self._bits(value)
            self._take("[")
            high = int(self._take(kind="number"))
            if self._peek()[1] == ":":
                self._take(":")
                low = int(self._take(kind="number"))
                self._take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self._take("]")
            return [f"{value}[{high}]"]
        raise NetlistError(f"{self._line()}: cannot read the expression at {value!r}")

    def _assign(self):
        self._take("assign")
        while True:
            left = self._expression()
            self._take("=")
            right = self._expression()
            if len(left) != len(right):
                raise NetlistError(f"{self._line()}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
            if self._take() == ";":
                break

    def _instance(self):
        cell = self._take(kind="name")
        if self._peek()[1] == "#":
            raise NetlistError(f"{self._line()}: parameters on {cell} in a gate-level netlist")
        name = self._take(kind="name")
        if name in self.cells:
            raise NetlistError(f"{self._line()}: instance {name} appears twice")
        self._take("(")
        pins = {}
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take(kind="name")
            self._take("(")
            pins[pin] = self._expression() if self._peek()[1] != ")" else []
            self._take(")")
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        self.cells[name] = cell
        self.connections[name] = pins
        for pin, bits in pins.items():
            if is_output(cell, pin):
                for net in bits:
                    self.drivers[net].append((name, pin))


def is_output(cell, pin):
    if STANDARD.search(cell):
        return pin in STANDARD_OUTPUTS
    # macros name their outputs with an _out suffix
    return pin.endswith("_out")


# the spare groups' flip-flops hang on the ungated root by design, so that
# taking one into use adds no leaf to the tree; the share is also given
# without them
SPARE = re.compile(r"u_spare_[0-9]+$")
SPARE_UNIT = "spare groups"


def unit_of(instance, by_kind):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    if SPARE.match(parts[0]):
        return SPARE_UNIT
    depth = 0
    while depth < len(parts) - 2 and not parts[depth].startswith("u_"):
        depth += 1
    if by_kind:
        return re.sub(r"_(\d+|ts)$", "", parts[depth])
    return ".".join(parts[:depth + 1])


class Tracer:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.known = {}

    def source(self, net, path=()):
        if net in self.known:
            return self.known[net]
        if net in path:
            raise NetlistError(f"clock loop through {net}")
        path = path + (net,)
        netlist = self.netlist
        if net in netlist.aliases:
            result = self._from_net(netlist.aliases[net], path)
        else:
            drivers = netlist.drivers.get(net, [])
            base = net.split("[")[0]
            if len(drivers) > 1:
                raise NetlistError(f"net {net} has {len(drivers)} drivers")
            if not drivers:
                if base in netlist.inputs:
                    if net not in self.clocks:
                        raise NetlistError(f"net {net} comes from input port {base}, which is not a clock")
                    result = ("port", net)
                else:
                    raise NetlistError(f"net {net} has no driver")
            else:
                instance, pin = drivers[0]
                cell = netlist.cells[instance]
                if GATE.match(cell) and pin == "GCLK":
                    self.pin_source(instance, "CLK", path)
                    result = ("gate", instance)
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                    result = self.pin_source(instance, "A", path)
                else:
                    raise NetlistError(f"net {net} is driven by {instance} ({cell} pin {pin}), "
                                       "neither a clock gate, a buffer nor an inverter")
        self.known[net] = result
        return result

    def _from_net(self, net, path):
        if "'" in net:
            raise NetlistError(f"clock tied to {net}")
        return self.source(net, path)

    def pin_source(self, instance, pin, path):
        bits = self.netlist.connections[instance].get(pin)
        if not bits:
            raise NetlistError(f"{instance} ({self.netlist.cells[instance]}) has no net on pin {pin}")
        if len(bits) != 1:
            raise NetlistError(f"{instance} pin {pin} connects {len(bits)} bits")
        return self._from_net(bits[0], path)


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops behind a clock gate, by unit.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist, synthesized or routed")
    parser.add_argument("--clock", action="append", help="clock input port (default core_clk and reg_clk)")
    parser.add_argument("--by-kind", action="store_true", help="merge the copies of a unit (u_decimal_0, u_decimal_1)")
    parser.add_argument("--list", type=int, default=0, help="print this many ungated flip-flops")
    parser.add_argument("--gates", action="store_true", help="print the flip-flops behind each clock gate")
    args = parser.parse_args()
    clocks = set(args.clock or ["core_clk", "reg_clk"])

    try:
        with lefdef.open_text(args.netlist) as handle:
            netlist = Netlist(handle.read())
    except (OSError, UnicodeDecodeError, NetlistError, ValueError) as error:
        print(f"clock_gate_share: cannot read {args.netlist}: {error}")
        print("FAIL: netlist not read")
        return 2

    missing = sorted(clock for clock in clocks if clock not in netlist.inputs)
    if missing:
        print(f"FAIL: clock port {', '.join(missing)} is not an input of {netlist.module}")
        return 1

    tracer = Tracer(netlist, clocks)
    flops = defaultdict(int)
    gated = defaultdict(int)
    gates = defaultdict(int)
    behind = defaultdict(int)
    latches = 0
    ungated = []
    failures = []
    for instance, cell in sorted(netlist.cells.items()):
        if GATE.match(cell):
            gates[unit_of(instance, args.by_kind)] += 1
            try:
                tracer.pin_source(instance, "CLK", ())
            except NetlistError as error:
                failures.append(f"{instance} ({cell}): {error}")
            continue
        if LATCH.match(cell):
            latches += 1
            continue
        if not FLOP.match(cell):
            continue
        unit = unit_of(instance, args.by_kind)
        flops[unit] += 1
        try:
            kind, gate = tracer.pin_source(instance, "CLK", ())
        except NetlistError as error:
            failures.append(f"{instance} ({cell}): {error}")
            continue
        if kind == "gate":
            gated[unit] += 1
            behind[gate] += 1
        else:
            ungated.append(instance)

    if not flops:
        print(f"FAIL: no flip-flops found in {args.netlist}")
        return 1

    print(f"clock_gate_share: {args.netlist}")
    print(f"{'unit':28} {'flops':>7} {'gated':>7} {'share':>8} {'gates':>6}")
    for unit in sorted(set(flops) | set(gates)):
        share = 100.0 * gated[unit] / flops[unit] if flops[unit] else 0.0
        print(f"{unit:28} {flops[unit]:7d} {gated[unit]:7d} {share:7.1f}% {gates[unit]:6d}")
    total = sum(flops.values())
    total_gated = sum(gated.values())
    print(f"{'total':28} {total:7d} {total_gated:7d} {100.0 * total_gated / total:7.1f}% {sum(gates.values()):6d}")
    functional = total - flops[SPARE_UNIT]
    functional_gated = total_gated - gated[SPARE_UNIT]
    if functional:
        print(f"{'total, spare groups apart':28} {functional:7d} {functional_gated:7d} "
              f"{100.0 * functional_gated / functional:7.1f}% {sum(gates.values()):6d}")
    print(f"latches not counted: {latches}")
    for instance in ungated[:args.list]:
        print(f"  ungated {instance}")
    if args.gates:
        for gate in sorted(name for name, cell in netlist.cells.items() if GATE.match(cell)):
            print(f"  gate {gate.lstrip(chr(92))} {behind[gate]}")

    if failures:
        for line in failures[:20]:
            print(f"  untraced {line}")
        print(f"FAIL: {len(failures)} clock pins reach neither a clock gate nor a clock port")
        return 1
    print(f"PASS: every flip-flop and clock gate clock traced to a gate or to {', '.join(sorted(clocks))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
