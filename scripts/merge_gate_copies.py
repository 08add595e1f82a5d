#!/usr/bin/env python3
"""Merge the clock gate copies of a routed netlist back into their gates."""

import argparse
import re
import sys

STATEMENT = re.compile(r'^[ \t]*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);[ \t]*\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$')
INVERTER = re.compile(r'sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$')
GATE = re.compile(r'sky130_fd_sc_hd__sdlclkp_\d+$')
COPY = re.compile(r'^(.*)_r\d+_\d+$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}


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

    # Pair each copy with its gate and prove that both take the same clock, enable and scan enable
    gates = {cell['name']: cell for cell in cells if GATE.match(cell['cell'])}
    copies = []
    failures = []
    for name, cell in gates.items():
        match = COPY.match(name)
        if not match or match.group(1) not in gates:
            continue
        original = gates[match.group(1)]
        for pin in ('CLK', 'GATE', 'SCE'):
            mine, theirs = source(cell['pins'].get(pin, '')), source(original['pins'].get(pin, ''))
            if mine != theirs or not mine[0]:
                failures.append(f"{name} {pin}: {mine} against {theirs} at {original['name']}")
        copies.append((cell, original))
    for line in failures:
        print(f"FAIL copy: {line}")
    if failures:
        sys.exit(f"merge: {len(failures)} pins of gate copies differ from their gates")
    print(f"merge: {len(copies)} gate copies take the clock, enable and scan enable of their gates")

    # Move each copy's loads to its gate's output and drop the copy
    renames = {}
    for cell, original in copies:
        renames[cell['pins']['GCLK']] = original['pins']['GCLK']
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
    print(f"merge: {len(copies)} copies dropped, {moved} loads moved to their gates, written to {args.target}")


if __name__ == '__main__':
    main()
