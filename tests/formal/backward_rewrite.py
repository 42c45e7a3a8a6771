#!/usr/bin/env python3
# usage: backward_rewrite.py NETLIST.json MODULE LEMMA [--offset N] [--high-bound N]
# exit 0 proved, 2 disproved, 1 not decided
import argparse
import json
import sys
import time

TEN_16 = 10000000000000000
TEN_32 = 100000000000000000000000000000000


class Undecided(Exception):
    pass


# multilinear polynomials over the integers, keyed by frozensets of bit ids
class Polynomial:
    def __init__(self, modulus=None):
        self.modulus = modulus
        self.terms = {}
        self.index = {}

    def add(self, monomial, value):
        value = self.terms.get(monomial, 0) + value
        if self.modulus:
            value %= self.modulus
        if value:
            if monomial not in self.terms:
                for variable in monomial:
                    self.index.setdefault(variable, set()).add(monomial)
            self.terms[monomial] = value
        elif monomial in self.terms:
            del self.terms[monomial]
            for variable in monomial:
                self.index[variable].discard(monomial)

    def holds(self, variable):
        return bool(self.index.get(variable))

    # a product whose factor is a multiple of FREEZE is left as it stands
    def substitute(self, variable, replacement, freeze=None):
        kept = set()
        for monomial in self.index.pop(variable, set()):
            if freeze and len(monomial) > 1 and self.terms[monomial] % freeze == 0:
                kept.add(monomial)
                continue
            value = self.terms.pop(monomial)
            rest = monomial - {variable}
            for other in rest:
                self.index[other].discard(monomial)
            for part, factor in replacement.items():
                self.add(rest | part, value * factor)
        if kept:
            self.index[variable] = kept

    def linear_in(self, variable):
        monomials = self.index.get(variable, set())
        if any(len(monomial) != 1 for monomial in monomials):
            raise Undecided(f"bit {variable} enters a product")
        return self.terms.get(frozenset([variable]), 0)


# small polynomials of one gate, as plain dicts
def constant(value):
    return {frozenset(): value} if value else {}


def literal(bit):
    if bit == "0":
        return {}
    if bit == "1":
        return constant(1)
    if isinstance(bit, int):
        return {frozenset([bit]): 1}
    raise Undecided(f"undefined bit {bit!r} in the cone")


def plus(*polynomials):
    result = {}
    for polynomial in polynomials:
        for monomial, value in polynomial.items():
            result[monomial] = result.get(monomial, 0) + value
    return {monomial: value for monomial, value in result.items() if value}


def times(left, right):
    result = {}
    for first, first_value in left.items():
        for second, second_value in right.items():
            monomial = first | second
            result[monomial] = result.get(monomial, 0) + first_value * second_value
    return {monomial: value for monomial, value in result.items() if value}


def scaled(polynomial, factor):
    return {monomial: value * factor for monomial, value in polynomial.items()}


def negated(polynomial):
    return plus(constant(1), scaled(polynomial, -1))


def gate_polynomial(kind, a, b=None, s=None):
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return negated(a)
    if kind == "$_AND_":
        return times(a, b)
    if kind == "$_NAND_":
        return negated(times(a, b))
    if kind == "$_OR_":
        return plus(a, b, scaled(times(a, b), -1))
    if kind == "$_NOR_":
        return negated(plus(a, b, scaled(times(a, b), -1)))
    if kind == "$_XOR_":
        return plus(a, b, scaled(times(a, b), -2))
    if kind == "$_XNOR_":
        return negated(plus(a, b, scaled(times(a, b), -2)))
    if kind == "$_ANDNOT_":
        return times(a, negated(b))
    if kind == "$_ORNOT_":
        inverse = negated(b)
        return plus(a, inverse, scaled(times(a, inverse), -1))
    if kind == "$_MUX_":
        return plus(a, times(s, plus(b, scaled(a, -1))))
    raise Undecided(f"no rule for cell type {kind}")


def majority(a, b, c):
    return plus(times(a, b), times(a, c), times(b, c), scaled(times(times(a, b), c), -2))


