#!/usr/bin/env python3
"""Writes the fill rules of one fill case from the platform's rules file."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's fill rules")
    parser.add_argument("--drop", action="append", default=[], help="layer left without fill")
    parser.add_argument("--squares", help="square sizes in um, largest first, for Metal1 to Metal5")
    parser.add_argument("--space", type=float, help="space between fill shapes, um")
    parser.add_argument("--space-to-metal", type=float, help="space from fill to other metal, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as stream:
        rules = json.load(stream)
    layers = rules.get("layers")
    if not layers:
        sys.exit(f"no layers in {args.rules}")

    for name in args.drop:
        if name not in layers:
            sys.exit(f"{args.rules} has no layer {name}")
        del layers[name]

    # THIN METALS
    if args.squares:
        sizes = [float(size) for size in args.squares.split(",")]
        metals = [name for name in layers if name.startswith("Metal")]
        if len(metals) != 5:
            sys.exit(f"expected Metal1 to Metal5 in {args.rules}, found {metals}")
        for name in metals:
            shapes = layers[name]["non-opc"]
            shapes["width"] = sizes
            shapes["height"] = sizes
            if args.space is not None:
                shapes["space_to_fill"] = args.space
            if args.space_to_metal is not None:
                shapes["space_to_non_fill"] = args.space_to_metal

    with open(args.out, "w") as stream:
        json.dump(rules, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
