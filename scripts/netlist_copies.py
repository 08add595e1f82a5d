"""Copy merges of a routed netlist."""

import argparse
import re
import sys

from netlist_cones import equal_sources

STATEMENT = re.compile(r'^[ \t]*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);[ \t]*\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$')
INVERTER = re.compile(r'sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}


def plain(name):
    return name.strip().lstrip('\\')


# Read every cell instance with its connections
def read_cells(path):
    text = open(path).read()
    cells = []
    for match in STATEMENT.finditer(text):
        pins = {pin: (net.strip() if net else '') for pin, net in CONNECTION.findall(match.group(3))}
        cells.append({'cell': match.group(1), 'name': plain(match.group(2)), 'pins': pins, 'span': match.span()})
    if not cells:
        sys.exit(f"merge: no cell instances in {path}")
    print(f"merge: {len(cells)} cell instances read from {path}")
    return text, cells


# Map each net to the cell that drives it
def output_drivers(cells):
    drivers = {}
    for cell in cells:
        for pin, net in cell['pins'].items():
            if pin in OUTPUTS and net:
                drivers[net] = cell
    return drivers


# A NAND2 or NOR2 with both inputs on one net is an inverter: the respin's repair and split rounds use
# such pairs as repeaters
GATE_INVERTER = re.compile(r'sky130_fd_sc_hd__(nand2|nor2)_\d+$')


# Follow a net back through buffers and inverters to the first other driver or a port
def source(drivers, net):
    parity = 0
    for _ in range(200):
        cell = drivers.get(net)
        if cell is not None and GATE_INVERTER.match(cell['cell']) and cell['pins'].get('A') \
                and cell['pins'].get('A') == cell['pins'].get('B'):
            parity ^= 1
            net = cell['pins']['A']
            continue
        if cell is None or not (BUFFER.match(cell['cell']) or INVERTER.match(cell['cell'])):
            return net, parity
        if INVERTER.match(cell['cell']):
            parity ^= 1
        net = cell['pins'].get('A', '')
    sys.exit(f"merge: no source found behind {net}")


# List the pins of a copy that have another source than its original's. Where the layout's repair rebuilt
# a copy's logic, the two sources may be different nets of one function: the pin passes when their logic
# cones are shown equal (netlist_cones).
def differing_pins(drivers, cell, original, pins):
    failures = []
    for pin in pins:
        mine, theirs = source(drivers, cell['pins'].get(pin, '')), source(drivers, original['pins'].get(pin, ''))
        if not mine[0] or not theirs[0]:
            failures.append(f"{cell['name']} {pin}: {mine} against {theirs} at {original['name']}")
        elif mine != theirs:
            equal, depth, variables = equal_sources(drivers, mine, theirs)
            if equal:
                print(f"merge: {cell['name']} {pin}: {mine} and {theirs} at {original['name']} are one function "
                      f"of {variables} nets, cones of depth {depth}")
            else:
                failures.append(f"{cell['name']} {pin}: {mine} against {theirs} at {original['name']}")
    return failures


# Move each copy's loads to its original's output and drop the copy, returning the count of cells reconnected
def write_merged(text, cells, copies, output, path):
    renames = {cell['pins'][output]: original['pins'][output] for cell, original in copies}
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
    open(path, 'w').write(''.join(pieces))
    return moved


# Run a merge from the command line. find_copies returns the (copy, original) pairs and the failures;
# any failure stops the merge before the target is written.
def merge(description, find_copies, kind, proved, output):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()

    text, cells = read_cells(args.source)
    copies, failures = find_copies(cells, output_drivers(cells))
    for line in failures:
        print(f"FAIL copy: {line}")
    if failures:
        sys.exit(f"merge: {len(failures)} pins of {kind} copies differ from their {kind}s")
    print(f"merge: {len(copies)} {kind} copies take the {proved} of their {kind}s")

    moved = write_merged(text, cells, copies, output, args.target)
    print(f"merge: {len(copies)} copies dropped, {moved} loads moved to their {kind}s, written to {args.target}")
