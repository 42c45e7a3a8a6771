#!/usr/bin/env python3
"""Check that a gate-level edit list changes the registers the RTL patch changes.

The registers whose next state the patch changes are found beforehand by the
equivalence checker on the two synthesized netlists. An edit list rewires
the data input of exactly those registers, and no other register pin.
"""
import argparse
import re
import sys

REGISTER_PINS = {"D"}
SPARE = re.compile(r"^u_spare_\d+\.")


def register_name(instance):
    """register name of a flip-flop instance, without the synthesis suffix"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True, help="edit list")
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes")
    args = parser.parse_args()

    edited = set()
    other_pins = []
    for number, line in enumerate(open(args.edit), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4:
            print(f"FAIL: edit list line {number} has {len(words)} fields")
            return 1
        instance, pin = words[0], words[1]
        if SPARE.match(instance):
            continue
        if pin in REGISTER_PINS:
            edited.add(register_name(instance))
        else:
            other_pins.append(f"{instance}/{pin}")

    changed = set()
    for line in open(args.changed):
        words = line.split("#", 1)[0].split()
        if words:
            changed.add(register_name(words[0]))
    if not changed:
        print("FAIL: the patch changes no register")
        return 1

    failed = False
    for name in sorted(changed - edited):
        print(f"FAIL: {name} changes its next state, and the edit list leaves its input as it was")
        failed = True
    for name in sorted(edited - changed):
        print(f"FAIL: the edit list rewires {name}, whose next state the patch keeps")
        failed = True
    for name in other_pins:
        print(f"FAIL: the edit list moves {name}, which is neither a spare's pin nor a register's data input")
        failed = True
    if failed:
        return 1
    print(f"PASS: the edit list rewires the data input of {', '.join(sorted(edited))}, "
          f"the registers whose next state the patch changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
