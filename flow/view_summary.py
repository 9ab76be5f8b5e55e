"""Worst port of each mode's view against flat timing, by port and by clock, as a table."""
import argparse
import os
import sys

from view_compare import read_slacks


def differences(flat_path, view_path, clocks):
    flat = read_slacks(flat_path)
    view = read_slacks(view_path)
    rows = []
    for name, (direction, *flat_slacks) in flat.items():
        if name in clocks:
            continue
        if name not in view:
            raise ValueError(f"{name} is missing from {view_path}")
        for check, flat_text, view_text in zip(("setup", "hold"), flat_slacks, view[name][1:]):
            if flat_text == "INF" or (flat_text == view_text == "0.000000"):
                continue
            if view_text == "INF":
                raise ValueError(f"{name} {check} is timed flat and not in {view_path}")
            rows.append((abs(float(view_text) - float(flat_text)) * 1000, float(view_text) - float(flat_text),
                         name, check))
    if not rows:
        raise ValueError(f"no port was timed in {flat_path}")
    return len(rows), max(rows)


def clock_differences(flat_path, view_path, clocks):
    """Largest difference over every port and clock, and the arcs that only one side has."""
    def read(path):
        rows = {}
        with open(path) as file:
            for line in file:
                port, clock, setup, hold = line.rstrip("\n").split("\t")
                rows[(port, clock)] = (setup, hold)
        return rows

    flat = read(flat_path)
    view = read(view_path)
    worst = None
    missing = []
    for key in sorted(set(flat) | set(view)):
        if key[0] in clocks:
            continue
        for index, check in enumerate(("setup", "hold")):
            flat_text = flat.get(key, ("INF", "INF"))[index]
            view_text = view.get(key, ("INF", "INF"))[index]
            if flat_text == view_text == "INF":
                continue
            if "INF" in (flat_text, view_text):
                side = "flat timing" if view_text == "INF" else "the view"
                missing.append(f"{key[0]} {check} to {key[1]} only in {side}")
                continue
            difference = float(view_text) - float(flat_text)
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key[0], key[1], check)
    if worst is None:
        raise ValueError(f"no arc was timed in {flat_path}")
    return worst, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--clocks", default="clk ctrl_clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    clocks = set(args.clocks.split())

    lines = [f"Views against flat timing at {args.grade} MHz, no driving cell on the clock ports, "
             f"limit {args.limit_ps:g} ps",
             f"{'mode':8} {'corner':6} {'timed':>5} {'worst':>8}  port (check)"]
    status = 0
    for mode in args.modes:
        for corner in ("slow", "fast"):
            flat = os.path.join(args.folder, f"{mode}_{corner}_noclock_ports.tsv")
            view = os.path.join(args.folder, f"{mode}_{corner}_viewnoclock_ports.tsv")
            try:
                count, (size, signed, port, check) = differences(flat, view, clocks)
            except (OSError, ValueError) as error:
                lines.append(f"{mode:8} {corner:6} MISS {error}")
                status = 1
                continue
            verdict = "" if size <= args.limit_ps else "  OVER"
            if verdict:
                status = 1
            lines.append(f"{mode:8} {corner:6} {count:5d} {signed * 1000:+6.1f}ps  {port} ({check}){verdict}")
            try:
                (difference, port, clock, check), missing = clock_differences(
                    flat.replace("_ports.tsv", "_clocks.tsv"), view.replace("_ports.tsv", "_clocks.tsv"), clocks)
            except (OSError, ValueError) as error:
                lines.append(f"{'':15} MISS by clock: {error}")
                status = 1
                continue
            verdict = "" if abs(difference) * 1000 <= args.limit_ps else "  OVER"
            lines.append(f"{'':15} by clock {difference * 1000:+6.1f}ps  {port} ({check} to {clock}){verdict}")
            for arc in missing:
                lines.append(f"{'':15} MISS {arc}")
            if verdict or missing:
                status = 1
    lines.append(("PASS" if status == 0 else "FAIL") + f" views of {' '.join(args.modes)} at {args.grade} MHz")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
