#!/usr/bin/env python3
"""Bad input for the gate copy merge's cone check: the gate that drives a rebuilt copy's enable, where that
enable is a net other than its original's, becomes a gate of another function with the same pins."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from netlist_copies import output_drivers, read_cells, source  # noqa: E402

SWAP = {'nand2': 'nor2', 'nor2': 'nand2', 'and2': 'or2', 'or2': 'and2', 'nand3': 'nor3', 'nor3': 'nand3',
        'a21oi': 'o21ai', 'o21ai': 'a21oi', 'a21o': 'o21a', 'o21a': 'a21o', 'xor2': 'xnor2', 'xnor2': 'xor2'}

source_path, target = sys.argv[1], sys.argv[2]
text, cells = read_cells(source_path)
drivers = output_drivers(cells)
gates = {cell['name']: cell for cell in cells if re.match(r'sky130_fd_sc_hd__sdlclkp_\d+$', cell['cell'])}
for name, cell in sorted(gates.items()):
    match = re.match(r'^(.*)_r\d+_\d+$', name)
    if not match or match.group(1) not in gates:
        continue
    mine = source(drivers, cell['pins'].get('GATE', ''))
    theirs = source(drivers, gates[match.group(1)]['pins'].get('GATE', ''))
    driver = drivers.get(mine[0])
    if mine == theirs or driver is None:
        continue
    kind = re.match(r'sky130_fd_sc_hd__(\w+?)_(\d+)$', driver['cell'])
    if not kind or kind.group(1) not in SWAP:
        continue
    other = f"sky130_fd_sc_hd__{SWAP[kind.group(1)]}_{kind.group(2)}"
    start, end = driver['span']
    statement = text[start:end].replace(driver['cell'], other, 1)
    open(target, 'w').write(text[:start] + statement + text[end:])
    print(f"gate copy cone bad case: {driver['name']}, which drives the enable of {name}, is now {other}")
    sys.exit(0)
sys.exit("gate copy cone bad case: no copy whose enable is another net than its original's, behind a gate it can swap")
