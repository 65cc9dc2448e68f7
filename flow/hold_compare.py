#!/usr/bin/env python3
"""Hold slack of the flow's estimates against sign-off"""

import argparse
import math
import os
import re
import sys

CLASSES = ("flop D", "flop SI", "SRAM input", "clock-gate enable", "scan enable", "output port", "other", "all")


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def read_signoff(path):
    slacks = {}
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: expected 7 fields in a slack line, found {len(fields)}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {fields[4]}")
            slacks[(fields[5], fields[2])] = slack
    if not ended:
        fail(f"{path} has no end record, so sign-off's timing did not finish")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def read_estimate(path):
    slacks = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected pin, role and slack, found {line.strip()!r}")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {fields[2]}")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


# Classes go by this design's pin names: D and SI of the flops, ENA of the
# clock gates, SE of either and the SRAMs' *_in pins.
def endpoint_class(pin):
    if "/" not in pin:
        return "output port"
    name = pin.rsplit("/", 1)[1]
    if name == "D":
        return "flop D"
    if name == "SI":
        return "flop SI"
    if name == "ENA":
        return "clock-gate enable"
    if name == "SE":
        return "scan enable"
    if re.fullmatch(r"[a-z_]+_in(\[\d+\])?", name):
        return "SRAM input"
    return "other"


def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of timing/func/FF")
    parser.add_argument("--below", type=float, default=30.0,
                        help="compare endpoints whose sign-off hold slack is under this (ps)")
    parser.add_argument("--partial", action="store_true",
                        help="allow endpoints that an estimate lacks (a database from before later hold buffers)")
    parser.add_argument("--margin", type=float, default=12.0, help="hold margin of the repair (ps)")
    parser.add_argument("--near", type=float, default=2.0,
                        help="also compare the endpoints that an estimate puts within this of the margin (ps)")
    parser.add_argument("--worst", type=int, default=5, help="endpoints to list where the estimate is most optimistic")
    parser.add_argument("estimates", nargs="+", metavar="NAME=TSV", help="an estimate written by hold_compare.tcl")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.signoff)
    chosen = {key: slack for key, slack in signoff.items() if slack < arguments.below}
    if not chosen:
        fail(f"no endpoint has sign-off hold slack under {arguments.below} ps")
    print(f"hold_compare: {len(signoff)} sign-off hold endpoints, {len(chosen)} under {arguments.below:g} ps, "
          f"worst {min(signoff.values()):.1f} ps")

    rows = []
    for item in arguments.estimates:
        name, _, path = item.partition("=")
        if not path:
            fail(f"estimate {item!r} must be NAME=TSV")
        estimate = read_estimate(path)
        missing = [key for key in chosen if key not in estimate]
        if missing and not arguments.partial:
            fail(f"{name}: {len(missing)} endpoints missing, first {missing[0][0]}")
        differences = sorted((estimate[key] - slack, key) for key, slack in chosen.items() if key in estimate)
        if not differences:
            fail(f"{name}: no endpoint in common with sign-off")
        groups = {}
        for difference, (pin, _) in differences:
            groups.setdefault(endpoint_class(pin), []).append(difference)
            groups.setdefault("all", []).append(difference)
        for group in CLASSES:
            values = groups.get(group)
            if values:
                rows.append((name, group, len(values), percentile(values, 0.5), percentile(values, 0.95),
                             percentile(values, 0.99), values[-1]))
        padded = [key for key, slack in estimate.items() if slack < arguments.margin + arguments.near]
        if padded:
            unknown = [key for key in padded if key not in signoff]
            if unknown:
                fail(f"{name}: {unknown[0][0]} is not among sign-off's endpoints")
            optimism = max(estimate[key] - signoff[key] for key in padded)
            rows.append((name, "near margin", len(padded), optimism, min(signoff[key] for key in padded)))
        rows.append((name, "missing", len(missing)))
        rows.append((name, "estimate WNS", min(estimate.values())))
        print(f"hold_compare: {name}: {len(differences)} endpoints compared, most optimistic:")
        for difference, (pin, role) in reversed(differences[-arguments.worst:]):
            print(f"  {difference:+7.1f} ps  {pin} ({role}), sign-off {chosen[(pin, role)]:.1f} ps")

    # Summarize
    print()
    print(f"estimate minus sign-off hold slack (ps), endpoints under {arguments.below:g} ps at sign-off")
    print(f"{'estimate':<16}{'endpoints':<20}{'count':>7}{'median':>9}{'p95':>9}{'p99':>9}{'worst':>9}")
    for row in rows:
        if len(row) == 7:
            name, group, count, median, p95, p99, worst = row
            print(f"{name:<16}{group:<20}{count:>7}" + "".join(f"{value:>+9.1f}" for value in (median, p95, p99, worst)))
        elif row[1] == "near margin":
            print(f"{row[0]:<16}{f'under {arguments.margin + arguments.near:g} ps':<20}{row[2]:>7}{'':>27}{row[3]:>+9.1f}"
                  f"   sign-off worst {row[4]:.1f} ps")
        elif row[1] == "missing":
            print(f"{row[0]:<16}{'missing':<20}{row[2]:>7}")
        else:
            print(f"{row[0]:<16}{'estimate WNS (ps)':<20}{row[2]:>7.1f}")


if __name__ == "__main__":
    main()
