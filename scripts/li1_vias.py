#!/usr/bin/env python3
"""li1-to-met1 vias of a respin against its base"""

import argparse
import collections
import os
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA = re.compile(r"^L1M1_\w*$")


def routed_vias(path):
    """Return {(x, y): net} for every li1-to-met1 via in the NETS section of a DEF."""
    vias = {}
    net = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            net = joined.split()[1]
            # Walk each wire segment, keeping the last point for '*' and for a via after it
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", joined)[1:]:
                last = None
                for token in re.finditer(r"\([^)]*\)|\S+", segment):
                    word = token.group(0)
                    match = POINT.match(word)
                    if match:
                        x, y = match.group(1), match.group(2)
                        if last is None and "*" in (x, y):
                            sys.exit(f"li1_vias: {path}: net {net} starts a wire with '*'")
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                    elif VIA.match(word):
                        if last is None:
                            sys.exit(f"li1_vias: {path}: net {net} has a via before any point")
                        vias[last] = net
    if in_nets or statement:
        sys.exit(f"li1_vias: {path}: NETS section not closed")
    return vias


def compare(args):
    for path in (args.base_def, args.eco_def):
        if not os.path.isfile(path):
            sys.exit(f"li1_vias: no file {path}")

    # Collect vias of both revisions
    print(f"li1_vias: reading {args.base_def}")
    base = routed_vias(args.base_def)
    print(f"li1_vias: reading {args.eco_def}")
    eco = routed_vias(args.eco_def)
    if not base or not eco:
        sys.exit("li1_vias: no li1-to-met1 via found in a DEF")

    # Compare by position, as a mask would
    added = sorted(point for point in eco if point not in base)
    removed = sorted(point for point in base if point not in eco)
    renamed = sum(1 for point in eco if point in base and eco[point] != base[point])
    nets = {eco[point] for point in added} | {base[point] for point in removed}
    os.makedirs(args.out_dir, exist_ok=True)
    for label, points, owner in (("added", added, eco), ("removed", removed, base)):
        with open(os.path.join(args.out_dir, f"{label}.txt"), "w") as out:
            for x, y in points:
                out.write(f"{owner[(x, y)]} {x} {y}\n")
    with open(os.path.join(args.out_dir, "counts.txt"), "w") as out:
        out.write(f"base {len(base)}\neco {len(eco)}\nnets {len(nets)}\nrenamed {renamed}\n")
    print(f"li1_vias: {len(base)} vias in the base, {len(eco)} in the respin; {len(added)} added and "
          f"{len(removed)} removed on {len(nets)} nets; {renamed} kept in place on another net")


def kind(fields):
    name, master, pin, direction = fields[3:7]
    if direction == "none":
        return "no pin of its net"
    owner = "spare" if name.startswith("spare_") else "base"
    if master.endswith("__diode_2"):
        return f"{owner} diode"
    return f"{owner} {direction}"


def summary(args):
    counts = {}
    rows = {}
    with open(os.path.join(args.out_dir, "counts.txt")) as handle:
        for line in handle:
            key, value = line.split()
            counts[key] = int(value)
    for label in ("added", "removed"):
        listed = os.path.join(args.out_dir, f"{label}.txt")
        placed = os.path.join(args.out_dir, f"{label}.pins.txt")
        with open(listed) as handle:
            expected = sum(1 for line in handle if line.strip())
        rows[label] = []
        with open(placed) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 7:
                    sys.exit(f"li1_vias: {placed}: unparsed line: {line.rstrip()}")
                rows[label].append(fields)
        if len(rows[label]) != expected:
            sys.exit(f"li1_vias: {placed} places {len(rows[label])} of {expected} vias")

    # Tally by the kind of pin under each via
    kinds = ["spare output", "spare input", "spare diode", "base output", "base input", "base diode",
             "no pin of its net"]
    tally = {label: collections.Counter(kind(fields) for fields in rows[label]) for label in rows}
    with open(args.report, "w") as out:
        out.write(f"# Generated by scripts/li1_vias.py and scripts/li1_via_pins.tcl from {args.base_def} and "
                  f"{args.eco_def}; do not edit.\n")
        out.write("# li1-to-met1 vias (L1M1_*) compared by position. A via kept in place on a renamed net "
                  "is unchanged.\n")
        out.write(f"# Vias: {counts['base']} in the base, {counts['eco']} in the respin, on "
                  f"{counts['nets']} nets with a change, {counts['renamed']} kept in place on another net\n")
        out.write(f"{'pin under the via':20s} {'added':>6s} {'removed':>8s}\n")
        for name in kinds:
            out.write(f"{name:20s} {tally['added'][name]:6d} {tally['removed'][name]:8d}\n")
        out.write(f"{'total':20s} {len(rows['added']):6d} {len(rows['removed']):8d}\n")
        out.write("# change net x y instance cell pin direction (database units)\n")
        for label in ("added", "removed"):
            for fields in rows[label]:
                out.write(f"{label} {' '.join(fields)}\n")
    for name in kinds:
        print(f"li1_vias: {name}: {tally['added'][name]} added, {tally['removed'][name]} removed")
    print(f"li1_vias: written to {args.report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("compare", "summary"))
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("out_dir")
    parser.add_argument("report", nargs="?")
    args = parser.parse_args()
    if args.step == "compare":
        compare(args)
    elif args.report:
        summary(args)
    else:
        sys.exit("li1_vias: summary needs a report file")


if __name__ == "__main__":
    main()
