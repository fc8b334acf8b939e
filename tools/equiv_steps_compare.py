#!/usr/bin/env python3
"""Cells that a layout stage added, removed, resized or reconnected, between two flat netlists."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')


def read(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(');', 1)[1]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in KEYWORDS:
            continue
        name = name.lstrip('\\')
        if name in cells:
            sys.exit(f'{path}: instance {name} appears twice')
        connections = tuple(sorted((pin, ' '.join(net.split())) for pin, net in PIN.findall(pins)))
        cells[name] = (master, connections)
    assigns = sorted(' '.join(line.split()) for line in re.findall(r'^\s*assign\s+[^;]*;', body, re.M))
    if not cells:
        sys.exit(f'{path}: no instances read')
    return cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('implementation')
    args = parser.parse_args()

    before, before_assigns = read(args.reference)
    after, after_assigns = read(args.implementation)
    logic_before = {name for name, (master, _) in before.items() if not PHYSICAL.match(master)}
    logic_after = {name for name, (master, _) in after.items() if not PHYSICAL.match(master)}
    common = logic_before & logic_after
    added = logic_after - logic_before
    removed = logic_before - logic_after
    resized = {name for name in common if before[name][0] != after[name][0]}
    reconnected = {name for name in common - resized if before[name][1] != after[name][1]}
    physical = (len(before) - len(logic_before), len(after) - len(logic_after))
    changed = len(added) + len(removed) + len(resized) + len(reconnected)
    assigns_changed = before_assigns != after_assigns

    print(f'cells {len(logic_before)} -> {len(logic_after)}')
    print(f'added {len(added)}')
    print(f'removed {len(removed)}')
    print(f'resized {len(resized)}')
    print(f'reconnected {len(reconnected)}')
    print(f'physical-only {physical[0]} -> {physical[1]}')
    print(f'assigns {len(before_assigns)} -> {len(after_assigns)}{" changed" if assigns_changed else ""}')
    print(f'changed {changed}')
    for title, names in (('added', added), ('removed', removed), ('resized', resized)):
        masters = {}
        for name in names:
            master = (after if title != 'removed' else before)[name][0]
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items(), key=lambda item: -item[1])[:8]:
            print(f'  {title} {master} {count}')
    if changed == 0 and not assigns_changed:
        print('logic unchanged')


if __name__ == '__main__':
    main()
