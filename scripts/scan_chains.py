#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import re
import sys
import time

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
CELL_LIBRARY = "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
MACRO_FOLDER = "sky130_sram_macros/verilog"

# Single-input cells that pass a scan bit on, and whether they invert it
PASS_CELLS = [
    (re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p)_\d+$"), "A", "X", False),
    (re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$"), "A", "Y", True),
]


def log(message):
    print(f"scan: {message}", flush=True)


class Netlist:
    """Instances, ports and net drivers of one flat module"""

    def __init__(self, path, top, outputs):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.outputs = outputs
        self.clock_roots = {}
        self.hclk_chain = None
        self.parse(top)

    def parse(self, top):
        text = self.text
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise SystemExit(f"scan: no module {top} in {self.path}")
        end = text.find("endmodule", start.end())
        tokens = [(m.start(), m.end(), m.group(1), m.group(2), m.group(3), m.group(4))
                  for m in TOKEN.finditer(text, start.end(), end)]
        position = 0
        while position < len(tokens):
            statement_end = position
            depth = 0
            while statement_end < len(tokens):
                punct = tokens[statement_end][5]
                if punct in ("(", "{"):
                    depth += 1
                elif punct in (")", "}"):
                    depth -= 1
                elif punct == ";" and depth == 0:
                    break
                statement_end += 1
            self.statement(tokens[position:statement_end])
            position = statement_end + 1

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0][3]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = [t[3] for t in tokens[1:] if t[3]]
            numbers = [int(t[4]) for t in tokens[1:] if t[4] and t[4].isdigit()]
            if len(numbers) == 2:
                width = abs(numbers[0] - numbers[1]) + 1
            for name in names:
                self.ports[name] = (keyword, width, min(numbers) if numbers else 0)
            return
        if keyword in ("wire", "module", "assign", "supply0", "supply1", "tri"):
            if keyword == "assign":
                raise SystemExit(f"scan: assign statements are not handled ({self.path})")
            return
        if len(tokens) < 3 or tokens[2][5] != "(":
            return
        cell = keyword
        name = tokens[1][2] if tokens[1][2] is not None else tokens[1][3]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index][5] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1][3]
                depth = 0
                first = index + 2
                cursor = first
                while cursor < len(tokens):
                    punct = tokens[cursor][5]
                    if punct == "(":
                        depth += 1
                    elif punct == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                inner = tokens[first + 1:cursor]
                span = (inner[0][0], tokens[cursor][0]) if inner else (tokens[cursor][0], tokens[cursor][0])
                pins[pin] = (self.nets(inner), span)
                index = cursor + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        outputs = self.outputs.get(cell)
        for pin, (nets, _) in pins.items():
            if outputs is not None and pin in outputs:
                for net in nets:
                    if net is not None:
                        self.drivers.setdefault(net, []).append((name, pin))

    @staticmethod
    def nets(tokens):
        """Bit nets of a connection, None for constants"""
        result = []
        index = 0
        while index < len(tokens):
            escaped, ident, number, punct = tokens[index][2:]
            if escaped is not None:
                result.append("\\" + escaped)
            elif ident is not None:
                if index + 3 < len(tokens) and tokens[index + 1][5] == "[" and tokens[index + 3][5] == "]":
                    result.append(f"{ident}[{tokens[index + 2][4]}]")
                    index += 3
                elif index + 5 < len(tokens) and tokens[index + 1][5] == "[" and tokens[index + 3][5] == ":":
                    high, low = int(tokens[index + 2][4]), int(tokens[index + 4][4])
                    step = -1 if high >= low else 1
                    result.extend(f"{ident}[{bit}]" for bit in range(high, low + step, step))
                    index += 5
                else:
                    result.append(ident)
            elif number is not None:
                result.append(None)
            index += 1
        return result

    def add_port_drivers(self):
        for name, (direction, width, low) in self.ports.items():
            if direction == "input":
                bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(low, low + width)]
                for bit in bits:
                    self.drivers.setdefault(bit, []).append(("<port>", bit))


def read_outputs(pdk_root):
    """Output pins of the kit's cells and macros"""
    outputs = {}
    files = [os.path.join(pdk_root, "sky130A/libs.ref", CELL_LIBRARY)]
    macro_folder = os.path.join(pdk_root, "sky130A/libs.ref", MACRO_FOLDER)
    files += [os.path.join(macro_folder, name) for name in sorted(os.listdir(macro_folder)) if name.endswith(".v")]
    for path in files:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = outputs.setdefault(module.group(1), set())
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(n for n in re.findall(r"[A-Za-z_]\w*", body) if n not in ("reg", "wire", "logic"))
    return outputs


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


