#!/usr/bin/env python3
"""Groups the endpoints that scripts/failing_endpoints.tcl lists by unit and by
kind of path, with each group's count, worst slack and one example path.

A path's kind follows from the registers or ports at its two ends, by the
ordered rules below; the first rule that matches decides. An endpoint that no
rule matches fails the run, so every line is accounted for.
"""
import argparse
import collections
import re
import sys

# (kind, startpoint pattern, endpoint pattern), on names without bit indexes
RULES = [
    ("crossing", None, None),
    ("macro access", r"u_macro|fakeram|fakeregfile", None),
    ("macro access", None, r"u_macro|fakeram|fakeregfile"),
    ("clock-gate enable", None, r"/ENA$"),
    ("port", r"^[a-z_]+$", None),
    ("port", None, r"^[a-z_]+$"),
    ("carry-save tree", r"u_decimal.*\.s[67]_(group|top|sum|carry)$", r"u_decimal.*\.s[78]_(sum|carry)$"),
    ("carry chain", r"u_decimal.*\.s[3-8]_\w+$", r"u_decimal.*\.(s[4-6]_group|s5_top|out_value)$"),
    ("carry chain", r"u_timestamp\.s[4-8]_\w+$", r"u_timestamp\.(s[5-8]_\w+|value_\w+)$"),
    ("descriptor steering", r"u_control\.quote$|\.(mask_length|mask_code|desc_\w+)$", r"\.s1_\w+$"),
    ("field scan", r"u_(decimal|timestamp).*\.s[1-3]_\w+$", r"u_(decimal|timestamp).*\.s[2-4]_\w+$"),
    ("quote loop", r"u_classifier\.|u_control\.quote$", r"u_classifier\."),
    ("aligner rotation", r"u_aligner|view_base$", r"u_aligner"),
    ("scheduler selection", r"u_scheduler\.|head_onehot$", r"u_scheduler\.|u_control\.|u_beat_buffer\."),
]


def register(name):
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    return name.replace("\\", "")


def unit(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return "(port)"
    if parts[0].startswith("lane_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def kind_of(start, end, launch, capture):
    for kind, start_pattern, end_pattern in RULES:
        if kind == "crossing":
            if launch not in ("-", capture):
                return kind
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="table from failing_endpoints.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this, in ps")
    args = parser.parse_args()

    rows = []
    header = None
    with open(args.endpoints) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                print(f"FAIL cannot read the line: {line.strip()}")
                return 1
            rows.append(dict(zip(header, fields)))
    if header is None:
        print(f"FAIL {args.endpoints} has no header")
        return 1

    groups = collections.defaultdict(list)
    unknown = []
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= args.below:
            continue
        start = register(row["startpoint"])
        end = register(row["endpoint"])
        kind = kind_of(start, end, row["launch_clock"], row["capture_clock"])
        if kind is None:
            unknown.append(f"{row['startpoint']} -> {row['endpoint']}")
            continue
        groups[(unit(row["endpoint"]), kind)].append((slack, row))

    total = sum(len(members) for members in groups.values())
    print(f"endpoints below {args.below:g} ps: {total}")
    print(f"{'unit':22s} {'kind':20s} {'count':>5s} {'worst_ps':>8s}  example (cells, full adders, data ps)")
    for key, members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        worst, row = min(members, key=lambda member: member[0])
        print(f"{key[0]:22s} {key[1]:20s} {len(members):5d} {worst:8.1f}  "
              f"{register(row['startpoint'])} -> {register(row['endpoint'])} "
              f"({row['cells']}, {row['full_adders']}, {row['data_ps']})")
    kinds = collections.Counter()
    worst_of_kind = {}
    for (name, kind), members in groups.items():
        kinds[kind] += len(members)
        worst = min(member[0] for member in members)
        worst_of_kind[kind] = min(worst_of_kind.get(kind, worst), worst)
    print("by kind: " + ", ".join(f"{kind} {count} ({worst_of_kind[kind]:.1f} ps)"
                                  for kind, count in kinds.most_common()))
    if unknown:
        for line in unknown[:10]:
            print(f"FAIL no kind for {line}")
        print(f"FAIL {len(unknown)} endpoints have no kind")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
