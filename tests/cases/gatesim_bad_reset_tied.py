#!/usr/bin/env python3
"""Netlist copy with the NO_LATE_CANCEL flop's reset pin tied high"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import read_bit_flop  # noqa: E402


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: tests/cases/gatesim_bad_reset_tied.py NETLIST COPY [PREFIX]")
    netlist, copy = sys.argv[1:3]
    prefix = sys.argv[3] if len(sys.argv) == 4 else "spare_"

    # Find the flop as the start-state run does
    instances, drivers = read_bit_flop.parse(netlist)
    register, _ = drivers["u_regs.ack_rdata[3]"]
    flops = read_bit_flop.fan_in_flops(instances, drivers, instances[register][1]["D"])
    spares = sorted(name for name in flops if name.startswith(prefix))
    if len(spares) != 1:
        sys.exit(f"gatesim bad case: {len(spares)} spare flops reach CTRL bit 3, one expected")
    flop = read_bit_flop.holding_flop(instances, drivers, spares[0], prefix)
    if flop is None:
        sys.exit(f"gatesim bad case: no spare flop behind {spares[0]} holds the bit")

    # Tie its reset pin high in the copy. The flop then keeps its start state through rst_n, and the run from
    # all ones must see it at 1 after reset.
    text = open(netlist).read()
    statement = re.compile(r"(^\s*sky130_\w+\s+\\?" + re.escape(flop) + r"\s*\(.*?\)\s*;)", re.M | re.S)
    match = statement.search(text)
    tied, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", match.group(1))
    if count != 1:
        sys.exit(f"gatesim bad case: {flop} has {count} reset pins")
    with open(copy, "w") as out:
        out.write(text[:match.start()] + tied + text[match.end():])
    print(f"gatesim bad case: {flop} reset pin tied high in {copy}")


if __name__ == "__main__":
    main()
