#!/usr/bin/env python3
"""Group failing endpoints by path class: the unit and register of start and end."""

import argparse
import collections
import re
import sys


def register_of(pin):
    """Unit and register of a pin, with bit, cell suffix and lane number dropped."""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)
    name = re.sub(r"^(hold|rebuffer|split|wire|place)\d+$", "(buffer)", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="start, end and slack from flow/slack_classes.tcl")
    parser.add_argument("--slack-max", type=float, default=0.0)
    args = parser.parse_args()

    classes = collections.defaultdict(list)
    with open(args.table) as stream:
        header = stream.readline().split("\t")
        if header[:3] != ["start", "end", "slack_ps\n"] and header[:3] != ["start", "end", "slack_ps"]:
            sys.exit(f"{args.table}: not an endpoint table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.table}:{number}: cannot read {line!r}")
            start, end, slack = fields[0], fields[1], float(fields[2])
            if slack <= args.slack_max:
                classes[(register_of(start), register_of(end))].append(slack)

    print(f"{'endpoints':>9} {'worst':>8} {'best':>8}  start -> end")
    total = 0
    for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        total += len(slacks)
        print(f"{len(slacks):9d} {min(slacks):8.1f} {max(slacks):8.1f}  {start} -> {end}")
    print(f"{total} endpoints at or under {args.slack_max} ps in {len(classes)} classes")


if __name__ == "__main__":
    main()
