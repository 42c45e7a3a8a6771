#!/usr/bin/env python3
"""Route the nets of a metal-only edit with every other wire held.

hold: from the patched DEF of the base layout, write a scratch DEF in which
every net outside the edit list is a special net whose wiring is the same
shapes as special wires. The router treats special wiring as fixed, so in the
scratch design it can route the edited nets alone and must keep clear of
every other wire and via.

route-check: check that the router left the held wiring as it was, and
write the edited nets' new wiring for the stage to add to the patched
database.

compare: check the final DEF against the base stage's: every net outside the
edit as the base has it, the edited nets as the router left them.
"""
import argparse
import re
import sys

from lefdef import read_lefs


def net_statements(lines, start, end):
    """(name, text) of each statement between the section's header and END"""
    statements = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                raise SystemExit(f"held_wiring: unparsed statement: {text[:120]!r}")
            statements.append((match.group(1), text))
            current = []
    if current:
        raise SystemExit("held_wiring: a statement has no end")
    return statements


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(SPECIALNETS|NETS|NONDEFAULTRULES|VIAS) (\d+) ;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (SPECIALNETS|NETS|NONDEFAULTRULES|VIAS)\s*$", line)
        if match:
            found[match.group(1)][1] = index
    for name in ("SPECIALNETS", "NETS"):
        if name not in found or found[name][1] is None:
            raise SystemExit(f"held_wiring: the DEF has no complete {name} section")
    return found


def unescape(name):
    return name.replace("\\", "")


def split_net(text):
    """header tokens (name, connections, USE) and the routing tokens"""
    tokens = text.replace(";", " ; ").split()
    if tokens[-1] != ";":
        raise SystemExit(f"held_wiring: statement without end: {text[:120]!r}")
    tokens = tokens[:-1]
    header = []
    routing = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                routing = tokens[index + 2:]
                break
            if keyword == "NONDEFAULTRULE":
                index += 3
                continue
            if keyword == "USE":
                header += tokens[index:index + 3]
                index += 3
                continue
            raise SystemExit(f"held_wiring: net keyword + {keyword} is not handled: {text[:120]!r}")
        header.append(token)
        index += 1
    return header, routing


def special_wiring(routing, widths, name):
    """special wiring lines for one net's regular wiring"""
    paths = []
    current = []
    for token in routing:
        if token == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(token)
    if current:
        paths.append(current)
    out = []
    for path in paths:
        layer = path[0]
        if layer not in widths:
            raise SystemExit(f"held_wiring: net {name} has wiring on {layer}, which has no width")
        width = widths[layer]
        index = 1
        if index < len(path) and path[index] == "TAPER":
            index += 1
        points = []
        via_seen = False
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                if via_seen:
                    raise SystemExit(f"held_wiring: net {name} continues a path after a via")
                x = values[0]
                y = values[1]
                if x == "*":
                    x = points[-1][0]
                if y == "*":
                    y = points[-1][1]
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((int(x), int(y), extension))
                index = close + 1
            elif token == "RECT":
                close = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
                x, y = points[-1][0], points[-1][1]
                out += rect_paths(layer, x + dx1, y + dy1, x + dx2, y + dy2)
                index = close + 1
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                raise SystemExit(f"held_wiring: net {name} has {token}, which is not handled")
            else:
                if not points:
                    raise SystemExit(f"held_wiring: net {name} has a via without a point")
                x, y = points[-1][0], points[-1][1]
                out.append(f"{layer} 0 ( {x} {y} ) {token}")
                via_seen = True
                index += 1
                if index < len(path) and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise SystemExit(f"held_wiring: net {name} has a rotated via")
        for first, second in zip(points, points[1:]):
            out.append(f"{layer} {width} ( {first[0]} {first[1]} {first[2]} ) ( {second[0]} {second[1]} {second[2]} )")
    return out


def rect_paths(layer, x1, y1, x2, y2):
    """a rectangle as special paths with flush ends"""
    x1, x2 = min(x1, x2), max(x1, x2)
    y1, y2 = min(y1, y2), max(y1, y2)
    width = x2 - x1
    height = y2 - y1
    if height % 2 == 0:
        middle = (y1 + y2) // 2
        return [f"{layer} {height} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )"]
    if width % 2 == 0:
        middle = (x1 + x2) // 2
        return [f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )"]
    # odd both ways: two overlapping halves one unit apart
    return rect_paths(layer, x1, y1, x2, y2 - 1) + rect_paths(layer, x1, y1 + 1, x2, y2)


def read_nets(path):
    """the nets to route, one name a line, as the edit stage wrote them"""
    nets = set()
    for line in open(path):
        words = line.split()
        if len(words) > 1:
            raise SystemExit(f"held_wiring: net list line with {len(words)} fields: {line.strip()}")
        nets.update(words)
    if not nets:
        raise SystemExit("held_wiring: the net list is empty")
    return nets


