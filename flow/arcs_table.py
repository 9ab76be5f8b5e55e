"""Pin-level arcs of the block's timing views, as tables for the integration notes."""
import argparse
import os
import re
import sys

# PORT GROUPS
# In the order of the interface document's tables. A port that no group
# names fails the script, so that a new port can't drop out of the table.
GROUPS = [
    ("segment link inputs", r"seg_valid|seg_data\[\d+\]"),
    ("``seg_ready``", r"seg_ready"),
    ("ROI link outputs", r"roi_valid|roi_data\[\d+\]"),
    ("``roi_ready``", r"roi_ready"),
    ("pixel inputs", r"pix_in_valid|pix_in_data\[\d+\]"),
    ("pixel outputs", r"pix_out_valid|pix_out_data\[\d+\]"),
    ("control-port inputs", r"axi_(awvalid|awaddr\[\d+\]|awprot\[\d+\]|wvalid|wdata\[\d+\]|wstrb\[\d+\]|bready"
                            r"|arvalid|araddr\[\d+\]|arprot\[\d+\]|rready)"),
    ("control-port outputs", r"axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])"),
    ("``rst_n``", r"rst_n"),
    ("``ctrl_rst_n``", r"ctrl_rst_n"),
    ("``scan_in``", r"scan_in\[\d+\]"),
    ("``scan_out``", r"scan_out\[\d+\]"),
    ("``mbist_done``, ``mbist_fail``", r"mbist_done|mbist_fail"),
    ("``scan_en``, ``test_mode``, ``mbist_en``", r"scan_en|test_mode|mbist_en"),
    ("``clk``", r"clk"),
    ("``ctrl_clk``", r"ctrl_clk"),
]

ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "rising_edge": "clock to output",
    "min_clock_tree_path": "clock tree, early",
    "max_clock_tree_path": "clock tree, late",
    "min_pulse_width": "minimum pulse width",
    "minimum_period": "minimum period",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """Every arc of the view as (port, related pin, timing type) -> values."""
    arcs = {}
    stack = []
    port = related = timing_type = None
    table = None
    values = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                group, argument = opened.groups()
                stack.append(group)
                if group == "pin":
                    port = argument.strip('"')
                elif group == "timing":
                    related = timing_type = None
                elif group in TABLES:
                    table, values = group, []
                continue
            if text.startswith("}"):
                group = stack.pop() if stack else None
                if group in TABLES and table:
                    if not values:
                        raise ValueError(f"{path}: {port} {table} has no values")
                    arcs.setdefault((port, related, timing_type), []).extend(values)
                    table = None
                elif group == "pin":
                    port = None
                continue
            match = re.match(r'^related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"^timing_type\s*:\s*(\w+)", text)
            if match:
                timing_type = match.group(1)
                continue
            if table:
                values.extend(float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                                     text.split("values", 1)[-1])
                              if text.startswith(("values", '"')))
    if stack:
        raise ValueError(f"{path}: unbalanced groups, {stack} left open")
    if not arcs:
        raise ValueError(f"{path}: no timing arc found")
    return arcs


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise ValueError(f"port {port} belongs to no group of the table")


def summarize(arcs):
    rows = {}
    for (port, related, timing_type), values in arcs.items():
        if timing_type not in ARC_NAMES:
            raise ValueError(f"timing type {timing_type} of {port} is not known to the table")
        key = (group_of(port), ARC_NAMES[timing_type], related or "")
        low, high = rows.get(key, (min(values), max(values)))
        rows[key] = (min(low, *values), max(high, *values))
    return rows


def ordered(keys):
    group_order = {name: index for index, (name, _) in enumerate(GROUPS)}
    arc_order = {name: index for index, name in enumerate(ARC_NAMES.values())}
    return sorted(keys, key=lambda key: (group_order[key[0]], arc_order[key[1]], key[2]))


def span(pair):
    if pair is None:
        return "none"
    low, high = pair
    return f"{low:+.3f}" if abs(high - low) < 0.0005 else f"{low:+.3f} to {high:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--view", action="append", required=True,
                        help="NAME=SLOW.lib,FAST.lib, once for each mode's pair of views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {}
    files = {}
    for entry in args.view:
        name, pair = entry.split("=", 1)
        slow, fast = pair.split(",")
        files[name] = (slow, fast)
        views[name] = {corner: summarize(read_arcs(os.path.join(args.folder, file)))
                       for corner, file in (("slow", slow), ("fast", fast))}

    out = [".. Generated by flow/arcs_table.py (make arcs_table) from the timing views; do not edit.", ""]
    for name, corners in views.items():
        slow, fast = files[name]
        out += [f"Views of ``{name}`` (``{slow}`` and ``{fast}``)",
                "", ".. list-table::", "   :header-rows: 1", "",
                "   * - ports", "     - arc", "     - related pin", "     - slow (ns)", "     - fast (ns)"]
        for key in ordered(set(corners["slow"]) | set(corners["fast"])):
            out += [f"   * - {key[0]}", f"     - {key[1]}", f"     - ``{key[2]}``" if key[2] else "     - none",
                    f"     - {span(corners['slow'].get(key))}", f"     - {span(corners['fast'].get(key))}"]
        out.append("")

    # Views of one mode at two grades, compared arc by arc
    graded = {}
    for name in views:
        match = re.fullmatch(r"(\w+?)_(\d+)", name)
        if match:
            graded.setdefault(match.group(1), []).append(name)
    for mode, names in graded.items():
        if len(names) != 2:
            continue
        first, second = names
        changed = []
        for corner in ("slow", "fast"):
            for key in ordered(set(views[first][corner]) | set(views[second][corner])):
                one, other = views[first][corner].get(key), views[second][corner].get(key)
                if one is None or other is None:
                    changed.append((corner, key, "only in one grade's view"))
                    continue
                shift = max(abs(one[0] - other[0]), abs(one[1] - other[1]))
                if shift >= 0.0005:
                    changed.append((corner, key, f"up to {shift * 1000:.1f} ps"))
        out += [f"Arcs of ``{mode}`` that differ between ``{first}`` and ``{second}``", ""]
        if changed:
            out += [f"* {corner}: {key[0]}, {key[1]} from ``{key[2]}``, {note}" for corner, key, note in changed]
        else:
            out.append(f"* none: every arc of ``{first}`` equals ``{second}``'s within 0.5 ps")
        out.append("")

    with open(args.out, "w") as file:
        file.write("\n".join(out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"FAIL arcs table: {error}")
        sys.exit(1)
