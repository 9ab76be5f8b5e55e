import argparse
import os
import re
import sys


def read_cells(netlist):
    cells = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(')
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                cells[match.group(2).replace('\\', '')] = match.group(1)
    return cells


def read_report(path):
    chains = {}
    lockups = []
    problems = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith('#') or text.startswith('//'):
                continue
            fields = [field for field in re.split(r'[\s,;]+', text) if field]
            keyword = fields[0].lower()
            if keyword == 'lockup':
                lockups.append(fields)
                continue
            if keyword == 'chain':
                fields = fields[1:]
            if len(fields) > 2 and fields[1].lower() == 'length':
                del fields[1]
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f'line {number} not parsed: {text[:80]}')
                continue
            index = int(fields[0])
            if index in chains:
                problems.append(f'line {number}: chain {index} listed twice')
            chains[index] = (int(fields[1]), [name.replace('\\', '') for name in fields[2:]])
    return chains, lockups, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lengths', required=True)
    parser.add_argument('--chains', type=int, default=20)
    parser.add_argument('--max-length', type=int, default=320)
    parser.add_argument('--first-stages', default=r'\.(sync|func)_first\b')
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not os.path.isfile(path):
            print(f'MISS {path} does not exist')
            sys.exit(2)

    cells = read_cells(args.netlist)
    flops = {name for name, cell in cells.items() if cell.startswith('sg13g2_sdf')}
    latches = {name for name, cell in cells.items() if cell.startswith('sg13g2_dll')}
    chains, lockups, problems = read_report(args.report)

    # CHAINS AGAINST THE NETLIST
    placed = {}
    latched = set()
    lengths = []
    for index in range(args.chains):
        if index not in chains:
            problems.append(f'chain {index} missing from the report')
            lengths.append(0)
            continue
        length, names = chains[index]
        lengths.append(length)
        if length > args.max_length:
            problems.append(f'chain {index} holds {length} flops, more than {args.max_length}')
        if not names:
            continue
        on_chain = 0
        for name in names:
            if name in flops:
                on_chain += 1
                if name in placed:
                    problems.append(f'{name} is on chains {placed[name]} and {index}')
                placed[name] = index
            elif name in latches:
                latched.add(name)
            else:
                problems.append(f'chain {index}: {name} is no scan flop or lock-up latch of the netlist')
        if on_chain != length:
            problems.append(f'chain {index}: report gives length {length} but lists {on_chain} flops')
        if re.search(args.first_stages, names[-1]):
            problems.append(f'chain {index} ends on the synchronizer stage {names[-1]}')
    for index in sorted(chains):
        if index >= args.chains:
            problems.append(f'chain {index} is beyond the {args.chains} scan ports')

    with open(args.lengths, 'w') as output:
        for length in lengths:
            output.write(f'{length:04x}\n')

    # SUMMARY
    off_chain = len(flops - set(placed)) if placed else None
    print(f'CHAINS {len(chains)} in the report, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops')
    print(f'NETLIST {len(flops)} scan flops, {len(latches)} lock-up latches')
    print(f'LATCHES {len(latched)} on the chains, {len(lockups)} in the report')
    if off_chain is not None:
        print(f'NETLIST {off_chain} scan flops on no chain')
    for problem in problems:
        print(f'MISS {problem}')
    if problems:
        sys.exit(1)


if __name__ == '__main__':
    main()
