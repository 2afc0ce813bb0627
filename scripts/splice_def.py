#!/usr/bin/env python3
"""Put the wiring of routed patch nets into a patched DEF, and compare the nets of two DEFs."""

import argparse
import re
import sys

ENTRY_START = re.compile(r'^\s*- (\S+)')


def read_sections(path):
    """Lines before NETS, the NETS entries by name in order, and lines after."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None or end < start:
        sys.exit(f'FAIL {path}: no NETS section')
    entries = {}
    order = []
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        match = ENTRY_START.match(line)
        if current is None:
            if not match:
                sys.exit(f'FAIL {path}:{number}: line outside a net entry: {line.strip()[:80]}')
            current = match.group(1)
            if current in entries:
                sys.exit(f'FAIL {path}:{number}: net {current} twice')
            entries[current] = []
            order.append(current)
        elif match and not entries[current][-1].rstrip().endswith(';'):
            sys.exit(f'FAIL {path}:{number}: entry of {current} not closed')
        elif match:
            current = match.group(1)
            if current in entries:
                sys.exit(f'FAIL {path}:{number}: net {current} twice')
            entries[current] = []
            order.append(current)
        entries[current].append(line)
    if current is not None and not entries[current][-1].rstrip().endswith(';'):
        sys.exit(f'FAIL {path}: last net entry not closed')
    return lines[:start + 1], entries, order, lines[end:]


def connections(entry):
    """The pin list of a net entry, without its wiring."""
    text = ' '.join(line.strip() for line in entry)
    head = re.split(r'\s\+\s', text, maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f'FAIL {path}: no patch nets')
    return names


def splice(arguments):
    head, patched, order, tail = read_sections(arguments.patched)
    _, routed, _, _ = read_sections(arguments.routed)
    status = 0
    for name in read_names(arguments.nets):
        if name not in patched:
            print(f'FAIL net {name} is not in {arguments.patched}')
            status = 1
            continue
        if name not in routed:
            print(f'FAIL net {name} was not routed')
            status = 1
            continue
        if connections(patched[name]) != connections(routed[name]):
            print(f'FAIL net {name}: the routed DEF connects other pins')
            status = 1
            continue
        if not any('ROUTED' in line for line in routed[name]):
            print(f'FAIL net {name} has no wiring in {arguments.routed}')
            status = 1
            continue
        patched[name] = routed[name]
    if status:
        print('splice: FAIL')
        return 1
    with open(arguments.out, 'w') as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(patched[name])
        stream.writelines(tail)
    print(f'splice: PASS, {len(read_names(arguments.nets))} nets take their routed wiring')
    return 0


def compare(arguments):
    _, start, _, _ = read_sections(arguments.start)
    _, final, _, _ = read_sections(arguments.final)
    patch = set(read_names(arguments.nets))
    status = 0
    kept = 0
    for name, entry in start.items():
        if name in patch:
            continue
        if name not in final:
            print(f'FAIL net {name} is missing')
            status = 1
        elif entry != final[name]:
            print(f'FAIL net {name} differs outside the patch')
            status = 1
        else:
            kept += 1
    for name in final:
        if name not in start and name not in patch:
            print(f'FAIL net {name} is new but not a patch net')
            status = 1
    changed = sum(1 for name in patch if name in start and name in final and start[name] != final[name])
    added = sum(1 for name in patch if name not in start)
    print(f'nets outside the patch: {kept} unchanged; patch nets: {changed} changed, {added} new')
    print('net comparison: ' + ('FAIL' if status else 'PASS'))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('splice', help='write the patched DEF with the routed patch nets')
    command.add_argument('--patched', required=True)
    command.add_argument('--routed', required=True)
    command.add_argument('--nets', required=True, help='patch nets, one a line')
    command.add_argument('--out', required=True)
    command = commands.add_parser('compare', help='every net outside the patch has the same entry in both DEFs')
    command.add_argument('--start', required=True)
    command.add_argument('--final', required=True)
    command.add_argument('--nets', required=True, help='patch nets, one a line')
    arguments = parser.parse_args()
    sys.exit(splice(arguments) if arguments.command == 'splice' else compare(arguments))


if __name__ == '__main__':
    main()
