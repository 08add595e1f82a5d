#!/usr/bin/env python3
"""Bad input for the flop copy merge: two clk spare flops on one data net, the second on the hclk reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r'sky130_fd_sc_hd__sdfrtp_\d+\s+(spare_\d+_flop_(clk|hclk)_\d+)\s*\((.*?)\);', text, re.S))
clk = [flop for flop in flops if flop.group(2) == 'clk']
hclk = [flop for flop in flops if flop.group(2) == 'hclk']
data = re.search(r'sky130_fd_sc_hd__sdfrtp_\d+\s+\\?u_regs\.\S+\s*\(.*?\.D\(([^)]*)\)', text, re.S)
if len(clk) < 2 or not hclk or not data:
    sys.exit("flop copy bad case: no clk and hclk spare flops or no register data net in the netlist")

# Load both clk spare flops from one register's data net, and reset the second from the hclk domain
data_net = data.group(1).strip()
hclk_reset = re.search(r'\.RESET_B\(([^)]*)\)', hclk[0].group(3)).group(1)
edits = []
for index, flop in enumerate(clk[:2]):
    statement = re.sub(r'\.D\([^)]*\)', f'.D({data_net})', flop.group(0), count=1)
    if index == 1:
        statement = re.sub(r'\.RESET_B\([^)]*\)', f'.RESET_B({hclk_reset})', statement, count=1)
    edits.append((flop.start(), flop.end(), statement))
for start, end, statement in sorted(edits, reverse=True):
    text = text[:start] + statement + text[end:]
open(target, 'w').write(text)
print(f"flop copy bad case: {clk[0].group(1)} and {clk[1].group(1)} load {data_net}, the second reset by {hclk_reset.strip()}")
