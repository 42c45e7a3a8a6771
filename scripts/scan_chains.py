#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PASSING = (
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", 0),
    (re.compile(r"^INV\w*_ASAP7_75t_\w+$"), "A", "Y", 1),
    (re.compile(r"^DLL\w*_ASAP7_75t_\w+$"), "D", "Q", 0),
)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
SEARCH_DEPTH = 16


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path):
        text = lefdef.open_text(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if len(re.findall(r"\bmodule\b", text)) != 1:
            raise lefdef.FormatError(f"{path}: expected one flat module")
        self.parent = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.outputs = set()
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self._join(canonical(left), canonical(right))
            elif head == "output":
                self._ports(statement)
            elif head in ("module", "input", "inout", "wire", "endmodule", "supply0", "supply1"):
                continue
            else:
                match = INSTANCE.match(statement)
                if match is None:
                    continue
                master, name, body = match.group(1), canonical(match.group(2)), match.group(3)
                pins = {pin: canonical(net) for pin, net in CONNECTION.findall(body) if net}
                self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def _ports(self, statement):
        match = re.match(r"output\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        high, low, names = match.groups()
        for name in names.split(","):
            name = canonical(name)
            if high is None:
                self.outputs.add(name)
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.outputs.add(f"{name}[{index}]")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def _join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def ports_on(self, net):
        root = self.find(net)
        return [port for port in self.outputs if self.find(port) == root]


def next_stops(netlist, net, output_roots):
    """Scan inputs and scan-out ports reached from a net through buffers, inverters and lockup latches."""
    found = []
    frontier = [(netlist.find(net), 0, [])]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for root, inversions, through in frontier:
            if root in seen:
                continue
            seen.add(root)
            if root in output_roots:
                found.append(("port", output_roots[root], inversions, through))
            for instance, pin in netlist.loads.get(root, []):
                master, pins = netlist.cells[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, through))
                    continue
                for pattern, input_pin, output_pin, inverts in PASSING:
                    if pattern.match(master) and pin == input_pin and output_pin in pins:
                        following.append((netlist.find(pins[output_pin]), inversions + inverts,
                                          through + [instance]))
        frontier = following
        if not frontier:
            break
    return found


def trace(netlist, chain, output_roots):
    net = f"scan_in[{chain}]"
    flops = []
    order = []
    inversions = 0
    latches = 0
    while True:
        stops = next_stops(netlist, net, output_roots)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
            raise lefdef.FormatError(f"chain {chain} after {where} reaches {names}")
        kind, name, path_inversions, through = stops[0]
        inversions += path_inversions
        lockups = [instance for instance in through if netlist.cells[instance][0].startswith("DLL")]
        latches += len(lockups)
        order += [("lockup", instance) for instance in lockups]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise lefdef.FormatError(f"chain {chain} ends on {name}")
            return flops, inversions % 2, latches, order
        if name in flops:
            raise lefdef.FormatError(f"chain {chain} passes {name} twice")
        flops.append(name)
        order.append(("flop", name))
        master, pins = netlist.cells[name]
        if "QN" not in pins:
            raise lefdef.FormatError(f"scan flop {name} has no QN connection")
        inversions += 1
        net = pins["QN"]


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist, traced from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hex", help="write each chain's inversion and length for the testbench")
    parser.add_argument("--order", help="write each chain's flip-flops and lockup latches from scan_in to scan_out")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        output_roots = {netlist.find(port): port for port in netlist.outputs if port.startswith("scan_out[")}
        chains = [trace(netlist, chain, output_roots) for chain in range(args.chains)]
    except (OSError, lefdef.FormatError, ValueError) as error:
        print(f"scan_chains: {error}")
        print("FAIL: the chains cannot be traced")
        return 1

    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    print(f"scan_chains: {args.netlist}")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>8} {'lockups':>8}")
    for index, (flops, inverted, latches, _) in enumerate(chains):
        print(f"{index:5d} {len(flops):6d} {inverted:8d} {latches:8d}")
    lengths = [len(flops) for flops, _, _, _ in chains]
    on_chains = sum(lengths)
    print(f"scan flops: {scan_flops}, on chains: {on_chains}, lengths {min(lengths)} to {max(lengths)}")

    if args.hex:
        with open(args.hex, "w") as handle:
            for flops, inverted, _, _ in chains:
                handle.write(f"{inverted:01x}{len(flops):04x}\n")

    if args.order:
        with open(args.order, "w") as handle:
            handle.write(f"# scan chains of {Path(args.netlist).name}, traced by scan_chains.py: chain, position, kind, instance\n")
            for index, (_, _, _, order) in enumerate(chains):
                for position, (kind, name) in enumerate(order):
                    handle.write(f"{index} {position} {kind} {name}\n")

    failed = False
    if max(lengths) - min(lengths) > 1:
        print(f"FAIL: chain lengths differ by {max(lengths) - min(lengths)}")
        failed = True
    if on_chains != scan_flops:
        print(f"FAIL: {scan_flops - on_chains} scan flops are on no chain")
        failed = True
    if min(lengths) == 0:
        print("FAIL: an empty chain")
        failed = True
    if not failed:
        print("PASS: chains traced and balanced")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
