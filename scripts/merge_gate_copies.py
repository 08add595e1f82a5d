#!/usr/bin/env python3
"""Merge the clock gate copies of a routed netlist back into their gates."""

import re

from netlist_copies import differing_pins, merge

GATE = re.compile(r'sky130_fd_sc_hd__sdlclkp_\d+$')
COPY = re.compile(r'^(.*)_r\d+_\d+$')


# Pair each copy with its gate and prove that both take the same clock, enable and scan enable
def gate_copies(cells, drivers):
    gates = {cell['name']: cell for cell in cells if GATE.match(cell['cell'])}
    copies = []
    failures = []
    for name, cell in gates.items():
        match = COPY.match(name)
        if not match or match.group(1) not in gates:
            continue
        original = gates[match.group(1)]
        failures.extend(differing_pins(drivers, cell, original, ('CLK', 'GATE', 'SCE')))
        copies.append((cell, original))
    return copies, failures


if __name__ == '__main__':
    merge(__doc__, gate_copies, 'gate', 'clock, enable and scan enable', 'GCLK')