class Netlist:
    def __init__(self, path, module):
        with open(path) as handle:
            design = json.load(handle)
        if module not in design["modules"]:
            raise Undecided(f"module {module} not in {path}")
        body = design["modules"][module]
        self.cells = body["cells"]
        self.names = {}
        for name, net in body["netnames"].items():
            if not net.get("hide_name"):
                self.names[name] = net["bits"]
        self.driver = {}
        self.registers = {}
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            is_register = "Q" in cell["connections"] and "D" in cell["connections"]
            for port, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if directions[port] == "output":
                        self.driver[bit] = (name, port, position)
                        if is_register and port == "Q":
                            self.registers[bit] = cell["connections"]["D"][position]
        self.inputs = {}
        self.outputs = {}
        for port_name, port in body["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = port_name
            else:
                self.outputs[port_name] = port["bits"]

    def register_bits(self, name, side):
        if name not in self.names:
            raise Undecided(f"no register {name}")
        # a bit that optimization found constant stands for itself on both sides
        bits = self.names[name]
        for bit in bits:
            if isinstance(bit, int) and bit not in self.registers:
                raise Undecided(f"{name} is not a register output")
        if side == "Q":
            return list(bits)
        return [self.registers[bit] if isinstance(bit, int) else bit for bit in bits]

    def sources(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    if isinstance(bit, int) and bit in self.driver and bit not in self.registers:
                        yield self.driver[bit][0]

    # cells that the roots depend on, each after the cells it reads
    def cone(self, roots):
        order = []
        state = {}
        for root in roots:
            if root not in self.driver or root in self.registers:
                continue
            first = self.driver[root][0]
            if first in state:
                continue
            state[first] = False
            stack = [(first, self.sources(first))]
            while stack:
                name, pending = stack[-1]
                for source in pending:
                    if source not in state:
                        state[source] = False
                        stack.append((source, self.sources(source)))
                        break
                else:
                    stack.pop()
                    state[name] = True
                    order.append(name)
        return order


def word(bits, factor=1):
    result = {}
    for position, bit in enumerate(bits):
        result = plus(result, scaled(literal(bit), factor << position))
    return result


def rewrite(netlist, polynomial, roots, freeze=None):
    cells = netlist.cone(roots)
    largest = len(polynomial.terms)
    for name in reversed(cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        ports = cell["connections"]
        if kind == "$fa":
            for a, b, c, carry, total in zip(ports["A"], ports["B"], ports["C"], ports["X"], ports["Y"]):
                if not isinstance(carry, int) or not isinstance(total, int):
                    raise Undecided(f"full adder {name} has a constant output")
                polynomial.substitute(total, plus(literal(a), literal(b), literal(c), scaled(literal(carry), -2)),
                                      freeze)
                polynomial.substitute(carry, majority(literal(a), literal(b), literal(c)), freeze)
        elif kind == "$add":
            parameters = cell["parameters"]
            if int(str(parameters["A_SIGNED"]), 2) or int(str(parameters["B_SIGNED"]), 2):
                raise Undecided(f"signed adder {name}")
            if not polynomial.modulus:
                raise Undecided(f"adder {name} in an exact lemma")
            width = len(ports["Y"])
            factor = polynomial.linear_in(ports["Y"][0])
            for position, bit in enumerate(ports["Y"]):
                if (polynomial.linear_in(bit) - (factor << position)) % polynomial.modulus:
                    raise Undecided(f"adder {name} is not read as one word")
            if (factor << width) % polynomial.modulus:
                raise Undecided(f"adder {name} is narrower than the modulus")
            for bit in ports["Y"]:
                polynomial.substitute(bit, {})
            total = plus(word(ports["A"][:width], factor), word(ports["B"][:width], factor))
            for monomial, value in total.items():
                polynomial.add(monomial, value)
        else:
            if set(ports) - {"A", "B", "S", "Y"} or any(len(bits) != 1 for bits in ports.values()):
                raise Undecided(f"no rule for cell {name} of type {kind}")
            connection = {port: bits[0] for port, bits in ports.items()}
            if not polynomial.holds(connection["Y"]):
                continue
            replacement = gate_polynomial(
                kind, literal(connection["A"]),
                literal(connection["B"]) if "B" in connection else None,
                literal(connection["S"]) if "S" in connection else None)
            polynomial.substitute(connection["Y"], replacement, freeze)
        largest = max(largest, len(polynomial.terms))
    return cells, largest


# largest value of a sum of products of bits, by trying every assignment of each connected group
def largest_value(terms, limit=20):
    groups = []
    for monomial, value in terms.items():
        joined = [group for group in groups if group[0] & monomial]
        merged = (set(monomial), {monomial: value})
        for group in joined:
            merged[0].update(group[0])
            merged[1].update(group[1])
            groups.remove(group)
        groups.append(merged)
    total = 0
    for variables, group_terms in groups:
        if all(value <= 0 for value in group_terms.values()):
            continue
        if len(variables) > limit:
            return None
        order = sorted(variables)
        best = 0
        for assignment in range(1 << len(order)):
            ones = {bit for position, bit in enumerate(order) if assignment >> position & 1}
            best = max(best, sum(value for monomial, value in group_terms.items() if monomial <= ones))
        total += best
    return total


# stage of a register from its name: desc_ 0, s1_ to s8_, out_ 9, the valid chain apart
def stage_of(name):
    if name.startswith("desc_"):
        return 0
    if len(name) > 3 and name[0] == "s" and name[1].isdigit() and name[2] == "_":
        return int(name[1])
    if name.startswith("out_"):
        return 9
    return None


def check_stages(netlist, module_inputs):
    # the valid chain's bits keep that name beside their aliases (out_valid)
    owner = {}
    for name, bits in sorted(netlist.names.items(), key=lambda item: item[0] == "valid"):
        if name == "valid" or stage_of(name) is not None:
            for bit in bits:
                if bit in netlist.registers:
                    owner[bit] = name
    leaves = {}

    def leaf_names(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in netlist.registers:
            return frozenset([owner.get(bit, f"bit {bit}")])
        if bit not in netlist.driver:
            return frozenset([module_inputs.get(bit, f"bit {bit}")])
        if bit in leaves:
            return leaves[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            cell = netlist.cells[netlist.driver[top][0]]
            sources = [source for port, bits in cell["connections"].items()
                       if cell["port_directions"][port] == "input" for source in bits]
            waiting = [source for source in sources if isinstance(source, int) and source in netlist.driver
                       and source not in netlist.registers and source not in leaves]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            found = set()
            for source in sources:
                found |= leaf_names(source)
            for output_bits in (bits for port, bits in cell["connections"].items()
                                if cell["port_directions"][port] == "output"):
                for output in output_bits:
                    leaves[output] = frozenset(found)
        return leaves[bit]

    faults = set()
    changed_readers = {"s7_sum": {"s8_sum", "s8_carry"}, "s7_carry": {"s8_sum", "s8_carry"},
                       "s8_sum": {"out_value"}, "s8_carry": {"out_value"}}
    clock = {bit for bit, name in module_inputs.items() if name == "clk"}
    for name, cell in netlist.cells.items():
        ports = cell["connections"]
        if "Q" not in ports or "D" not in ports:
            continue
        for position, q in enumerate(ports["Q"]):
            register = owner.get(q)
            if register is None:
                faults.add(f"register bit {describe(netlist, frozenset([q]))} has no stage")
                continue
            if set(ports.get("C", ports.get("CLK", []))) - clock:
                faults.add(f"{register} is not clocked by clk")
            data = leaf_names(ports["D"][position])
            enable = leaf_names(ports["E"][position]) if "E" in ports else frozenset()
            stage = stage_of(register)
            if register == "valid":
                allowed = {"valid", "in_valid", "rst_n"}
            elif stage == 0:
                allowed = set(module_inputs.values())
            elif stage == 1:
                allowed = set(module_inputs.values()) | {other for other in owner.values() if stage_of(other) == 0}
            else:
                allowed = {other for other in owner.values() if stage_of(other) == stage - 1}
            for leaf in data - allowed:
                faults.add(f"{register} reads {leaf}")
            for leaf in enable - {"valid", "in_valid", "scan_en"}:
                faults.add(f"the load of {register} depends on {leaf}")
            for source, readers in changed_readers.items():
                if source in data and register not in readers:
                    faults.add(f"{register} reads {source}")
    for name, bits in netlist.outputs.items():
        for bit in bits:
            if owner.get(bit) not in ("valid", name) and isinstance(bit, int):
                faults.add(f"output {name} is not a register of stage 9")
    return sorted(faults)


# bit names for a report, register names before their aliases
def describe(netlist, monomial):
    names = {}
    for name, bits in sorted(netlist.names.items(), key=lambda item: stage_of(item[0]) is not None):
        for position, bit in enumerate(bits):
            names[bit] = f"{name}[{position}]"
    return "*".join(sorted(names.get(bit, f"bit {bit}") for bit in monomial)) or "1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("lemma", choices=["stages", "low", "full", "round"])
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--high-bound", type=int, default=TEN_16)
    options = parser.parse_args()
    start = time.time()
    netlist = Netlist(options.netlist, options.module)

    if options.lemma == "stages":
        faults = check_stages(netlist, netlist.inputs)
        for fault in faults[:20]:
            print(f"  {fault}")
        registers = len(netlist.registers)
        print(f"{options.module} stages: {registers} register bits, {len(faults)} faults, {time.time() - start:.1f} s")
        if faults:
            print(f"{options.module} stages: DISPROVED")
            return 2
        print(f"{options.module} stages: PROVED")
        return 0

    # left side: the stored sum and carry words, or the result word, as loaded
    if options.lemma == "low":
        width = 107
        modulus = None
        outputs = netlist.register_bits("s7_sum", "D") + netlist.register_bits("s7_carry", "D")
        left = plus(word(netlist.register_bits("s7_sum", "D")), word(netlist.register_bits("s7_carry", "D")))
        group = netlist.register_bits("s6_group", "Q")
        right = plus(word(group[:54]), word(group[54:], TEN_16))
    elif options.lemma == "full":
        width = 128
        modulus = 1 << width
        outputs = netlist.register_bits("s8_sum", "D") + netlist.register_bits("s8_carry", "D")
        left = plus(word(netlist.register_bits("s8_sum", "D")), word(netlist.register_bits("s8_carry", "D")))
        right = plus(word(netlist.register_bits("s7_sum", "Q")), word(netlist.register_bits("s7_carry", "Q")),
                     word(netlist.register_bits("s7_top", "Q"), TEN_32), constant(-options.offset))
    else:
        width = 128
        modulus = 1 << width
        outputs = netlist.register_bits("out_value", "D")
        left = word(outputs)
        minus = literal(netlist.register_bits("s8_minus", "Q")[0])
        stored = plus(word(netlist.register_bits("s8_sum", "Q")), word(netlist.register_bits("s8_carry", "Q")),
                      literal(netlist.register_bits("s8_round_up", "Q")[0]))
        right = times(plus(constant(1), scaled(minus, -2)), stored)

    polynomial = Polynomial(modulus)
    for monomial, value in left.items():
        polynomial.add(monomial, value)
    freeze = None if modulus else 1 << width
    roots = [bit for bit in outputs if isinstance(bit, int)]
    cells, largest = rewrite(netlist, polynomial, roots, freeze)
    for monomial, value in right.items():
        polynomial.add(monomial, -value)

    # what is left: the offset, and in an exact lemma products that are multiples of 2^width
    residual = dict(polynomial.terms)
    offset = residual.pop(frozenset(), 0) if options.lemma == "low" else 0
    frozen = {}
    if freeze:
        frozen = {monomial: value for monomial, value in residual.items()
                  if len(monomial) > 1 and value % freeze == 0}
    failures = {monomial: value for monomial, value in residual.items() if monomial not in frozen}
    elapsed = time.time() - start
    print(f"{options.module} {options.lemma}: {len(cells)} cells rewritten, at most {largest} terms, "
          f"{len(frozen)} products held at multiples of 2^{width}, {elapsed:.1f} s")
    if failures:
        for monomial, value in sorted(failures.items(), key=lambda item: sorted(item[0]))[:12]:
            print(f"  residual {value:+d} * {describe(netlist, monomial)}")
        print(f"{options.module} {options.lemma}: DISPROVED, {len(failures)} residual terms")
        return 2
    if options.lemma == "low":
        # the held products are never positive and the sum is never negative, so under the
        # bound they are zero and the stored words add up to the sum itself
        ceiling = largest_value(frozen)
        if ceiling is None:
            raise Undecided("the held products are too large to bound")
        if ceiling > 0:
            print(f"{options.module} low: DISPROVED, the held products can reach {ceiling}")
            return 2
        largest_sum = (1 << 54) - 1 + (options.high_bound - 1) * TEN_16 + offset
        print(f"{options.module} low: offset {offset}, largest sum {largest_sum} "
              f"with the high group below {options.high_bound}")
        if largest_sum >= 1 << width:
            print(f"{options.module} low: DISPROVED, the sum can reach 2^{width}")
            return 2
        print(f"offset={offset}")
    print(f"{options.module} {options.lemma}: PROVED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Undecided as reason:
        print(f"not decided: {reason}")
        sys.exit(1)
