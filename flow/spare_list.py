#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPARE_PREFIX = "spare_"
EXPECT_HEADER = ["name", "master", "unit", "x_um", "y_um"]
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class SpareListError(Exception):
    pass


# DEF READING
# Returns the distance unit and the components as (line, name, master,
# rest of the statement). A statement may run over several lines.
def read_components(path):
    scale = None
    declared = None
    components = []
    statement = []
    start = 0
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if declared is None:
                units = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if units:
                    scale = int(units.group(1))
                section = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", text)
                if section:
                    declared = int(section.group(1))
                continue
            if re.fullmatch(r"END\s+COMPONENTS", text):
                if statement:
                    raise SpareListError(f"{path}, line {start}: component statement without its ';'")
                break
            if not text:
                continue
            if not statement:
                start = number
            statement.append(text)
            if not text.endswith(";"):
                continue
            match = COMPONENT.fullmatch(" ".join(statement)[:-1].strip())
            if not match:
                raise SpareListError(f"{path}, line {start}: cannot read the component '{' '.join(statement)[:80]}'")
            components.append((start, match.group(1), match.group(2), match.group(3)))
            statement = []
        else:
            raise SpareListError(f"{path}: no COMPONENTS section" if declared is None
                                 else f"{path}: COMPONENTS has no END")
    if scale is None:
        raise SpareListError(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
    if len(components) != declared:
        raise SpareListError(f"{path}: COMPONENTS says {declared}, the section holds {len(components)}")
    return scale, components


def read_spares(path):
    scale, components = read_components(path)
    spares = []
    for line, name, master, rest in components:
        if not name.startswith(SPARE_PREFIX):
            continue
        place = PLACEMENT.search(rest)
        if not place:
            raise SpareListError(f"{path}, line {line}: spare {name} has no placement")
        spares.append({
            "name": name,
            "master": master,
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
            "orientation": place.group(3),
        })
    if not spares:
        raise SpareListError(f"{path}: no component named {SPARE_PREFIX}*")
    return spares


# LIST OF THE SPARES STAGE
def read_expected(path):
    expected = {}
    with open(path, encoding="utf-8") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != EXPECT_HEADER:
            raise SpareListError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(EXPECT_HEADER) or not fields[0].startswith(SPARE_PREFIX):
                raise SpareListError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
            expected[fields[0]] = fields[1]
    if not expected:
        raise SpareListError(f"{path} lists no spare")
    return expected


def compare(spares, expected, def_path):
    found = {spare["name"]: spare["master"] for spare in spares}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} spares missing ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"{len(extra)} spare names that the spares stage did not make ({', '.join(extra[:5])})")
    if changed:
        problems.append(f"{len(changed)} spares of another master ({', '.join(changed[:5])})")
    if problems:
        raise SpareListError(f"{def_path}: " + "; ".join(problems))


# USE BY A METAL-ONLY CHANGE
# A spare named in the patch serves the function of the net on its output.
OUTPUT_PINS = {"X", "Y", "Q"}
USES = [
    (re.compile(r"u_mbist\.mbist_map\[(\d+)\]$"), "MBIST_MAP bit {0} register (STATUS bit 16+{0})"),
    (re.compile(r"eco_map_next(?:_n)?\[(\d+)\]$"), "set logic of MBIST_MAP bit {0}"),
    (re.compile(r"eco_map_out\[(\d+)\]$"), "buffer of MBIST_MAP bit {0} to the STATUS read"),
    (re.compile(r"eco_rdata_next(?:_n)?\[(\d+)\]$"), "STATUS read, read-data bit {0}"),
    (re.compile(r"eco_status_(?:select|select_far|addr_n)$"), "STATUS read select"),
    (re.compile(r"eco_check_all_late_[nb]$"), "copy of the BIST check flag"),
    (re.compile(r"eco_wr_en_next$"), "input-buffer write enable cleared on the clock edge"),
    (re.compile(r"eco_mreq_toggle_next$"), "request toggle cleared on the clock edge"),
    (re.compile(r"eco_bus_data_next$"), "BIST write data cleared on the clock edge"),
    (re.compile(r"eco_high_spare_c\d+_buf_\d+$"), "holds clear pins of registers without reset high"),
]


