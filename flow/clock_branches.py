#!/usr/bin/env python3
"""Clock arrivals by branch: where the earliest and latest clock pins are.

Reads a stage report's arrivals (flow/report.tcl writes OUT.arrivals: every
register and SRAM clock pin with its branch, the clock gate that clocks it or
clk, and its late arrival at one corner without derates: the clock plan's
own measure) and, with --signoff, the sink rows of sign-off's timing
(timing/MODE/CORNER/sta.tsv: register clock pins, derated, SRAMs aside), whose
largest spread over modes and corners is sign-off's clock skew figure.

For each measure it prints the skew, the earliest and latest pins with their
branches, and the branches whose pins lie within 5 ps of either end. Writes
the same as JSON with --json. Stops with an error on a pin of the sign-off
rows that the arrivals do not list, or on an empty input.
"""

import argparse
import collections
import csv
import glob
import json
import os
import statistics
import sys


def read_arrivals(path):
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            pins[row["pin"].replace("\\", "")] = {"branch": row["branch"], "macro": row["macro"] == "1",
                                "arrival_ps": float(row["arrival_ps"])}
    if not pins:
        sys.exit(f"clock branches: no pins in {path}")
    return pins


def read_signoff(folder):
    corners = {}
    for path in sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv"))):
        mode, corner = path.split(os.sep)[-3:-1]
        sinks = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    sinks[fields[2].replace("\\", "")] = float(fields[3]) * 1000.0
        if not sinks:
            sys.exit(f"clock branches: no sink rows in {path}")
        corners[f"{mode}/{corner}"] = sinks
    if not corners:
        sys.exit(f"clock branches: no timing/*/*/sta.tsv under {folder}")
    return corners


def describe(label, arrivals, branch_of, window=5.0):
    if not arrivals:
        sys.exit(f"clock branches: {label}: no pins")
    early_pin = min(arrivals, key=arrivals.get)
    late_pin = max(arrivals, key=arrivals.get)
    early, late = arrivals[early_pin], arrivals[late_pin]
    by_branch = collections.defaultdict(list)
    for pin, value in arrivals.items():
        by_branch[branch_of(pin)].append(value)
    branches = {name: {"pins": len(values), "min_ps": min(values), "mean_ps": statistics.mean(values),
                       "max_ps": max(values)} for name, values in by_branch.items()}
    near_early = collections.Counter(branch_of(p) for p, v in arrivals.items() if v <= early + window)
    near_late = collections.Counter(branch_of(p) for p, v in arrivals.items() if v >= late - window)
    return {"measure": label, "pins": len(arrivals), "skew_ps": late - early,
            "earliest": {"pin": early_pin, "branch": branch_of(early_pin), "ps": early},
            "latest": {"pin": late_pin, "branch": branch_of(late_pin), "ps": late},
            "within_5ps_of_earliest": dict(near_early.most_common()),
            "within_5ps_of_latest": dict(near_late.most_common()),
            "branches": branches}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("arrivals", help="OUT.arrivals of flow/report.tcl")
    parser.add_argument("--signoff", help="sign-off's folder of the same layout (build/signoff/LEVEL)")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()
    pins = read_arrivals(arguments.arrivals)
    branch_of = lambda pin: pins[pin]["branch"]
    results = [describe("plan: every register and SRAM clock pin, late, no derate",
                        {p: v["arrival_ps"] for p, v in pins.items()}, branch_of),
               describe("plan: registers only",
                        {p: v["arrival_ps"] for p, v in pins.items() if not v["macro"]}, branch_of)]
    if arguments.signoff:
        for key, sinks in read_signoff(arguments.signoff).items():
            missing = [p for p in sinks if p not in pins]
            if missing:
                sys.exit(f"clock branches: {key}: {len(missing)} sign-off pins not in the arrivals, such as {missing[0]}")
            results.append(describe(f"sign-off {key}", sinks, branch_of))
    for result in results:
        print(f"{arguments.label}: {result['measure']}: {result['pins']} pins, skew {result['skew_ps']:.1f} ps; "
              f"earliest {result['earliest']['ps']:.1f} ps at {result['earliest']['pin']} ({result['earliest']['branch']}), "
              f"latest {result['latest']['ps']:.1f} ps at {result['latest']['pin']} ({result['latest']['branch']})")
        print(f"    within 5 ps of the earliest: {result['within_5ps_of_earliest']}")
        print(f"    within 5 ps of the latest: {result['within_5ps_of_latest']}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"label": arguments.label, "measures": results}, handle, indent=1)


main()
