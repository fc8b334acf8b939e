#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) \\?(\S+)\s+\(', re.M)
CLONE = re.compile(r'_clone\d+$')


def read_record(path):
    sources = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith('#') or fields[0] == 'register':
                continue
            if len(fields) != 5 or not fields[2].isdigit():
                sys.exit(f'{path}: not a line of the clone record: {line.strip()}')
            sources.append((fields[0], int(fields[2])))
    if not sources:
        sys.exit(f'{path}: no cloned registers')
    return sources


# the copies of the record must be exactly the registers named _clone<N> in the netlist
def check_netlist(path, sources):
    with open(path) as handle:
        registers = set(name for master, name in INSTANCE.findall(handle.read())
                        if master.startswith(('SDF', 'DFF')))
    named = set()
    for source, clones in sources:
        named.add(source)
        named.update(f'{source}_clone{number}' for number in range(1, clones + 1))
    missing = sorted(named - registers)
    extra = sorted(name for name in registers - named if CLONE.search(name))
    if missing:
        sys.exit(f'{path}: {len(missing)} registers of the clone record are missing, such as {missing[0]}')
    if extra:
        sys.exit(f'{path}: {len(extra)} register copies are not in the clone record, such as {extra[0]}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('record')
    parser.add_argument('output')
    parser.add_argument('--copies-in', choices=['A', 'B'], default='B',
                        help='the design of the job that holds the copies (B is the candidate)')
    parser.add_argument('--netlist', help='the cloned netlist, checked against the record')
    args = parser.parse_args()

    sources = read_record(args.record)
    if args.netlist:
        check_netlist(args.netlist, sources)
    copies_in = args.copies_in
    sources_in = 'B' if copies_in == 'A' else 'A'

    # sources are mapped too, or the checker leaves them without a partner
    lines = []
    count = 0
    for index, (source, clones) in enumerate(sources):
        lines.append(f'word source{index} = {sources_in}:@q:{source}')
        lines.append(f'word kept{index} = {copies_in}:@q:{source}')
        lines.append(f'map kept{index} = source{index}')
        for number in range(1, clones + 1):
            lines.append(f'word copy{index}_{number} = {copies_in}:@q:{source}_clone{number}')
            lines.append(f'map copy{index}_{number} = source{index}')
            count += 1

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{count} copies of {len(sources)} registers mapped to their sources')


if __name__ == '__main__':
    main()
