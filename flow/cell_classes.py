#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# CLASSES
# The first rule that matches a cell gives its class. A rule is a class, a
# master pattern, a name pattern and a network ("" matches any). Fill and
# macros are counted apart from the cells.
REPAIR_NAMES = r"rebuffer\d+|split\d+|fanout\d+|load_slew\d+|max_cap\d+|wire\d+"
TREE_NAMES = r"(core|ctrl)_reset_(root|node|leaf|repeater)_\d+"
RULES = [
    ("fill", r"sg13g2_(fill|decap)_\w+", r".*", ""),
    ("macro", r"RM_IHPSG13_\w+", r".*", ""),
    ("antenna", r"sg13g2_antennanp", r".*", ""),
    ("spare", r"sg13g2_\w+", r"spare_c\d+_\w+", ""),
    ("tie", r"sg13g2_tie(hi|lo)", r".*", ""),
    ("lockup", r"sg13g2_dllrq_\d+", r"scan_lockup_\d+", ""),
    ("flop", r"sg13g2_s?dfrbpq_\d+", r".*", ""),
    ("clock", r"sg13g2_s?lgcp_\d+", r".*", ""),
    ("clock", r"sg13g2_\w+", r"clkbuf_.*|clkload\d+", ""),
    ("clock", r"sg13g2_(buf|inv)_\d+", r".*", "clock"),
    ("hold", r"sg13g2_\w+", r"hold\d+|eco_hold\d*(_\d+)?", ""),
    ("scan_enable", r"sg13g2_(buf_\d+|dlygate\w+)", r".*", "scan_enable"),
    ("port", r"sg13g2_(buf_\d+|dlygate\w+)", r"input\d+|output\d+|scan_in_buffer_\d+", ""),
    ("reset", r"sg13g2_buf_\d+", TREE_NAMES, ""),
    ("reset", r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)", REPAIR_NAMES, "reset"),
    ("setup", r"sg13g2_\w+", r"rebuffer\d+|split\d+|clone\d+", ""),
    ("rebuilt", r"sg13g2_\w+", r"remap\d+", ""),
    ("electrical", r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)", r"fanout\d+|load_slew\d+|max_cap\d+|wire\d+", ""),
    ("synth_buffer", r"sg13g2_buf_\d+", r"SYNTH", ""),
    ("logic", r"sg13g2_\w+", r"SYNTH", ""),
]

# Anything else must be named here by master and name pattern.
OTHER = []

TITLES = {
    "logic": "logic from synthesis",
    "synth_buffer": "synthesis buffers",
    "rebuilt": "logic rebuilt by setup repair",
    "flop": "scan flops",
    "clock": "clock tree and clock gates",
    "hold": "hold buffers",
    "setup": "setup repair buffers",
    "electrical": "electrical repair buffers",
    "scan_enable": "scan enable tree",
    "reset": "reset tree buffers",
    "port": "port buffers",
    "antenna": "antenna diodes",
    "tie": "tie cells",
    "lockup": "lock-up latch",
    "spare": "spare cells and their ties",
    "other": "other",
    "fill": "fill and decap",
    "macro": "SRAM macros",
}
CELL_CLASSES = ["logic", "synth_buffer", "rebuilt", "flop", "clock", "hold", "setup",
                "electrical", "scan_enable", "reset", "port", "antenna", "tie", "lockup", "spare", "other"]
APART = ["fill", "macro"]


def read_dump(path):
    cells = []
    with open(path) as dump:
        header = dump.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "area", "network"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in dump:
            name, master, area, network = line.rstrip("\n").split("\t")
            cells.append((name, master, float(area), "" if network == "-" else network))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def classify(name, master, network, synthesized):
    for cls, master_pattern, name_pattern, net in RULES:
        if not re.fullmatch(master_pattern, master):
            continue
        if name_pattern == "SYNTH":
            if name not in synthesized:
                continue
        elif not re.fullmatch(name_pattern, name):
            continue
        if net and net != network:
            continue
        return cls
    for master_pattern, name_pattern in OTHER:
        if re.fullmatch(master_pattern, master) and re.fullmatch(name_pattern, name):
            return "other"
    return None


def name_pattern(name):
    return re.sub(r"\d+", "N", name.split(".")[-1])


def read_pins(path):
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(dict)
    outputs = collections.defaultdict(dict)
    masters = {}
    with open(path) as pins:
        pins.readline()
        for line in pins:
            inst, master, pin, direction, net = line.rstrip("\n").split("\t")
            masters[inst] = master
            if direction == "out":
                drivers[net] = (inst, pin)
                outputs[inst][pin] = net
            else:
                loads[net].append((inst, pin))
                inputs[inst][pin] = net
    return drivers, loads, inputs, outputs, masters


