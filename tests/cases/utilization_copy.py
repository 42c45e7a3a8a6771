#!/usr/bin/env python3
"""Writes a copy of a sized DEF whose cells take a given share of the core, for
the floorplan check's self-tests. Unplaced decap cells are added to reach the
share; a DEF already above it fails, since only cells can be added."""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402
import lefdef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--percent", type=float, required=True, help="share of the core in cells")
    parser.add_argument("--master", default="DECAPx10_ASAP7_75t_R")
    args = parser.parse_args()

    settings = check_floorplan.read_settings(args.settings)
    lef = lefdef.read_lefs([settings["tech_lef"]] + settings["cell_lefs"] + list(settings["macro_lefs"].values()))
    sized = lefdef.read_def(args.def_in, want=("COMPONENTS",))
    area, missing = check_floorplan.component_area(sized, lef)
    if missing:
        sys.exit(f"utilization_copy: no LEF size for {sorted(missing)[:3]}")
    core_area = settings["core_width"] * settings["core_height"]
    size = lef.macros[args.master]["size"]
    needed = args.percent / 100.0 * core_area - area
    if needed < 0:
        sys.exit(f"utilization_copy: {args.def_in} already fills {100.0 * area / core_area:.2f}% of the core")
    count = math.ceil(needed / (size[0] * size[1]))

    lines = []
    with open(args.def_in) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                total = int(line.split()[1]) + count
                lines.append(f"COMPONENTS {total} ;\n")
                lines.extend(f"    - utilization_copy_{index} {args.master} ;\n" for index in range(count))
                continue
            lines.append(line)
    with open(args.def_out, "w") as out:
        out.writelines(lines)
    print(f"utilization_copy: {count} {args.master} added, "
          f"{100.0 * (area + count * size[0] * size[1]) / core_area:.2f}% of the core")


if __name__ == "__main__":
    main()
