#!/usr/bin/env python3
"""Print the period in ns of one clock of the design file (default core_clk).

The core_clk period is set once, in the design file, and the make targets and
scripts take it from there. A missing file or clock is an error.
"""
import json
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    port = sys.argv[2] if len(sys.argv) > 2 else "core_clk"
    with open(path) as handle:
        clocks = json.load(handle)["clocks"]
    periods = [clock["period_ns"] for clock in clocks if clock["port"] == port]
    if len(periods) != 1:
        sys.exit(f"{path}: {len(periods)} entries for clock {port}")
    print(periods[0])


if __name__ == "__main__":
    main()