def single_input(inst, inputs):
    nets = list(inputs[inst].values())
    return nets[0] if len(nets) == 1 else None


def endpoint_kind(inst, pin, master, source_master):
    if master == "port":
        return "output port"
    if master.startswith("RM_"):
        group = re.sub(r"\[\d+\]$", "", pin)
        group = re.sub(r"^[AB]_", "", group)
        return f"SRAM {group}"
    if re.fullmatch(r"sg13g2_s?dfrbpq_\d+", master):
        if pin == "SCD":
            if re.fullmatch(r"sg13g2_s?dfrbpq_\d+|sg13g2_dllrq_\d+", source_master):
                return "flop SCD from the previous flop"
            return "flop SCD from a port"
        return f"flop {pin}"
    return "logic input"


def chain_analysis(pins_path, classes, lines):
    drivers, loads, inputs, outputs, masters = read_pins(pins_path)
    cls_of = {name: cls for name, (cls, _) in classes.items()}

    # HOLD CHAINS
    # Each pin that a hold buffer drives and that is no hold buffer itself is
    # an endpoint. Walking up through hold buffers gives the chain length
    # and the cell that the chain starts from.
    def hold_chain(net):
        count = 0
        while net in drivers and cls_of.get(drivers[net][0]) == "hold":
            count += 1
            net = single_input(drivers[net][0], inputs)
            if net is None:
                break
        source = drivers.get(net, ("", ""))[0] if net else ""
        return count, masters.get(source, "")

    endpoint_chains = collections.defaultdict(list)
    served = collections.defaultdict(set)
    for inst, cls in cls_of.items():
        if cls != "hold":
            continue
        stack = list(outputs[inst].values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if cls_of.get(load) == "hold":
                    stack.extend(outputs[load].values())
                    continue
                count, source_master = hold_chain(net)
                kind = endpoint_kind(load, pin, masters.get(load, ""), source_master)
                served[inst].add(kind)
                endpoint_chains[kind].append((f"{load}/{pin}", count))

    by_kind = collections.Counter()
    for inst, kinds in served.items():
        by_kind[" + ".join(sorted(kinds)) if len(kinds) > 1 else next(iter(kinds))] += 1

    lines.append("")
    lines.append("Hold buffers by the endpoints they serve")
    lines.append(f"{'endpoint':<44} {'buffers':>8}")
    for kind, count in by_kind.most_common():
        lines.append(f"{kind:<44} {count:>8d}")
    lines.append("")
    lines.append("Endpoints behind hold buffers, by kind and chain length")
    lines.append(f"{'endpoint':<44} {'pins':>6} {'mean':>6} {'most':>6}  lengths")
    for kind, chains in sorted(endpoint_chains.items(), key=lambda item: -len(item[1])):
        unique = dict(chains)
        lengths = collections.Counter(unique.values())
        spread = " ".join(f"{length}:{count}" for length, count in sorted(lengths.items()))
        lines.append(f"{kind:<44} {len(unique):>6d} {sum(unique.values()) / len(unique):>6.2f} "
                     f"{max(unique.values()):>6d}  {spread}")

    # BUFFER CHAINS
    # The depth of a repair buffer is the number of buffers of its own class
    # in series from it back to the first cell of another class.
    def depth_table(cls_name, title):
        members = [inst for inst, cls in cls_of.items() if cls == cls_name]
        depth = {}

        def depth_of(inst):
            seen = []
            current = inst
            while current not in depth:
                seen.append(current)
                net = single_input(current, inputs)
                upstream = drivers.get(net, ("", ""))[0] if net else ""
                if cls_of.get(upstream) != cls_name or upstream in seen:
                    depth[current] = 1
                    break
                current = upstream
            for node in reversed(seen):
                if node not in depth:
                    net = single_input(node, inputs)
                    depth[node] = depth[drivers[net][0]] + 1
            return depth[inst]

        ends = []
        for inst in members:
            feeds_same = any(cls_of.get(load) == cls_name
                             for net in outputs[inst].values() for load, _ in loads[net])
            if not feeds_same:
                ends.append((depth_of(inst), inst))
        lengths = collections.Counter(length for length, _ in ends)
        lines.append("")
        lines.append(f"{title}: {len(members)} cells, {len(ends)} chain ends, chain length:count "
                     + " ".join(f"{length}:{count}" for length, count in sorted(lengths.items())))
        for length, inst in sorted(ends, reverse=True)[:5]:
            net = next(iter(outputs[inst].values()), "")
            sinks = ", ".join(f"{load}/{pin}" for load, pin in loads.get(net, [])[:3])
            lines.append(f"  {length} in series, ending at {inst} into {sinks}")

    depth_table("setup", "Setup repair chains")
    depth_table("hold", "Hold buffer chains")
    depth_table("electrical", "Electrical repair chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=2, action="append", metavar=("LABEL", "DUMP"), required=True,
                        help="stage label and its cell list, in flow order, synthesis first")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="class, stage, count and area as TSV")
    parser.add_argument("--pins", help="signal pins of the last stage, for the chain counts")
    args = parser.parse_args()

    labels = [label for label, _ in args.stage]
    stages = {label: read_dump(path) for label, path in args.stage}
    synthesized = {name for name, _, _, _ in stages[labels[0]]}

    counts = {label: collections.Counter() for label in labels}
    areas = {label: collections.defaultdict(float) for label in labels}
    unmatched = collections.Counter()
    classes_of = {}
    for label in labels:
        classes_of[label] = {}
        for name, master, area, network in stages[label]:
            cls = classify(name, master, network, synthesized)
            if cls is None:
                unmatched[(label, master, name_pattern(name))] += 1
                continue
            classes_of[label][name] = (cls, master)
            counts[label][cls] += 1
            areas[label][cls] += area

    if unmatched:
        for (label, master, pattern), count in sorted(unmatched.items()):
            print(f"unmatched: {label} {master} {pattern} x{count}", file=sys.stderr)
        sys.exit(f"{sum(unmatched.values())} cells match no class")

    # STAGE OF ORIGIN
    # Each cell of the last stage is counted at the first stage that holds
    # its name.
    last = labels[-1]
    origin = collections.defaultdict(collections.Counter)
    for name, (cls, _) in classes_of[last].items():
        for label in labels:
            if name in classes_of[label]:
                origin[cls][label] += 1
                break

    masters = collections.defaultdict(collections.Counter)
    other_patterns = collections.Counter()
    for name, (cls, master) in classes_of[last].items():
        masters[cls][master] += 1
        if cls == "other":
            other_patterns[(master, name_pattern(name))] += 1

    # REPORT
    width = max(len(title) for title in TITLES.values())
    lines = []

    def table(title, values, fmt):
        lines.append(title)
        lines.append(f"{'class':<{width}} " + " ".join(f"{label:>14}" for label in labels))
        for cls in CELL_CLASSES:
            lines.append(f"{TITLES[cls]:<{width}} " + " ".join(fmt(values[label][cls]) for label in labels))
        lines.append(f"{'cells':<{width}} " + " ".join(
            fmt(sum(values[label][cls] for cls in CELL_CLASSES)) for label in labels))
        for cls in APART:
            lines.append(f"{TITLES[cls]:<{width}} " + " ".join(fmt(values[label][cls]) for label in labels))
        lines.append("")

    table("Cells by class and stage", counts, lambda value: f"{value:>14d}")
    table("Cell area by class and stage, um2", areas, lambda value: f"{value:>14.1f}")

    lines.append(f"Cells of {last} by the stage that added them")
    lines.append(f"{'class':<{width}} " + " ".join(f"{label:>14}" for label in labels))
    for cls in CELL_CLASSES + APART:
        lines.append(f"{TITLES[cls]:<{width}} " + " ".join(f"{origin[cls][label]:>14d}" for label in labels))
    lines.append("")

    lines.append(f"Masters of {last} by class")
    for cls in CELL_CLASSES + APART:
        top = ", ".join(f"{master} {count}" for master, count in masters[cls].most_common(8))
        lines.append(f"{TITLES[cls]}: {top or 'none'}")
    lines.append("")
    lines.append("Other cells by master and name pattern")
    for (master, pattern), count in sorted(other_patterns.items()):
        lines.append(f"{master} {pattern} {count}")
    if not other_patterns:
        lines.append("none")

    if args.pins:
        chain_analysis(args.pins, classes_of[last], lines)

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(args.table, "w") as out:
        out.write("class\tstage\tcount\tarea\n")
        for cls in CELL_CLASSES + APART:
            for label in labels:
                out.write(f"{cls}\t{label}\t{counts[label][cls]}\t{areas[label][cls]:.1f}\n")
    print(f"Cell classes: {sum(counts[last][cls] for cls in CELL_CLASSES)} cells at {last}, "
          f"{sum(areas[last][cls] for cls in CELL_CLASSES):.0f} um2")


if __name__ == "__main__":
    main()