def clock_root(netlist, net, roots):
    """Port behind a clock pin, through the tree's buffers and clock gates"""
    path = []
    while net not in roots:
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            root = f"<{len(drivers)} drivers on {net}>"
            break
        instance, pin = drivers[0]
        if instance == "<port>":
            root = pin
            break
        cell, pins = netlist.instances[instance]
        through = pass_cell(cell)
        if through and pin == through[1]:
            net = pins[through[0]][0][0]
        elif pin == "GCLK" and "CLK" in pins:
            net = pins["CLK"][0][0]
        else:
            root = f"<{cell} {instance}>"
            break
    else:
        root = roots[net]
    for visited in path:
        roots[visited] = root
    return root


def trace_chain(netlist, chain, used):
    """Walk back from scan_out through flops and buffers to scan_in"""
    members = []
    invert = False
    buffers = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers" + (" (after flop %s)" % members[-1] if members else "")
        instance, pin = drivers[0]
        if instance == "<port>":
            if pin != f"scan_in[{chain}]":
                return None, f"reaches port {pin} instead of scan_in[{chain}]"
            break
        cell, pins = netlist.instances[instance]
        through = pass_cell(cell)
        if through and pin == through[1]:
            invert ^= through[2]
            buffers += 1
            net = pins[through[0]][0][0]
            continue
        if "SCD" in pins and pin in ("Q", "Q_N"):
            if instance in used:
                return None, f"flop {instance} is on chain {used[instance]} too"
            used[instance] = chain
            members.append(instance)
            invert ^= pin == "Q_N"
            net = pins["SCD"][0][0]
            if net is None:
                return None, f"SCD of {instance} is tied to a constant"
            continue
        return None, f"net {net} is driven by {cell} {instance} pin {pin}, not a scan flop or buffer"
    members.reverse()
    domain = "hclk" if chain == netlist.hclk_chain else "clk"
    for flop in members:
        root = clock_root(netlist, netlist.instances[flop][1]["CLK"][0][0], netlist.clock_roots)
        if root != domain:
            return None, f"flop {flop} is clocked from {root}, not {domain}"
    return {"members": members, "invert": invert, "buffers": buffers}, ""


def write_include(path, source, chains, count, hclk_chain):
    lengths = [len(c["members"]) if c else 0 for c in chains]
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {os.path.basename(source)}\n")
        out.write(f"localparam int CHAIN_COUNT = {count};\n")
        out.write(f"localparam int HCLK_CHAIN = {hclk_chain};\n")
        out.write(f"localparam int LONGEST = {max(lengths) if lengths else 0};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_TRACED [CHAIN_COUNT] = '{" +
                  ", ".join("1'b1" if c else "1'b0" for c in chains) + "};\n")
        out.write("localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{" +
                  ", ".join("1'b1" if c and c["invert"] else "1'b0" for c in chains) + "};\n")


def write_ports(path, netlist):
    """Declare every port of the netlist, inputs held low"""
    held = {"clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_mode", "scan_in"}
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py\n")
        for name, (direction, width, low) in sorted(netlist.ports.items()):
            vector = f"[{low + width - 1}:{low}] " if width > 1 else ""
            if direction == "input" and name not in held:
                out.write(f"logic {vector}{name} = '0;\n")
            elif direction == "input":
                out.write(f"logic {vector}{name};\n")
            else:
                out.write(f"wire {vector}{name};\n")


