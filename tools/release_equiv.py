#!/usr/bin/env python3
"""eqcheck passes a paired job in which registers of the netlist have no
partner, if nothing reads them, and does not name them. The listing job names
them, and they must be exactly the spare flip-flops of the netlist."""

import argparse
import json
import re
import sys

# what a pass of these jobs may rest on
ALLOWED_ASSUMPTIONS = (
    "control_rule: off",
    "boxes, compared at their pins alone",
)


def load(path, errors):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f"{path}: no report ({error})")
        return None


def judge_proof(name, report, errors):
    if report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
        errors.append(f"{name}: {report.get('verdict')} (exit {report.get('exit_code')}): {report.get('why')}")
        return None

    golden, candidate = report["designs"]
    registers = report["registers"]
    counted = report["counted"]
    comparison = report["comparison"]

    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        errors.append(f"{name}: {comparison['compare_points_compared']} of "
                      f"{comparison['compare_points_comparable']} points compared")
    if comparison["differences_found"]:
        errors.append(f"{name}: {comparison['differences_found']} differences")
    if registers["unpaired"][0]:
        errors.append(f"{name}: {registers['unpaired'][0]} registers of the golden have no partner")
    if registers["paired"] != golden["free_variables"]["sequential_outputs"]:
        errors.append(f"{name}: {registers['paired']} of {golden['free_variables']['sequential_outputs']} "
                      "registers of the golden paired")
    if registers["clones"]:
        errors.append(f"{name}: {registers['clones']} copied registers")

    points = golden["compare_points"]
    if points["one_sided"] or golden["free_variables"]["one_sided"]:
        errors.append(f"{name}: points of the golden without partner")
    if points["open"] or points["broken"] or any(points["skipped"].values()):
        errors.append(f"{name}: points of the golden left open, broken or skipped")
    if counted["outputs_compared"] != points["top_outputs"]:
        errors.append(f"{name}: {counted['outputs_compared']} of {points['top_outputs']} outputs compared")

    if any(counted["instances_dropped"]) or counted["sinks_let_off"] or any(counted["no_source_let_off"]) \
            or report["sink_only_pins_ignored"]:
        errors.append(f"{name}: instances, sinks or pins let off")
    if candidate["compare_points"]["one_sided"] != registers["unpaired"][1]:
        errors.append(f"{name}: {candidate['compare_points']['one_sided']} one-sided points of the candidate "
                      f"beside {registers['unpaired'][1]} unpaired registers")

    for assumption in report["assumes"]:
        if not assumption.startswith(ALLOWED_ASSUMPTIONS):
            errors.append(f"{name}: the pass assumes {assumption}")

    return {
        "verdict": report["verdict"],
        "paired": registers["paired"],
        "unpaired": registers["unpaired"],
        "outputs": counted["outputs_compared"],
        "points": comparison["compare_points_compared"],
        "wall": report["resources"]["wall_s"],
    }


def netlist_spares(path, pattern):
    instance = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    return {name for cell, name in instance.findall(text) if pattern.match(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="regular expression of the spare flip-flops' names")
    parser.add_argument("--list", required=True, help="where the unmatched registers are written")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("listing")
    args = parser.parse_args()

    errors = []
    pattern = re.compile(args.spares + r"\Z")
    results = {}
    for name, path in (("base", args.base), ("revised", args.revised)):
        report = load(path, errors)
        if report is not None:
            results[name] = judge_proof(name, report, errors)

    if results.get("revised") and results["revised"]["unpaired"][1]:
        errors.append(f"revised: {results['revised']['unpaired'][1]} registers of the netlist have no partner")

    # registers without partner, as the listing job names them
    unmatched = []
    listing = load(args.listing, errors)
    if listing is not None:
        diagnosis = listing.get("diagnosis") or {}
        if "unmatched" not in diagnosis:
            errors.append(f"listing: no list of unmatched registers ({listing.get('verdict')}: {listing.get('why')})")
        for entry in diagnosis.get("unmatched", []):
            unmatched.append(entry["register"])
            if entry["design"] != "candidate" or entry["cause"] != "dead" or not pattern.match(entry["register"]):
                errors.append(f"listing: {entry['design']} register {entry['register']} without partner "
                              f"({entry['cause']}) is not a spare flip-flop")

    spares = netlist_spares(args.netlist, pattern)
    if results.get("base"):
        if len(unmatched) != results["base"]["unpaired"][1] or len(set(unmatched)) != len(unmatched):
            errors.append(f"listing: {len(unmatched)} names for {results['base']['unpaired'][1]} unpaired registers")
    missing = sorted(spares - set(unmatched))
    if missing:
        errors.append(f"listing: {len(missing)} spare flip-flops paired with the base, such as {missing[0]}")

    with open(args.list, "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(unmatched))

    print(f"{'proof':<9}{'verdict':<12}{'paired':>8}{'unpaired':>12}{'outputs':>9}{'points':>8}{'wall s':>8}")
    for name, result in results.items():
        if result:
            unpaired = "{}, {}".format(*result["unpaired"])
            print(f"{name:<9}{result['verdict']:<12}{result['paired']:>8}{unpaired:>12}"
                  f"{result['outputs']:>9}{result['points']:>8}{result['wall']:>8.0f}")
    print(f"spare flip-flops in the netlist: {len(spares)}, registers without partner in the base proof: "
          f"{len(unmatched)} ({args.list})")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("PASS every register and output of the base paired and proved; only the spare flip-flops unmatched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
