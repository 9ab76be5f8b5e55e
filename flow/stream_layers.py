#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_stream_nets(path):
    nets = {}
    section = None
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("# net\t"):
                section = "nets"
                continue
            if line.startswith("#") or not line:
                section = None if line.startswith("#") else section
                continue
            if section != "nets":
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"stream_layers: unparsed net line in {path}: {line}")
            name, leg, pin_ff, wire_ff, rate, switching = fields
            nets[name.replace("\\", "")] = {
                "leg": int(leg), "pin_ff": float(pin_ff), "wire_ff": float(wire_ff),
                "switching_mw": float(switching)}
    if not nets:
        sys.exit(f"stream_layers: no stream nets in {path}")
    return nets


def read_lengths(path, nets):
    lengths = collections.defaultdict(collections.Counter)
    units = None
    current = None
    in_nets = False
    with open(path) as deff:
        for line in deff:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                current = name if name in nets else None
            if current is None:
                continue
            segment = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:TAPER\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", line)
            if not segment:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2)):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    lengths[current][segment.group(1)] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    if units is None:
        sys.exit(f"stream_layers: no distance units in {path}")
    missing = [name for name in nets if name not in lengths and nets[name]["wire_ff"] > 1.0]
    if len(missing) > len(nets) // 2:
        sys.exit(f"stream_layers: {len(missing)} of {len(nets)} stream nets have no wiring in {path}")
    return {name: {layer: value / units for layer, value in counter.items()} for name, counter in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--breakdown", required=True)
    parser.add_argument("--def", dest="deff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = read_stream_nets(args.breakdown)
    lengths = read_lengths(args.deff, nets)

    rows = []
    rows.append("leg  nets  pin_pF  wire_pF  switching_mW  length_mm  " + "  ".join(f"{layer}_%" for layer in LAYERS))
    for leg in (1, 2, 3):
        members = [name for name, net in nets.items() if net["leg"] == leg]
        per_layer = collections.Counter()
        for name in members:
            per_layer.update(lengths.get(name, {}))
        total = sum(per_layer.values())
        shares = "  ".join(f"{100.0 * per_layer[layer] / total:9.1f}" if total else "      n/a" for layer in LAYERS)
        rows.append(f"{leg:3d}  {len(members):4d}  {sum(nets[n]['pin_ff'] for n in members) / 1e3:6.2f}  "
                    f"{sum(nets[n]['wire_ff'] for n in members) / 1e3:7.2f}  "
                    f"{sum(nets[n]['switching_mw'] for n in members):12.3f}  {total / 1e3:9.1f}  {shares}")

    # Wire capacitance per micron of each layer, fitted over the nets with
    # over 50 um of wire. The fit is an estimate for judging layer moves.
    fitted = [name for name in nets if sum(lengths.get(name, {}).values()) > 50.0]
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in fitted])
    target = numpy.array([nets[name]["wire_ff"] for name in fitted])
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    error = numpy.sqrt(numpy.mean((matrix[:, used] @ solution - target) ** 2))
    rows.append("")
    rows.append(f"fitted wire capacitance over {len(fitted)} nets, rms error {error:.2f} fF of mean {target.mean():.1f} fF")
    for index, value in zip(used, solution):
        rows.append(f"  {LAYERS[index]}  {value:.4f} fF/um")

    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
