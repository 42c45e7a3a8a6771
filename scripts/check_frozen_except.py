#!/usr/bin/env python3
"""Check that the frozen comparison's exceptions are exactly the edited nets."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--nets", required=True, help="nets that the change routed, one a line")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if not frozen or "except" not in frozen:
        print(f"FAIL: {args.config} has no [frozen] table with an except list")
        return 1
    listed = set(frozen["except"])
    routed = {line.strip() for line in open(args.nets) if line.strip()}
    if not routed:
        print(f"FAIL: {args.nets} names no net")
        return 1
    failed = False
    for name in sorted(routed - listed):
        print(f"FAIL: {name} is rerouted by the change and not excepted in {args.config}")
        failed = True
    for name in sorted(listed - routed):
        print(f"FAIL: {name} is excepted in {args.config} and not rerouted by the change")
        failed = True
    if failed:
        return 1
    print(f"PASS: the {len(routed)} excepted nets of {args.config} are the nets the change reroutes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
