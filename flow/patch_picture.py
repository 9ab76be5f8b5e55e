import argparse
import re
import sys

# Draws a metal-only patch: the die, the macro corners, the spare clusters
# and the wires of every net whose routing the patch changed, found by
# comparing the DEF of the patched layout with the DEF of its start. The
# output is ImageMagick's drawing format (MVG), which convert turns into a
# picture.

COLOURS = {"new": "#d62728", "rerouted": "#ff7f0e", "cut": "#1f77b4"}


def read_def(path):
    text = open(path, encoding="utf-8").read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routed = re.search(r"\+ ROUTED(.*)", statement, re.S)
        segments = set()
        if routed:
            for piece in re.split(r"\n\s*NEW ", routed.group(1)):
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
                layer = piece.split()[0] if piece.split() else ""
                coordinates = []
                for x, y in points:
                    x = coordinates[-1][0] if x == "*" else int(x) / scale
                    y = coordinates[-1][1] if y == "*" else int(y) / scale
                    coordinates.append((x, y))
                if len(coordinates) >= 2:
                    segments.add((layer, tuple(coordinates)))
        nets[name] = segments
    return die, components, nets


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only patch, as MVG.")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the patched layout")
    parser.add_argument("--report", required=True, help="the stage's eco.rpt")
    parser.add_argument("--macros", required=True, help="name prefix of macro masters, e.g. RM_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, after = read_def(args.after)
    _, _, before = read_def(args.before)
    cut = set()
    changed = set()
    for line in open(args.report, encoding="utf-8"):
        if line.startswith("  "):
            name = line.split()[0]
            changed.add(name)
            if line.rstrip().endswith("*"):
                cut.add(name)
    if not changed:
        print(f"PATCH PICTURE FAIL: no net listed in {args.report}")
        return 1

    width = 1600
    scale = width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    shapes = [f"viewbox 0 0 {width} {height + 80:.0f}", "fill white", f"rectangle 0,0 {width - 1},{height + 79:.0f}",
              "fill none", "stroke black", "stroke-width 1", f"rectangle 0,0 {width - 1},{height:.0f}"]
    shapes += ["stroke none", "fill '#999999'"]
    for name, (master, x, y) in components.items():
        if master.startswith(args.macros):
            left, top = point(x, y)
            shapes.append(f"circle {left:.1f},{top:.1f} {left + 3:.1f},{top:.1f}")
    clusters = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_(c\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), (x, y))
    counts = {"new": 0, "rerouted": 0, "cut": 0}
    shapes += ["fill none", "stroke-width 3"]
    for name in sorted(after):
        if name not in changed:
            continue
        kind = "new" if name not in before else ("cut" if name in cut else "rerouted")
        counts[kind] += 1
        shapes.append(f"stroke '{COLOURS[kind]}'")
        for layer, coordinates in sorted(after[name] - before.get(name, set())):
            ends = [point(*c) for c in coordinates]
            for (x1, y1), (x2, y2) in zip(ends, ends[1:]):
                shapes.append(f"line {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}")
    shapes += ["stroke none", "fill black", "font DejaVu-Sans", "font-size 14"]
    for cluster, (x, y) in sorted(clusters.items()):
        left, top = point(x, y)
        shapes.append(f"circle {left:.1f},{top:.1f} {left + 3:.1f},{top:.1f}")
        shapes.append(f"text {left + 4:.1f},{top - 4:.1f} '{cluster}'")
    legend = [("new", "new nets"), ("rerouted", "nets routed anew"), ("cut", "nets cut at freed pins")]
    for index, (kind, label) in enumerate(legend):
        shapes.append(f"fill '{COLOURS[kind]}'")
        shapes.append(f"text 10,{height + 20 + 18 * index:.0f} '{label}: {counts[kind]}'")
    with open(args.out, "w", encoding="utf-8") as target:
        target.write("\n".join(shapes) + "\n")
    moved = sorted(name for name in after if name not in changed and after[name] != before.get(name, set()))
    removed = sum(len(segments - after.get(name, set())) for name, segments in before.items())
    added = sum(len(segments - before.get(name, set())) for name, segments in after.items())
    total = sum(len(segments) for segments in before.values())
    print(f"Patch picture: {counts['new']} new nets, {counts['rerouted']} routed anew, {counts['cut']} nets cut, "
          f"written to {args.out}")
    print(f"Wiring: {len(moved)} other nets moved by the router; of {total} wire segments {removed} removed "
          f"and {added} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
