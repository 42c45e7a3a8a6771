#!/usr/bin/env python3
"""Registers whose next state a functional ECO changes, from an eqcheck sweep
of the base netlist against the patched one with registers paired by name."""

import argparse
import filecmp
import json
import os
import re
import sys

# what the sweep may rest on
ALLOWED_ASSUMPTIONS = (
    "control_rule: off",
    "boxes, compared at their pins alone",
)

# flip-flops, latches and clock gates of the kit
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
SWEEP = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")


def netlist_registers(path):
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for cell, name in INSTANCE.findall(text) if REGISTER_CELL.match(cell)}


def rtl_changes(rtl, copy):
    """files of the copy that differ from rtl/, with the copy's file list read back to rtl/"""
    changed = []
    names = set()
    for root in (rtl, copy):
        for directory, _, files in os.walk(root):
            names.update(os.path.relpath(os.path.join(directory, name), root) for name in files)
    for name in sorted(names):
        original = os.path.join(rtl, name)
        patched = os.path.join(copy, name)
        if not os.path.isfile(original) or not os.path.isfile(patched):
            changed.append(name)
        elif name == "files.f":
            prefix = copy.rstrip("/") + "/"
            with open(original) as handle:
                original_lines = handle.read().splitlines()
            with open(patched) as handle:
                patched_lines = ["rtl/" + line[len(prefix):] if line.startswith(prefix) else line
                                 for line in handle.read().splitlines()]
            if original_lines != patched_lines:
                changed.append(name)
        elif not filecmp.cmp(original, patched, shallow=False):
            changed.append(name)
    return changed