# A spare whose output the DEF connects is in use, also one that the patch
# takes through a rule rather than by name (tie:high takes spare buffers).
def read_spare_outputs(path):
    outputs = {}
    in_nets = False
    statement = []
    connection = re.compile(r"\(\s*(" + SPARE_PREFIX + r"\S+)\s+(\S+)\s*\)")
    with open(path, encoding="utf-8") as source:
        for line in source:
            text = line.strip()
            if not in_nets:
                in_nets = re.match(r"NETS\s+\d+\s*;", text) is not None
                continue
            if re.fullmatch(r"END\s+NETS", text):
                return outputs
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            name = joined.split()[1] if joined.startswith("-") else None
            for instance, pin in connection.findall(joined):
                if pin in OUTPUT_PINS:
                    outputs[instance] = name
    raise SpareListError(f"{path}: no NETS section" if not in_nets else f"{path}: NETS has no END")


def read_patch(path):
    uses = {}
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#") or text == "instance\tpin\tnet":
                continue
            fields = text.split("\t")
            if len(fields) != 3:
                raise SpareListError(f"{path}, line {number}: cannot read '{text[:80]}'")
            instance, pin, net = fields
            if not instance.startswith(SPARE_PREFIX):
                continue
            uses.setdefault(instance, "")
            if pin in OUTPUT_PINS:
                net = net.split(":", 1)[1] if net.startswith("new:") else net
                for pattern, text_form in USES:
                    match = pattern.match(net)
                    if match:
                        uses[instance] = text_form.format(*match.groups())
                        break
                else:
                    raise SpareListError(f"{path}, line {number}: no function known for net {net}")
    missing = sorted(name for name, use in uses.items() if not use)
    if missing:
        raise SpareListError(f"{path}: spares with no output in the patch: {', '.join(missing[:5])}")
    return uses


def write_left(spares, uses, path):
    clusters = sorted({spare["name"].split("_")[1] for spare in spares})
    masters = sorted({spare["master"] for spare in spares})
    left = collections.Counter((spare["name"].split("_")[1], spare["master"])
                               for spare in spares if spare["name"] not in uses)
    lines = ["cluster\t" + "\t".join(masters)]
    for cluster in clusters:
        lines.append(cluster + "\t" + "\t".join(str(left[(cluster, master)]) for master in masters))
    lines.append("all\t" + "\t".join(str(sum(left[(cluster, master)] for cluster in clusters)) for master in masters))
    with open(path + ".new", "w", encoding="utf-8") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of the block from its DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--expect", help="list of the spares stage, whose every cell must be in the DEF")
    parser.add_argument("--out", help="spare list to write, as TSV")
    parser.add_argument("--patch", help="metal-only patch whose spares are marked as used")
    parser.add_argument("--left", help="table of the spares left, by cluster and cell, to write as TSV")
    args = parser.parse_args()

    try:
        spares = read_spares(args.def_path)
        if args.expect:
            compare(spares, read_expected(args.expect), args.def_path)
        uses = read_patch(args.patch) if args.patch else {}
        unknown = sorted(set(uses) - {spare["name"] for spare in spares})
        if unknown:
            raise SpareListError(f"{args.patch}: spares not in the DEF: {', '.join(unknown[:5])}")
        if args.patch:
            outputs = read_spare_outputs(args.def_path)
            idle = sorted(name for name in uses if name not in outputs)
            if idle:
                raise SpareListError(f"{args.def_path}: spares of the patch with no output net: {', '.join(idle[:5])}")
            for name, net in sorted(outputs.items()):
                if name in uses:
                    continue
                for pattern, text_form in USES:
                    match = pattern.match(net or "")
                    if match:
                        uses[name] = text_form.format(*match.groups())
                        break
                else:
                    raise SpareListError(f"{args.def_path}: spare {name} drives {net}, whose function is not known")
    except (OSError, SpareListError) as error:
        print(f"SPARE LIST FAIL: {error}", file=sys.stderr)
        return 1

    spares.sort(key=lambda spare: spare["name"])
    if args.out:
        lines = ["name\tcell\tx_um\ty_um\torientation" + ("\tuse" if args.patch else "")]
        lines += [f"{spare['name']}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['orientation']}"
                  + (f"\t{uses.get(spare['name'], 'free')}" if args.patch else "")
                  for spare in spares]
        with open(args.out + ".new", "w", encoding="utf-8") as target:
            target.write("\n".join(lines) + "\n")
        os.replace(args.out + ".new", args.out)

    if args.left:
        write_left(spares, uses, args.left)

    masters = collections.Counter(spare["master"] for spare in spares)
    clusters = {spare["name"].split("_")[1] for spare in spares}
    print(f"Spare list: {len(spares)} spares in {len(clusters)} clusters, "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
          + (f", written to {args.out}" if args.out else "")
          + (f"; {len(uses)} used by {args.patch}" if args.patch else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
