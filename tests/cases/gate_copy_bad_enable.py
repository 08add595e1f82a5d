#!/usr/bin/env python3
"""Bad input for the gate copy merge: one copy's enable moved to another gate's enable."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gates = list(re.finditer(r'sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S))
copies = [gate for gate in gates if re.search(r'_r\d+_\d+$', gate.group(1))]
if not copies or len(gates) < 2:
    sys.exit("gate copy bad case: no clock gate copy in the netlist")

# Give the first copy the enable of a gate that is neither it nor its original
copy = copies[0]
original = copy.group(1).rsplit('_r', 1)[0]
other = next(gate for gate in gates if gate.group(1) not in (copy.group(1), original)
             and not gate.group(1).startswith(original))
other_enable = re.search(r'\.GATE\(([^)]*)\)', other.group(2)).group(1)
statement = re.sub(r'\.GATE\([^)]*\)', f'.GATE({other_enable})', copy.group(0), count=1)
open(target, 'w').write(text[:copy.start()] + statement + text[copy.end():])
print(f"gate copy bad case: {copy.group(1).strip()} takes the enable {other_enable.strip()} of {other.group(1).strip()}")
