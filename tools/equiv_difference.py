#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Reads the JSON report of eqcheck run with the changed RTL's reference as
# the golden design and an older netlist as the candidate, and writes the
# logic difference: the compare points whose next value differs, and the
# golden registers that have no partner and no namesake in the candidate.


def register_names(reference):
    # Cell name of each register of the reference, with the net on its Q
    text = open(reference, encoding="utf-8").read()
    names = {}
    for match in re.finditer(r"\)\s+(\\?\S+)\s*\(\s*(?:\.[A-Z_]+\([^()]*\),\s*)*?\.Q\(\s*(\\?[^\s()]+)\s*\)", text):
        names[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    return names


def main():
    parser = argparse.ArgumentParser(description="Logic difference from a failed equivalence check.")
    parser.add_argument("--report", required=True, help="eqcheck's report.json")
    parser.add_argument("--reference", required=True, help="the golden reference netlist")
    parser.add_argument("--candidate", required=True, help="the older netlist")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report, encoding="utf-8"))
        if report.get("verdict") == "EQUIVALENT":
            print("DIFFERENCE FAIL: the designs are equivalent, so there is no difference to list")
            return 1
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        unmatched = diagnosis["unmatched"]
        undecided = diagnosis["undecided"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"DIFFERENCE FAIL: cannot read {args.report}: {error}")
        return 1
    if undecided:
        print(f"DIFFERENCE FAIL: {undecided} compare points are undecided")
        return 1

    names = register_names(args.reference)
    candidate = open(args.candidate, encoding="utf-8").read()
    print(f"# Verdict {report.get('verdict')}: {len(failing)} points differ")
    print("kind\tpoint")
    for point in failing:
        print(f"changed next value\t{point['candidate'].rsplit(':', 1)[0]}")

    new = {}
    for entry in unmatched:
        if entry.get("design") != "golden" or entry.get("cause") != "no partner":
            continue
        cell, _, index = entry["register"].partition("[")
        net = names.get(cell)
        if net is None:
            print(f"DIFFERENCE FAIL: no register {cell} in {args.reference}")
            return 1
        bit = f"[{index}" if index else ""
        if re.search(re.escape(net) + r"(\s|\[|$)", candidate):
            continue
        new.setdefault(net, []).append(bit)
    for net, bits in sorted(new.items()):
        print(f"new register\t{net} ({len(bits)} bits)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
