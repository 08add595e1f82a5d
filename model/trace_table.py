#!/usr/bin/env python3
"""Counterexample trace printer for the rumur verifiers."""

import argparse
import re
import sys


def read_trace(lines):
    """Rebuild each state of a diff-format trace; return (message, steps)."""
    message = ""
    steps = []
    state = {}
    rule = None
    in_trace = False
    want_message = False
    for raw in lines:
        line = raw.rstrip("\n")
        if "error trace for the error" in line:
            in_trace = True
            want_message = True
            continue
        if not in_trace:
            continue
        if want_message:
            if line.strip():
                message = line.strip()
                want_message = False
            continue
        if line.startswith("End of the error trace"):
            break
        if line.startswith("Startstate") or line.startswith("Rule "):
            if rule is not None:
                steps.append((rule, dict(state)))
            rule = line.replace(" fired.", "")
            continue
        match = re.match(r"^(\S+):(.*)$", line)
        if match:
            state[match.group(1)] = match.group(2)
    if rule is not None:
        steps.append((rule, dict(state)))
    return message, steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="verifier output with a trace")
    parser.add_argument("fields", nargs="*",
                        help="regular expressions of the fields to print")
    parser.add_argument("--last", type=int, default=0,
                        help="print only the last N steps")
    args = parser.parse_args()

    with open(args.log) as handle:
        message, steps = read_trace(handle)
    if not steps:
        print("no trace in", args.log)
        return 1

    # Pick the fields to show
    names = sorted(steps[-1][1])
    if args.fields:
        names = [n for n in names if any(re.search(f, n) for f in args.fields)]

    print("error:", message)
    shown = steps[-args.last:] if args.last else steps
    first = len(steps) - len(shown)
    for index, (rule, state) in enumerate(shown, start=first):
        values = " ".join(
            f"{name}={state.get(name, '-')}" for name in names
            if state.get(name, "Undefined") != "Undefined")
        print(f"{index:3d} {rule}")
        print("      " + values)
    return 0


if __name__ == "__main__":
    sys.exit(main())
