#!/usr/bin/env python3
"""Routed flow check against the open items"""

import argparse
import json
import os
import sys


def load_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def load_metrics(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def read_repaired(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[:2] == ["worst", "slack"] and words[2] in ("max", "min"):
                values[words[2]] = float(words[3])
    if set(values) != {"max", "min"}:
        return None
    metrics = {"route__timing__setup__ws": values["max"], "route__timing__hold__ws": values["min"]}
    return ("5_route_repaired.rpt", "route", metrics)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the flow's stage metrics (*.json)")
    parser.add_argument("--reports", help="folder of the flow's reports, for the routed repair's slack")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = load_pending(args.pending)
    results = []

    def judge(key, ok, text):
        listed = key in pending
        state = "PASS" if ok else ("OPEN" if listed else "FAIL")
        print(f"{state:5} {key:16} {text}")
        results.append(ok or listed)

    # Read the routed stage, which must exist
    route = load_metrics(args.logs, "5_2_route.json")
    if route is None:
        print(f"FAIL  route            no 5_2_route.json in {args.logs}")
        print("0 passed, 1 failed")
        return 1

    drc_key = "detailedroute__route__drc_errors"
    if drc_key not in route:
        judge("route_drc", False, f"{drc_key} missing from the route metrics")
    else:
        judge("route_drc", route[drc_key] == 0, f"router violations {route[drc_key]}")

    antenna_key = "detailedroute__antenna__violating__nets"
    if antenna_key not in route:
        judge("route_antenna", False, f"{antenna_key} missing from the route metrics")
    else:
        judge("route_antenna", route[antenna_key] == 0, f"antenna nets {route[antenna_key]}")

    # Take slack from the latest stage that timed the design: the final report, the routed repair, then
    # global routing
    timing = None
    judged_timing = False
    metrics = load_metrics(args.logs, "6_report.json")
    if metrics and "finish__timing__setup__ws" in metrics:
        timing = ("6_report.json", "finish", metrics)
    elif args.reports and os.path.exists(os.path.join(args.reports, "5_route_repaired.rpt")):
        timing = read_repaired(os.path.join(args.reports, "5_route_repaired.rpt"))
        if timing is None:
            judge("flow_setup", False, "5_route_repaired.rpt has no worst slack lines")
            judge("flow_hold", False, "5_route_repaired.rpt has no worst slack lines")
            judged_timing = True
    else:
        metrics = load_metrics(args.logs, "5_1_grt.json")
        if metrics and "globalroute__timing__setup__ws" in metrics:
            timing = ("5_1_grt.json", "globalroute", metrics)
    if timing is None:
        if not judged_timing:
            judge("flow_setup", False, "no stage metrics with setup slack")
            judge("flow_hold", False, "no stage metrics with hold slack")
    else:
        name, prefix, metrics = timing
        setup = metrics[f"{prefix}__timing__setup__ws"]
        hold = metrics.get(f"{prefix}__timing__hold__ws")
        judge("flow_setup", setup >= 0, f"worst setup slack {setup:.3f} ns ({name})")
        if hold is None:
            judge("flow_hold", False, f"no hold slack in {name}")
        else:
            judge("flow_hold", hold >= 0, f"worst hold slack {hold:.3f} ns ({name})")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
