#!/usr/bin/env python3
"""Merge the respin's copies of a spare flop back into one flop."""

import re

from netlist_copies import differing_pins, merge, source

TIE = re.compile(r'sky130_fd_sc_hd__conb_\d+$')
SPARE_FLOP = re.compile(r'^spare_\d+_flop_')
PROVED = ('CLK', 'RESET_B', 'SCE')


# Group the spare flops that are in use by the source of their D; a group of two or more is one flop
# and its copies, which must also share the clock, reset and scan enable
def flop_copies(cells, drivers):
    groups = {}
    for cell in cells:
        if not SPARE_FLOP.match(cell['name']):
            continue
        data = source(drivers, cell['pins'].get('D', ''))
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
            failures.extend(differing_pins(drivers, cell, original, PROVED))
            copies.append((cell, original))
    return copies, failures


if __name__ == '__main__':
    merge(__doc__, flop_copies, 'flop', 'data, clock, reset and scan enable', 'Q')
