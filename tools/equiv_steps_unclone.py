#!/usr/bin/env python3
"""Netlist between the placed and the cloned design: each register clone becomes a buffer from its source."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+|\w+)\s+\((.*?)\);\n', re.S | re.M)
PIN = re.compile(r'\.(\w+)\((.*?)\)(?:,|$)', re.S)
CLONE = re.compile(r'^(.*)_clone\d+$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--buffer', default='BUFx2_ASAP7_75t_R')
    parser.add_argument('--keep', action='append', default=[],
                        help='clones whose names start with this stay registers')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    outputs = {}
    clones = []
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if not master.startswith('SDF'):
            continue
        plain = name.lstrip('\\')
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins.replace('\n', ' ')))
        outputs[plain] = connections.get('QN')
        if CLONE.match(plain) and not any(plain.startswith(prefix) for prefix in args.keep):
            clones.append((match.start(), match.end(), name, plain, connections))

    pieces = []
    last = 0
    for start, end, name, plain, connections in clones:
        source = CLONE.match(plain).group(1)
        if source not in outputs or not outputs[source] or not connections.get('QN'):
            sys.exit(f'{plain}: its source {source} or an output is missing')
        pieces.append(text[last:start])
        pieces.append(f' {args.buffer} {name} (.A({outputs[source]}),\n    .Y({connections["QN"]}));\n')
        last = end
    pieces.append(text[last:])
    if not clones:
        sys.exit(f'{args.netlist}: no register clones found')

    with open(args.output, 'w') as handle:
        handle.write(''.join(pieces))
    print(f'{len(clones)} register clones replaced by buffers from their sources')


if __name__ == '__main__':
    main()
