#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_chains import read_report  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dll\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PORT = "PORT"


class TraceError(Exception):
    pass


# NETLIST
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8") as source:
            for line in source:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, directions):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)

    netlist = {"cells": {}, "drivers": {}, "loads": {}, "ports": {}, "pins": {}}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\s*(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$", words[1])
            if not match:
                raise TraceError(f"{path}: unparsed port declaration '{statement.strip()}'")
            name = net_name(match.group(3))
            if match.group(1) is None:
                bits = [name]
            else:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                netlist["ports"][bit] = keyword
                if keyword == "input":
                    netlist["drivers"][bit] = (PORT, bit)
                else:
                    netlist["loads"].setdefault(bit, []).append((PORT, bit))
            continue
        if keyword == "assign":
            raise TraceError(f"{path}: assign statements are not traced: '{statement.strip()}'")
        if keyword in ("module", "wire", "endmodule"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise TraceError(f"{path}: unparsed instance '{statement.strip()[:80]}'")
        master, inst = match.group(1), net_name(match.group(2))
        netlist["cells"][inst] = master
        for pin, net in connection.findall(match.group(3)):
            net = net_name(net)
            if not net:
                continue
            netlist["pins"][(inst, pin)] = net
            direction = directions.get((master, pin))
            if direction is None:
                raise TraceError(f"{path}: no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                netlist["drivers"][net] = (inst, pin)
            elif direction == "INPUT":
                netlist["loads"].setdefault(net, []).append((inst, pin))
    return netlist


def pin_net(netlist, inst, pin):
    return netlist["pins"].get((inst, pin))


# TRACING
def follow(netlist, start):
    """Scan pins reached from a net through buffers and inverters, with the count of inversions."""
    reached = []
    seen = {start}
    queue = deque([(start, 0)])
    while queue:
        net, inversions = queue.popleft()
        for inst, pin in netlist["loads"].get(net, []):
            if inst == PORT:
                if pin.startswith("scan_out["):
                    reached.append((PORT, pin, inversions))
                continue
            master = netlist["cells"][inst]
            if SCAN_FLOP.match(master) and pin == "SCD" or LOCKUP_LATCH.match(master) and pin == "D":
                reached.append((inst, pin, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pin_net(netlist, inst, "Y" if INVERTER.match(master) else "X")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTER.match(master))))
    return reached


def clock_port(netlist, net, cache):
    """The port that drives a clock pin through buffers and clock gates."""
    path = []
    while net not in cache:
        path.append(net)
        driver = netlist["drivers"].get(net)
        if driver is None:
            result = None
            break
        inst, pin = driver
        if inst == PORT:
            result = pin
            break
        master = netlist["cells"][inst]
        if BUFFER.match(master):
            net = pin_net(netlist, inst, "A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = pin_net(netlist, inst, "CLK")
        else:
            result = f"{master}/{pin}"
            break
    else:
        result = cache[net]
    for step in path:
        cache[step] = result
    return result


# A net's value in shift, from the held ports through simple gates, or None
GATE = re.compile(r"sg13g2_(and|or|nand|nor)(\d)(b?)_\d+$")


def value_in_shift(netlist, net, holds, cache):
    if net in cache:
        return cache[net]
    cache[net] = None
    driver = netlist["drivers"].get(net)
    result = None
    if driver is not None:
        inst, pin = driver
        master = PORT if inst == PORT else netlist["cells"][inst]
        inputs = lambda *pins: [value_in_shift(netlist, pin_net(netlist, inst, name), holds, cache) for name in pins]
        if inst == PORT:
            result = int(holds[pin]) if pin in holds else None
        elif master == "sg13g2_tiehi":
            result = 1
        elif master == "sg13g2_tielo":
            result = 0
        elif BUFFER.match(master):
            result = inputs("A")[0]
        elif INVERTER.match(master):
            value = inputs("A")[0]
            result = None if value is None else 1 - value
        elif re.match(r"sg13g2_mux2_\d+$", master):
            select, = inputs("S")
            result = None if select is None else inputs("A1" if select else "A0")[0]
        elif GATE.match(master):
            kind, width, inverted = GATE.match(master).groups()
            names = list("ABCD"[:int(width)])
            flipped = set()
            if inverted:
                # One input of a "b" gate is inverted: A_N on nand and and, B_N on nor and or
                flipped.add(0 if kind in ("and", "nand") else 1)
                names = [name + "_N" if index in flipped else name for index, name in enumerate(names)]
            values = inputs(*names)
            values = [1 - value if index in flipped and value is not None else value
                      for index, value in enumerate(values)]
            dominant = 0 if kind in ("and", "nand") else 1
            if dominant in values:
                result = dominant
            elif None not in values:
                result = 1 - dominant
            if result is not None and kind in ("nand", "nor"):
                result = 1 - result
    cache[net] = result
    return result


def trace_chains(netlist, chains):
    clocks = {}
    traced = []
    for chain in range(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in netlist["ports"] or scan_out not in netlist["ports"]:
            raise TraceError(f"chain {chain}: no port {scan_in} or {scan_out}")
        elements = []
        parity = 0
        inverting = 0
        net = scan_in
        seen = set()
        while True:
            reached = follow(netlist, net)
            if len(reached) != 1:
                where = elements[-1]["name"] if elements else scan_in
                names = ", ".join(f"{inst}/{pin}" for inst, pin, _ in reached) or "nothing"
                raise TraceError(f"chain {chain}: after {where} the scan path reaches {names}")
            inst, pin, steps = reached[0]
            parity = (parity + steps) % 2
            inverting += steps % 2
            if inst == PORT:
                if pin != scan_out:
                    raise TraceError(f"chain {chain} leaves on {pin}, not on {scan_out}")
                break
            if inst in seen:
                raise TraceError(f"chain {chain} loops at {inst}")
            seen.add(inst)
            master = netlist["cells"][inst]
            clock_pin = "CLK" if SCAN_FLOP.match(master) else "GATE_N"
            clock = clock_port(netlist, pin_net(netlist, inst, clock_pin), clocks)
            elements.append({"name": inst, "latch": bool(LOCKUP_LATCH.match(master)), "clock": clock,
                             "master": master, "inverted": parity})
            net = pin_net(netlist, inst, "Q")
            if net is None:
                raise TraceError(f"chain {chain}: {inst} has no Q net")
        traced.append({"index": chain, "in": scan_in, "out": scan_out, "elements": elements,
                       "inverting": inverting, "inverted": parity})
    return traced


# SHIFT SETTINGS
def read_shift_settings(paths):
    text = ""
    for path in paths:
        with open(path, encoding="utf-8") as source:
            text += source.read() + "\n"
    holds = {}
    for value, ports in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text, re.M):
        for port in ports.split():
            holds[port] = value
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
    clocks = {}
    for name, period in re.findall(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text, re.M):
        if period.startswith("$"):
            if period[1:] not in variables:
                raise TraceError(f"no value for {period} of clock {name} in {' '.join(paths)}")
            period = variables[period[1:]]
        clocks[name] = float(period)
    if not clocks or not holds:
        raise TraceError(f"no clocks or no case analysis in {' '.join(paths)}")
    return holds, clocks


def main():
    parser = argparse.ArgumentParser(description="Scan chain definition traced from the final netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sdc", action="append", required=True, help="shift-mode constraints and the files they source")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift beside the case analysis")
    parser.add_argument("--stitch-report", help="chain report of the stitch stage, which the order must equal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, read_directions(args.lef))
        holds, clocks = read_shift_settings(args.sdc)
        for item in args.hold:
            port, value = item.split("=", 1)
            holds[port] = value
        for port in list(holds) + list(clocks):
            if netlist["ports"].get(port) != "input":
                raise TraceError(f"{port} is held or clocked in shift, but it is no input of the netlist")
        chains = trace_chains(netlist, args.chains)

        # Every scan enable, clock-gate test enable and flop reset must come
        # out of the holds at the value that shifts.
        values = {}
        wanted = {("flop", "SCE"): 1, ("flop", "RESET_B"): 1, ("gate", "SCE"): 1, ("latch", "RESET_B"): 1}
        counts = {key: 0 for key in wanted}
        for inst, master in sorted(netlist["cells"].items()):
            kind = "flop" if SCAN_FLOP.match(master) else "gate" if CLOCK_GATE.match(master) else \
                "latch" if LOCKUP_LATCH.match(master) else None
            for (group, pin), value in wanted.items():
                if group != kind:
                    continue
                found = value_in_shift(netlist, pin_net(netlist, inst, pin), holds, values)
                if found != value:
                    raise TraceError(f"{inst}/{pin} is {'unknown' if found is None else found} in shift, "
                                     f"expected {value}")
                counts[(group, pin)] += 1

        flops = [name for name, master in netlist["cells"].items() if SCAN_FLOP.match(master)]
        on_chains = [element["name"] for chain in chains for element in chain["elements"] if not element["latch"]]
        if len(set(on_chains)) != len(flops):
            raise TraceError(f"{len(set(on_chains))} of {len(flops)} scan flops are on the chains")
        for chain in chains:
            for element in chain["elements"]:
                if element["clock"] not in clocks:
                    raise TraceError(f"chain {chain['index']}: {element['name']} is clocked from "
                                     f"{element['clock']}, no clock of shift mode")

        if args.stitch_report:
            stitched, _, problems = read_report(args.stitch_report)
            if problems:
                raise TraceError(f"{args.stitch_report}: {problems[0]}")
            for chain in chains:
                names = [element["name"] for element in chain["elements"]]
                if chain["index"] not in stitched or stitched[chain["index"]][1] != names:
                    raise TraceError(f"chain {chain['index']} of the netlist differs from the stitch report")
    except (TraceError, OSError) as error:
        print(f"SCAN DEFINITION FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.netlist, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    latches = [element for chain in chains for element in chain["elements"] if element["latch"]]

    lines = [
        f"# Generated by flow/scan_definition.py from {os.path.basename(args.netlist)}; rebuilt by make handoff.",
        "# Data enters at scan_in, passes the elements in the order given and leaves at scan_out.",
        f"netlist {os.path.basename(args.netlist)} sha256 {digest}",
        "mode shift",
    ]
    lines += [f"hold {port} {holds[port]}" for port in sorted(holds)]
    lines += [f"clock {name} period_ns {clocks[name]:.3f} rising" for name in sorted(clocks)]
    lines.append(f"scan_enable_high flops {counts[('flop', 'SCE')]}")
    lines.append(f"reset_released flops {counts[('flop', 'RESET_B')]} latches {counts[('latch', 'RESET_B')]}")
    lines.append(f"clock_gate_open gates {counts[('gate', 'SCE')]}")
    lines.append(f"chains {len(chains)} flops {len(on_chains)} lockup_latches {len(latches)}")
    for chain in chains:
        flops_here = [element for element in chain["elements"] if not element["latch"]]
        domains = []
        for element in flops_here:
            if not domains or domains[-1][0] != element["clock"]:
                domains.append([element["clock"], 0])
            domains[-1][1] += 1
        lines.append("")
        lines.append(f"chain {chain['index']}")
        lines.append(f"  scan_in {chain['in']}")
        lines.append(f"  scan_out {chain['out']}")
        lines.append(f"  length {len(flops_here)}")
        lines.append(f"  inverting_links {chain['inverting']} output_inverted {chain['inverted']}")
        lines.append("  clocks " + " then ".join(f"{clock} {count}" for clock, count in domains))
        for position, element in enumerate(chain["elements"]):
            if element["latch"]:
                before = chain["elements"][position - 1]["name"] if position else chain["in"]
                lines.append(f"  lockup {element['name']} {element['master']} gate_n {element['clock']} after {before}")
        lines.append("  order")
        count = 0
        for element in chain["elements"]:
            flag = " inverted" if element["inverted"] else ""
            if element["latch"]:
                lines.append(f"    -   {element['name']} {element['clock']} lockup{flag}")
            else:
                count += 1
                lines.append(f"    {count:<3d} {element['name']} {element['clock']}{flag}")
        lines.append(f"end chain {chain['index']}")

    with open(args.out, "w", encoding="utf-8") as target:
        target.write("\n".join(lines) + "\n")
    print(f"Scan definition: {len(chains)} chains, {len(on_chains)} flops, {len(latches)} lock-up latches, "
          f"lengths {min(len(c['elements']) - sum(e['latch'] for e in c['elements']) for c in chains)} to "
          f"{max(len(c['elements']) - sum(e['latch'] for e in c['elements']) for c in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
