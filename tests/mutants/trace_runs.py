import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

REFERENCE = "unmutated"


def run_name(plusargs, start):
    return re.sub(r"[^a-z0-9]+", "_", f"{plusargs} {start}".lower()).strip("_")


def simulate(job):
    version, plusargs, start, command, log, trace, timeout = job
    began = time.monotonic()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    verdicts = []
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line.split()[1])
    if code == 0 and verdicts and verdicts[-1] == "PASS" and "FAIL" not in verdicts:
        verdict = "PASS"
    elif code == 0 and verdicts:
        verdict = "FAIL"
    else:
        verdict = f"no verdict (exit {code})"
    return version, plusargs, start, verdict, time.monotonic() - began


def compare(reference, mutated):
    """First differing edge and ports, and the number of differing edges."""
    if not os.path.exists(reference) or not os.path.exists(mutated):
        return None
    first = None
    differing = 0
    with open(reference) as left, open(mutated) as right:
        header = left.readline().split()
        if right.readline().split() != header or len(header) < 2:
            return None
        while True:
            a = left.readline()
            b = right.readline()
            if not a and not b:
                break
            if a == b:
                continue
            differing += 1
            if first is None:
                fields_a = a.split()
                fields_b = b.split()
                if not b:
                    first = (fields_a[0], "trace ends early")
                elif not a:
                    first = (fields_b[0], "trace runs longer")
                else:
                    ports = [name for name, x, y in zip(header[1:], fields_a[1:], fields_b[1:]) if x != y]
                    first = (fields_a[0], " ".join(ports))
    return differing, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--versions", required=True, help="unmutated first, then the mutants")
    parser.add_argument("--extra-runs", default="")
    parser.add_argument("--starts", required=True)
    parser.add_argument("--files", required=True, help="file list, {rtl} for the copy's design files")
    parser.add_argument("--command", required=True, help="simulator call with {list} and {plusargs}")
    parser.add_argument("--start", required=True, help="start-state options with {state}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"] + [run for run in args.extra_runs.split(",") if run.strip()]
    starts = args.starts.split()
    versions = args.versions.split()
    if versions[0] != REFERENCE:
        sys.exit(f"the first version must be {REFERENCE}")

    # FILE LISTS
    for version in versions:
        rtl = " ".join(os.path.join(args.out, version, name) for name in design["files"])
        with open(os.path.join(args.out, version, "files.f"), "w") as listing:
            listing.write("\n".join(args.files.replace("{rtl}", rtl).split()) + "\n")

    # SIMULATIONS
    jobs = []
    for version in versions:
        os.makedirs(os.path.join(args.out, version, "logs"), exist_ok=True)
        os.makedirs(os.path.join(args.out, version, "traces"), exist_ok=True)
        for plusargs in runs:
            for start in starts:
                name = run_name(plusargs, start)
                log = os.path.join(args.out, version, "logs", name + ".log")
                trace = os.path.join(args.out, version, "traces", name + ".trace")
                options = "" if start == "x" else args.start.replace("{state}", start)
                command = args.command.replace("{list}", os.path.join(args.out, version, "files.f"))
                command = command.replace("{plusargs}", f"{plusargs} +period_ns={period} +trace_file={shlex.quote(trace)} {options}")
                jobs.append((version, plusargs, start, command, log, trace, args.timeout))

    results = {}
    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for version, plusargs, start, verdict, seconds in pool.map(simulate, jobs):
            results[(version, plusargs, start)] = (verdict, seconds)
    wall = time.monotonic() - began

    # COMPARISON
    failed = False
    lines = []
    rows = []
    for version in versions:
        verdicts = {"PASS": 0, "FAIL": 0, "none": 0}
        compared = 0
        differing_runs = 0
        first = None
        bench_failures = []
        for plusargs in runs:
            for start in starts:
                name = run_name(plusargs, start)
                verdict, seconds = results[(version, plusargs, start)]
                key = verdict if verdict in ("PASS", "FAIL") else "none"
                verdicts[key] += 1
                if key != "PASS":
                    bench_failures.append(f"{plusargs} from {start} ({verdict})")
                reference = os.path.join(args.out, REFERENCE, "traces", name + ".trace")
                mutated = os.path.join(args.out, version, "traces", name + ".trace")
                outcome = compare(reference, mutated)
                if key == "none" or outcome is None:
                    failed = True
                    lines.append(f"NOT COMPARED {version} {plusargs} from {start}: {verdict}")
                    continue
                if version == REFERENCE and key != "PASS":
                    failed = True
                compared += 1
                differing, where = outcome
                lines.append(f"{version} {plusargs} from {start}: {verdict}, {differing} differing edges"
                             + (f", first at edge {where[0]} ({where[1]})" if where else "") + f", {seconds:.1f} s")
                if differing:
                    differing_runs += 1
                    if first is None:
                        first = f"{plusargs} from {start}, edge {where[0]}, {where[1]}"
        rows.append((version, len(runs) * len(starts), compared, verdicts["FAIL"] + verdicts["none"], differing_runs,
                     first or "none"))
        for failure in bench_failures:
            lines.append(f"BENCH NOT PASSED {version}: {failure}")

    with open(os.path.join(args.out, "runs.txt"), "w") as record:
        record.write("\n".join(lines) + "\n")
    summary = [f"{len(jobs)} simulations in {wall:.0f} s, {len(runs)} runs from {len(starts)} starts ({' '.join(starts)})",
               "version runs compared bench_not_passed differing first_difference"]
    summary += [" ".join(str(field) for field in row[:5]) + " " + row[5] for row in rows]
    summary.append("MUTANT TRACES " + ("FAIL: some runs could not be compared" if failed else "DONE"))
    with open(os.path.join(args.out, "summary.txt"), "w") as record:
        record.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