def judge_sweep(report, status, registers, errors):
    """changed registers, from a pass or from the list of points left"""
    if report.get("exit_code") != status:
        errors.append(f"the report gives exit code {report.get('exit_code')}, the run {status}")

    # what was read
    golden, candidate = report["designs"]
    for design in (golden, candidate):
        if design["free_variables"]["one_sided"] or design["compare_points"]["one_sided"]:
            errors.append(f"{design['role']}: points or registers without partner")
        points = design["compare_points"]
        if points["open"] or points["broken"] or any(points["skipped"].values()):
            errors.append(f"{design['role']}: points left open, broken or skipped")
    counted = report["counted"]
    if any(counted["instances_dropped"]) or counted["sinks_let_off"] or any(counted["no_source_let_off"]) \
            or report["sink_only_pins_ignored"]:
        errors.append("instances, sinks or pins let off")
    for assumption in report["assumes"]:
        if not assumption.startswith(ALLOWED_ASSUMPTIONS):
            errors.append(f"the sweep assumes {assumption}")
    for design, names in zip((golden, candidate), registers):
        if design["free_variables"]["sequential_outputs"] != len(names):
            errors.append(f"{design['role']}: {design['free_variables']['sequential_outputs']} registers in the "
                          f"checker, {len(names)} in the netlist")

    if status == 0:
        if report["verdict"] != "EQUIVALENT":
            errors.append(f"exit code 0 with the verdict {report['verdict']}")
            return None
        paired = report["registers"]
        comparison = report["comparison"]
        if paired["unpaired"] != [0, 0] or paired["renamed_count"] or paired["clones"]:
            errors.append(f"registers unpaired {paired['unpaired']}, renamed {paired['renamed_count']}, "
                          f"copied {paired['clones']}")
        if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
            errors.append(f"{comparison['compare_points_compared']} of "
                          f"{comparison['compare_points_comparable']} points compared")
        return []

    if status != 2 or report["verdict"] != "INCONCLUSIVE":
        errors.append(f"{report.get('verdict')} (exit {status}): {report.get('why')}")
        return None
    reasons = report["reasons"]
    if len(reasons) != 1 or reasons[0]["code"] != "points-left":
        errors.append(f"the sweep ended on {', '.join(reason['code'] for reason in reasons)}: {report.get('why')}")
        return None
    reason = reasons[0]
    match = SWEEP.search(reason["detail"])
    if not match:
        errors.append(f"unparsed sweep result: {reason['detail']}")
        return None
    differ, undecided = map(int, match.groups())
    objects = reason["objects"]
    complete = reason["objects_count"] == len(objects) == differ + undecided
    if not complete:
        errors.append(f"the report names {len(objects)} of the points left ({differ} that differ, "
                      f"{undecided} not decided), so its list is cut short")

    # every unmatched register is named in a failed job's diagnosis
    diagnosis = report.get("diagnosis") or {}
    if "unmatched" not in diagnosis:
        errors.append("no diagnosis of unmatched registers in the report")
    for entry in diagnosis.get("unmatched", []):
        errors.append(f"{entry['design']} register {entry['register']} without partner ({entry['cause']})")

    changed = []
    left = {"not decided": [], "unparsed": [], "changed, not a register's next state": []}
    for item in objects:
        kind, _, point = item.partition(" ")
        register, _, pin = point.rpartition(":")
        if kind == "open":
            left["not decided"].append(point)
        elif kind != "differs":
            left["unparsed"].append(item)
        elif pin == "data" and register in registers[0] and register in registers[1]:
            changed.append(register)
        else:
            left["changed, not a register's next state"].append(point)
    for what, points in left.items():
        if points:
            more = f" and {len(points) - 5} more" if len(points) > 5 else ""
            errors.append(f"{len(points)} points {what}: {', '.join(points[:5])}{more}")
    return changed if complete and not left["not decided"] else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--status", type=int, required=True, help="exit code of the sweep")
    parser.add_argument("--report", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base")
    parser.add_argument("--patched", required=True, help="netlist of the patched copy")
    parser.add_argument("--rtl", required=True, help="RTL folder of the base")
    parser.add_argument("--copy", required=True, help="RTL folder of the patched copy")
    parser.add_argument("--expect", nargs="*", help="registers, by their RTL names, that the patch must change")
    parser.add_argument("--list", required=True, help="where the changed registers are written")
    args = parser.parse_args()

    errors = []
    registers = (netlist_registers(args.base), netlist_registers(args.patched))
    for name in sorted(registers[0] - registers[1]):
        errors.append(f"register {name} of the base has no partner of the same name in the patched netlist")
    for name in sorted(registers[1] - registers[0]):
        errors.append(f"register {name} of the patched netlist has no partner of the same name in the base")

    changed = None
    if args.status == 124:
        errors.append("the sweep was stopped by its time-out")
    else:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            errors.append(f"no report ({error})")
        else:
            changed = judge_sweep(report, args.status, registers, errors)
            print(f"sweep: {report.get('verdict')} (exit {args.status}) in {report['resources']['wall_s']:.1f} s, "
                  f"{len(registers[0])} registers in the base, {len(registers[1])} patched")

    edited = rtl_changes(args.rtl, args.copy)
    print(f"RTL files that the patch changes: {', '.join(edited) if edited else 'none'}")
    if changed is not None:
        print(f"registers whose next state differs: {len(changed)}")
        for name in sorted(changed):
            print(f"  {name}")
        if edited and not changed:
            errors.append(f"the patch changes {', '.join(edited)}, but no register's next state differs")
        if args.expect is not None:
            found = sorted(re.sub(r"\$_\w+_$", "", name) for name in changed)
            if found != sorted(args.expect):
                errors.append(f"expected {', '.join(sorted(args.expect))}, found {', '.join(found) or 'none'}")

    for error in errors:
        print(f"FAIL {error}")
    if errors or changed is None:
        return 1

    with open(args.list, "w") as handle:
        handle.write(f"# generated by tools/eco_registers.py from the equivalence sweep of {args.base} "
                     f"against {args.patched}\n")
        handle.writelines(f"{name}\n" for name in sorted(changed))
    print(f"PASS every point decided and every register paired by name; list in {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