def logic_driven(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1 or drivers[0][0] == "<port>":
        return False
    cell, pins = netlist.instances[drivers[0][0]]
    return not pass_cell(cell) and "SCD" not in pins


def apply_case(netlist, chains, case_path, out_path):
    """Write a copy of the netlist with the case's faults"""
    edits = []
    expected = []
    for line in open(case_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        action, chain, position = words[0], int(words[1]), int(words[2])
        chain_data = chains[chain]
        if chain_data is None:
            raise SystemExit(f"scan: case names chain {chain}, which was not traced")
        position = min(position, len(chain_data["members"]) - 1)
        flop = chain_data["members"][position]
        cell, pins = netlist.instances[flop]
        if action == "tie-sce":
            edits.append((pins["SCE"][1], "1'b0"))
            log(f"case: SCE of {flop} (chain {chain}, flop {position}) tied low")
        elif action == "cut-link":
            # Take the next flop whose data comes from logic, since a path from another flop would still trace
            for _ in chain_data["members"]:
                if logic_driven(netlist, pins["D"][0][0]):
                    break
                position = (position + 1) % len(chain_data["members"])
                flop = chain_data["members"][position]
                cell, pins = netlist.instances[flop]
            else:
                raise SystemExit(f"scan: no flop of chain {chain} has its data from logic")
            edits.append((pins["SCD"][1], netlist.text[slice(*pins["D"][1])]))
            log(f"case: SCD of {flop} (chain {chain}, flop {position}) moved to its D net")
        else:
            raise SystemExit(f"scan: unknown case action {action}")
        expected.append(chain)
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(out_path, "w") as out:
        out.write(text)
    return sorted(set(expected))


def trace_all(netlist, count, hclk_chain):
    netlist.hclk_chain = hclk_chain
    used = {}
    chains = []
    errors = {}
    for chain in range(count):
        result, error = trace_chain(netlist, chain, used)
        chains.append(result)
        if result is None:
            errors[chain] = error
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
    loose = [name for name in scan_flops if name not in used]
    return chains, errors, scan_flops, loose


def report(chains, errors, scan_flops, loose, out_folder, hclk_chain):
    with open(os.path.join(out_folder, "chains.txt"), "w") as listing:
        for chain, data in enumerate(chains):
            domain = "hclk" if chain == hclk_chain else "clk"
            if data is None:
                log(f"chain {chain:2d} ({domain}): not traced, {errors[chain]}")
                listing.write(f"chain {chain} not traced: {errors[chain]}\n")
                continue
            polarity = ", inverting" if data["invert"] else ""
            log(f"chain {chain:2d} ({domain}): {len(data['members'])} flops, {data['buffers']} buffers{polarity}")
            listing.write(f"chain {chain} {domain} {len(data['members'])} flops invert={int(data['invert'])}\n")
            for flop in data["members"]:
                listing.write(f"  {flop}\n")
    traced = [len(c["members"]) for c in chains if c]
    if traced:
        log(f"{len(traced)} chains traced, {sum(traced)} flops, longest {max(traced)}, shortest {min(traced)}")
    log(f"{len(scan_flops)} scan flops in the netlist, {len(loose)} on no chain")
    if not errors:
        for name in loose[:10]:
            log(f"  on no chain: {name}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--top", default="wve")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--hclk-chain", type=int, default=31)
    parser.add_argument("--case", help="fault case to write into a copy of the netlist")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SystemExit("scan: PDK_ROOT is not set")
    os.makedirs(args.out, exist_ok=True)

    # Read the cell pins and the netlist
    started = time.time()
    outputs = read_outputs(pdk_root)
    netlist = Netlist(args.netlist, args.top, outputs)
    netlist.add_port_drivers()
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in outputs})
    log(f"read {args.netlist}: {len(netlist.instances)} instances in {time.time() - started:.1f} s")
    if unknown:
        raise SystemExit(f"scan: cells without a model: {' '.join(unknown[:10])}")

    # Trace every chain back from its scan output
    chains, errors, scan_flops, loose = trace_all(netlist, args.chains, args.hclk_chain)
    source = args.netlist

    # Put the case's faults into a copy and trace that
    if args.case:
        bad_path = os.path.join(args.out, os.path.basename(args.netlist))
        expected = apply_case(netlist, chains, args.case, bad_path)
        with open(os.path.join(args.out, "expected_failures.txt"), "w") as out:
            out.write(" ".join(map(str, expected)) + "\n")
        log(f"case: wrote {bad_path}, chains expected to fail: {' '.join(map(str, expected))}")
        netlist = Netlist(bad_path, args.top, outputs)
        netlist.add_port_drivers()
        chains, errors, scan_flops, loose = trace_all(netlist, args.chains, args.hclk_chain)
        source = bad_path

    report(chains, errors, scan_flops, loose, args.out, args.hclk_chain)
    write_include(os.path.join(args.out, "scan_chains.svh"), source, chains, args.chains, args.hclk_chain)
    write_ports(os.path.join(args.out, "scan_ports.svh"), netlist)
    return 1 if errors or loose else 0


if __name__ == "__main__":
    sys.exit(main())
