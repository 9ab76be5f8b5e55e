#!/usr/bin/env python3
"""Compares the extraction and timing of the fill cases and gives the verdict."""

import argparse
import os
import re
import sys

GRADES = ("135", "115")
CORNERS = ("slow", "fast")
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"fill_compare: {message}")


def total_capacitance(path):
    """Sum of the nets' total capacitance in pF."""
    if not os.path.isfile(path):
        fail(f"missing SPEF {path}")
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    unit = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", line)
                if not match or match.group(2).upper() not in units:
                    fail(f"capacitance unit not understood in {path}: {line.strip()}")
                unit = float(match.group(1)) * units[match.group(2).upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"net line not understood in {path}: {line.strip()}")
                total += float(fields[2])
                nets += 1
    if unit is None or nets == 0:
        fail(f"no capacitance unit or no net in {path}")
    return total * unit, nets


def read_fills(path):
    if not os.path.isfile(path):
        fail(f"missing fill report {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["layer", "shapes", "area_um2", "share_percent", "over_macros", "removed"]:
            fail(f"unexpected header in {path}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line not understood in {path}: {line.strip()}")
            rows.append((fields[0], int(fields[1]), float(fields[2]), float(fields[3]), int(fields[4]), int(fields[5])))
    return rows


def read_timing(path):
    if not os.path.isfile(path):
        fail(f"missing timing report {path}")
    summary = {}
    ends = {"max": [], "min": []}
    pixel = {"max": [], "min": []}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "summary" and len(fields) == 3:
                    summary[fields[1]] = float(fields[2])
                    continue
                if fields[0] in ("end", "pixel") and len(fields) == 5 and fields[1] in SIDES:
                    target = ends if fields[0] == "end" else pixel
                    target[fields[1]].append((fields[2], float(fields[3]), fields[4]))
                    continue
            except ValueError:
                pass
            fail(f"line not understood in {path}: {line.strip()}")
    for key in ("setup_wns", "hold_wns", "setup_tns", "hold_tns", "slew_violations", "capacitance_violations",
                "slew_margin", "capacitance_margin"):
        if key not in summary:
            fail(f"no {key} in {path}")
    for side in SIDES:
        if not ends[side] or not pixel[side]:
            fail(f"no {SIDES[side]} endpoints or no pixel paths in {path}")
        ends[side].sort(key=lambda end: end[1])
        pixel[side].sort(key=lambda end: end[1])
    return summary, ends, pixel


def slack_text(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "DIR", "REFERENCE"),
                        help="a case, its folder and the case it is compared with (- for none)")
    parser.add_argument("--drawn", required=True, help="case with the fill as drawn, the one judged")
    parser.add_argument("--bound", required=True, help="case with the fill drawn as a ground net")
    parser.add_argument("--fills", action="append", default=[], help="case whose fill is listed by layer")
    parser.add_argument("--detail", action="append", default=[], help="case whose worst endpoints are listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = {name: (folder, None if reference == "-" else reference) for name, folder, reference in args.case}
    for name, (_, reference) in cases.items():
        if reference is not None and reference not in cases:
            fail(f"case {name} refers to unknown case {reference}")
    for name in [args.drawn, args.bound] + args.fills + args.detail:
        if name not in cases:
            fail(f"unknown case {name}")

    capacitance = {name: total_capacitance(os.path.join(folder, "final_rcnom.spef")) for name, (folder, _) in cases.items()}
    timing = {}
    for name, (folder, _) in cases.items():
        for grade in GRADES:
            for corner in CORNERS:
                timing[name, grade, corner] = read_timing(os.path.join(folder, "timing", f"{grade}_{corner}.tsv"))

    lines = []

    # FILL
    lines += ["Fill by layer (share of the block's outline, shapes that overlap an SRAM macro)", ""]
    for name in args.fills:
        rows = read_fills(os.path.join(cases[name][0], "fills.tsv"))
        if not rows:
            fail(f"case {name} has no fill")
        lines.append(f"  {name}:")
        for layer, shapes, area, share, on_macros, removed in rows:
            kept_out = f", {removed} removed by keep-out" if removed else ""
            lines.append(f"    {layer:<10} {shapes:>7} shapes {area:>11,.0f} um2 {share:6.2f}%, "
                         f"{on_macros:>6} over macros{kept_out}")
    lines.append("")

    # EXTRACTION
    lines += ["Total net capacitance, nominal RC", ""]
    for name, (_, reference) in cases.items():
        total, nets = capacitance[name]
        change = ""
        if reference:
            base = capacitance[reference][0]
            change = f"  {total - base:+9.3f} pF ({100.0 * (total - base) / base:+.2f}%) against {reference}"
        lines.append(f"  {name:<16} {total:10.3f} pF, {nets} nets{change}")
    lines.append("")

    drawn_reference = cases[args.drawn][1]
    bound_reference = cases[args.bound][1]
    if drawn_reference is None or bound_reference is None:
        fail("the drawn and the bound case need a reference")
    seen = capacitance[args.drawn][0] > capacitance[drawn_reference][0] * (1 + 1e-5)
    bound_seen = capacitance[args.bound][0] > capacitance[bound_reference][0] * (1 + 1e-5)
    lines.append(f"  fill as drawn seen by the extractor: {'yes' if seen else 'no'}")
    lines.append(f"  fill as a ground net seen by the extractor: {'yes' if bound_seen else 'no'}")
    lines.append("")
    if not bound_seen:
        print("\n".join(lines))
        fail(f"the extraction of {args.bound} has no more capacitance than {bound_reference}")

    # TIMING
    lines += ["Worst slack (ns), func", ""]
    lines += ["  limits: slew and capacitance violations, and the worst slack of each as a share of its limit", ""]
    header = (f"  {'case':<16} {'grade':>5} {'corner':<6} {'setup':>8} {'hold':>8} {'TNS':>9} {'limits':>16}"
              f"   change against the reference")
    lines += [header, "  " + "-" * (len(header) - 2)]
    for name, (_, reference) in cases.items():
        for grade in GRADES:
            for corner in CORNERS:
                summary = timing[name, grade, corner][0]
                tns = min(summary["setup_tns"], summary["hold_tns"])
                tns_text = f"{tns:9.3f}" if tns < 0 else f"{'':9}"
                change = ""
                if reference:
                    base = timing[reference, grade, corner][0]
                    change = (f"   setup {1000 * (summary['setup_wns'] - base['setup_wns']):+6.1f} ps, "
                              f"hold {1000 * (summary['hold_wns'] - base['hold_wns']):+6.1f} ps")
                limits = (f"{summary['slew_violations']:.0f}/{summary['capacitance_violations']:.0f} "
                          f"{100 * summary['slew_margin']:3.0f}%/{100 * summary['capacitance_margin']:3.0f}%")
                lines.append(f"  {name:<16} {grade:>5} {corner:<6} {slack_text(summary['setup_wns']):>8} "
                             f"{slack_text(summary['hold_wns']):>8} {tns_text} {limits:>16}{change}")
    lines.append("")

    # PIXEL STREAM
    lines += ["Pixel stream, worst path into a pixel register or output port (ns)", ""]
    for name, (_, reference) in cases.items():
        for grade in GRADES:
            for corner in CORNERS:
                pixel = timing[name, grade, corner][2]
                text = []
                for side, label in SIDES.items():
                    endpoint, slack, _ = pixel[side][0]
                    change = ""
                    if reference:
                        base = timing[reference, grade, corner][2][side][0][1]
                        change = f" ({1000 * (slack - base):+.1f} ps)"
                    text.append(f"{label} {slack_text(slack)}{change} at {endpoint}")
                lines.append(f"  {name:<16} {grade:>5} {corner:<6} " + "; ".join(text))
    lines.append("")

    # WORST ENDPOINTS
    for name in args.detail:
        reference = cases[name][1]
        if reference is None:
            fail(f"case {name} has no reference for its endpoint list")
        for grade in GRADES:
            for corner in CORNERS:
                for side, label in SIDES.items():
                    ends = timing[name, grade, corner][1][side]
                    base_slack = {endpoint: slack for endpoint, slack, _ in timing[reference, grade, corner][1][side]}
                    lines.append(f"Ten worst {label} endpoints, {name} against {reference}, {grade} MHz, {corner}")
                    for endpoint, slack, _ in ends[:10]:
                        if endpoint in base_slack:
                            before = base_slack[endpoint]
                            compared = f"{slack_text(before)}  {1000 * (slack - before):+6.1f} ps"
                        else:
                            compared = "not among the reference's kept endpoints"
                        lines.append(f"  {slack_text(slack)}  {compared}  {endpoint}")
                    lines.append("")

    # VERDICT
    def met(name):
        return all(summary["setup_wns"] >= 0 and summary["hold_wns"] >= 0
                   and summary["slew_violations"] == 0 and summary["capacitance_violations"] == 0
                   for summary in (timing[name, grade, corner][0] for grade in GRADES for corner in CORNERS))

    bound_text = ("meets setup, hold and the slew and capacitance limits at both grades and corners" if met(args.bound)
                  else "misses setup, hold or a limit at one grade or corner or more")
    if seen and met(args.drawn):
        verdict = ("FILL TIMING PASS: the extractor sees the fill, and both grades meet setup, hold and the slew "
                   "and capacitance limits at both corners")
    elif seen:
        verdict = "FILL TIMING FAIL: the extractor sees the fill, and timing with it is not met"
    else:
        verdict = (f"FILL TIMING NOT PASSED: the extractor does not see the fill as drawn. "
                   f"With the fill as a ground net ({args.bound}), timing {bound_text}")
    lines.append(verdict)

    with open(args.out + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    print("\n".join(lines))
    return 0 if verdict.startswith("FILL TIMING PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
