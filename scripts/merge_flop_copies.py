#!/usr/bin/env python3
"""Merge the respin's copies of a spare flop back into one flop."""

import argparse
import re
import sys

STATEMENT = re.compile(r'^[ \t]*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);[ \t]*\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$')
INVERTER = re.compile(r'sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$')
TIE = re.compile(r'sky130_fd_sc_hd__conb_\d+$')
SPARE_FLOP = re.compile(r'^spare_\d+_flop_')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}
PROVED = ('CLK', 'RESET_B', 'SCE')


def plain(name):
    return name.strip().lstrip('\\')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()

    # Read every cell instance with its connections
    text = open(args.source).read()
    cells = []
    for match in STATEMENT.finditer(text):
        pins = {pin: (net.strip() if net else '') for pin, net in CONNECTION.findall(match.group(3))}
        cells.append({'cell': match.group(1), 'name': plain(match.group(2)), 'pins': pins, 'span': match.span()})
    if not cells:
        sys.exit(f"merge: no cell instances in {args.source}")
    print(f"merge: {len(cells)} cell instances read from {args.source}")

    drivers = {}
    for cell in cells:
        for pin, net in cell['pins'].items():
            if pin in OUTPUTS and net:
                drivers[net] = cell

    # Follow a net back through buffers and inverters to the first other driver or a port
    def source(net):
        parity = 0
        for _ in range(200):
            cell = drivers.get(net)
            if cell is None or not (BUFFER.match(cell['cell']) or INVERTER.match(cell['cell'])):
                return net, parity
            if INVERTER.match(cell['cell']):
                parity ^= 1
            net = cell['pins'].get('A', '')
        sys.exit(f"merge: no source found behind {net}")

    # Group the spare flops that are in use by the source of their D; a group of two or more is one flop
    # and its copies, which must also share the clock, reset and scan enable
    groups = {}
    for cell in cells:
        if not SPARE_FLOP.match(cell['name']):
            continue
        data = source(cell['pins'].get('D', ''))
        driver = drivers.get(data[0])
        if not data[0] or (driver is not None and TIE.match(driver['cell'])):
            continue
        groups.setdefault(data, []).append(cell)
    copies = []
    failures = []
    for data, members in sorted(groups.items(), key=lambda item: item[1][0]['name']):
        if len(members) < 2:
            continue
        members.sort(key=lambda cell: cell['name'])
        original = members[0]
        for cell in members[1:]:
            if cell['cell'] != original['cell']:
                failures.append(f"{cell['name']} cell: {cell['cell']} against {original['cell']} at {original['name']}")
            for pin in PROVED:
                mine, theirs = source(cell['pins'].get(pin, '')), source(original['pins'].get(pin, ''))
                if mine != theirs or not mine[0]:
                    failures.append(f"{cell['name']} {pin}: {mine} against {theirs} at {original['name']}")
            copies.append((cell, original))
    for line in failures:
        print(f"FAIL copy: {line}")
    if failures:
        sys.exit(f"merge: {len(failures)} pins of flop copies differ from their flops")
    print(f"merge: {len(copies)} flop copies take the data, clock, reset and scan enable of their flops")

    # Move each copy's loads to its flop's output and drop the copy
    renames = {cell['pins']['Q']: original['pins']['Q'] for cell, original in copies}
    dropped = {id(cell) for cell, _ in copies}
    pieces = []
    position = 0
    moved = 0
    for cell in cells:
        start, end = cell['span']
        pieces.append(text[position:start])
        position = end
        if id(cell) in dropped:
            continue
        statement = text[start:end]
        if any(net in renames for net in cell['pins'].values()):
            def rename(match):
                net = match.group(2).strip() if match.group(2) else ''
                if net in renames:
                    target = renames[net] + (' ' if renames[net].startswith('\\') else '')
                    return f".{match.group(1)}({target})"
                return match.group(0)
            statement = CONNECTION.sub(rename, statement)
            moved += 1
        pieces.append(statement)
    pieces.append(text[position:])
    open(args.target, 'w').write(''.join(pieces))
    print(f"merge: {len(copies)} copies dropped, {moved} loads moved to their flops, written to {args.target}")


if __name__ == '__main__':
    main()