def hold(args):
    lef = read_lefs([args.tech_lef])
    widths = {}
    for name, layer in lef.layers.items():
        if layer["type"] == "ROUTING" and layer["width"]:
            widths[name] = int(round(layer["width"] * args.dbu))
    edited = read_nets(args.nets)
    lines = open(args.patched).readlines()
    found = sections(lines)
    special_start, special_end = found["SPECIALNETS"]
    nets_start, nets_end = found["NETS"]
    if not special_end < nets_start:
        raise SystemExit("held_wiring: SPECIALNETS must come before NETS")
    statements = net_statements(lines, nets_start, nets_end)
    names = {unescape(name) for name, _ in statements}
    missing = sorted(edited - names)
    if missing:
        raise SystemExit(f"held_wiring: edited nets missing from the DEF: {', '.join(missing)}")

    held = []
    kept = []
    shapes = 0
    for name, text in statements:
        if unescape(name) in edited:
            if re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", text):
                raise SystemExit(f"held_wiring: edited net {name} still has wiring in the patched DEF")
            kept.append(text)
            continue
        header, routing = split_net(text)
        wiring = special_wiring(routing, widths, name) if routing else []
        shapes += len(wiring)
        statement = "    " + " ".join(header)
        if wiring:
            statement += "\n      + ROUTED " + wiring[0]
            statement += "".join(f"\n      NEW {line}" for line in wiring[1:])
        held.append(statement + " ;\n")

    special = net_statements(lines, special_start, special_end)
    with open(args.output, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held)
        out.write("END SPECIALNETS\n")
        out.writelines(lines[special_end + 1:nets_start])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[nets_end:])
    print(f"held: {len(held)} nets with {shapes} wires and vias as special wiring; "
          f"routed: {len(kept)} edited nets")
    return 0


def statements_of(path):
    lines = open(path).readlines()
    found = sections(lines)
    return (dict((unescape(name), text) for name, text in net_statements(lines, *found["NETS"])),
            dict((unescape(name), text) for name, text in net_statements(lines, *found["SPECIALNETS"])))


def routing_of(text):
    """the routing tokens of a net statement, empty when it has none"""
    parts = re.split(r"\+\s+ROUTED\b", text, maxsplit=1)
    return parts[1].replace(";", " ").split() if len(parts) > 1 else []


def route_check(args):
    """the held wiring unchanged by routing, and the edited nets' new wiring"""
    edited = read_nets(args.nets)
    routed_nets, routed_special = statements_of(args.routed)
    held_nets, held_special = statements_of(args.held)
    failures = []
    for name in sorted(edited):
        if name not in routed_nets:
            failures.append(f"edited net {name} is missing from the routed scratch DEF")
        elif not routing_of(routed_nets[name]):
            failures.append(f"edited net {name} has no wiring after routing")
    if sorted(routed_special) != sorted(held_special):
        failures.append("the routed scratch DEF has other special nets than the held one")
    changed = [name for name in held_special if routed_special.get(name) != held_special[name]]
    if changed:
        failures.append(f"{len(changed)} held nets changed in routing, first {', '.join(sorted(changed)[:5])}")
    extra = sorted(set(routed_nets) - edited)
    if extra:
        failures.append(f"the routed scratch DEF has nets outside the edit list: {', '.join(extra[:5])}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    with open(args.output, "w") as out:
        for name in sorted(edited):
            out.write(name + "\t" + " ".join(routing_of(routed_nets[name])) + "\n")
    print(f"routed: {len(edited)} edited nets written to {args.output}; "
          f"held nets unchanged in routing: {len(held_special)}")
    return 0


def compare(args):
    """the final layout against the base: edited nets as routed, all else as it was"""
    edited = read_nets(args.nets)
    base_nets, base_special = statements_of(args.base)
    final_nets, final_special = statements_of(args.final)
    routed = {}
    for line in open(args.routing):
        name, _, tokens = line.rstrip("\n").partition("\t")
        routed[name] = tokens.split()
    failures = []
    for name in sorted(edited):
        if name not in final_nets:
            failures.append(f"edited net {name} is missing from the final DEF")
        elif routing_of(final_nets[name]) != routed.get(name):
            failures.append(f"edited net {name} is not wired as the router left it")
    same = 0
    for name, text in base_nets.items():
        if name in edited:
            continue
        if name not in final_nets:
            if routing_of(text):
                failures.append(f"net {name} of the base, which has wiring, is missing from the final DEF")
            continue
        if final_nets[name] != text:
            failures.append(f"net {name} differs from the base")
        else:
            same += 1
    added = sorted(set(final_nets) - set(base_nets) - edited)
    if added:
        failures.append(f"nets outside the edit list were added: {', '.join(added[:5])}")
    if base_special != final_special:
        failures.append("the special nets differ from the base")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL: {failure}")
        print(f"FAIL: {len(failures)} differences from the base outside the edit, or in the edit's wiring")
        return 1
    removed = len([name for name in base_nets if name not in final_nets and name not in edited])
    print(f"PASS: {same} nets and {len(final_special)} special nets as in the base, {len(edited)} edited nets "
          f"as routed, {removed} nets left without pins removed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--patched", required=True, help="patched DEF, edited nets without wiring")
    hold_parser.add_argument("--nets", required=True, help="nets of the edit, to be routed")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--dbu", type=int, default=1000)
    hold_parser.add_argument("--output", required=True, help="scratch DEF")
    check_parser = commands.add_parser("route-check")
    check_parser.add_argument("--held", required=True, help="scratch DEF before routing")
    check_parser.add_argument("--routed", required=True, help="scratch DEF after routing")
    check_parser.add_argument("--nets", required=True)
    check_parser.add_argument("--output", required=True, help="edited nets' wiring, one net a line")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--base", required=True, help="DEF of the base stage")
    compare_parser.add_argument("--final", required=True, help="DEF of the change")
    compare_parser.add_argument("--routing", required=True, help="edited nets' wiring from route-check")
    compare_parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    return {"hold": hold, "route-check": route_check, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
