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


def read_signoff(path, starts=None):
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
            if starts is not None:
                starts[(fields[5], fields[2])] = fields[6]
    if not ended:
        fail(f"{path} has no end record, so sign-off's timing did not finish")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def read_estimate(path, clock_paths=None):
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
            if fields[0] == "@clock":
                if len(fields) != 3:
                    fail(f"{path}:{number}: expected sink and clock path, found {line.strip()!r}")
                if clock_paths is not None:
                    clock_paths[fields[1].replace("\\", "")] = fields[2].replace("\\", "").split()
                continue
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


def port_stem(name):
    return re.sub(r"\[\d+\]$", "", name)


# Groups of an endpoint: its unit, the input port that starts its worst hold
# path at sign-off, and the clock branch of its register.
def endpoint_groups(pin, start, branches):
    groups = []
    if "/" in pin:
        instance = pin.rsplit("/", 1)[0]
        unit = instance.split(".", 1)[0] if "." in instance else "top"
        groups.append(("unit", unit))
        if instance in branches:
            groups.append(("branch", branches[instance]))
    else:
        groups.append(("output", "output ports"))
    if "/" not in start:
        groups.append(("port", port_stem(start)))
    return groups


def group_definition(kind, name, trunk):
    if kind == "unit":
        if name == "top":
            return "endpoints on instances without hierarchy"
        return f"endpoints on instances {name}.*"
    if kind == "output":
        return "endpoints on output ports"
    if kind == "port":
        return f"endpoints whose worst hold path at sign-off starts at {name} or {name}[*]"
    below = "first" if kind == "branch" else "second"
    return f"endpoints whose register clock passes {name}, the {below} clock cell below the trunk ({' '.join(trunk)})"


# The trunk is the clock path that every register shares. A branch is a clock
# cell just below it, a sub-branch one level further down.
def clock_trunk(clock_paths):
    paths = [path for path in clock_paths.values() if path]
    trunk = []
    for cells in zip(*paths):
        if len(set(cells)) > 1:
            break
        trunk.append(cells[0])
    return trunk


def clock_branches(clock_paths, depth):
    branches = {}
    for sink, path in clock_paths.items():
        if path:
            branches[sink.rsplit("/", 1)[0]] = path[min(depth, len(path)) - 1]
    return branches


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
    parser.add_argument("--groups", help="write each group's estimate error to this TSV")
    parser.add_argument("--rule", type=float, default=10.0,
                        help="median by which a group's estimate may read hold low (ps)")
    parser.add_argument("estimates", nargs="+", metavar="NAME=TSV", help="an estimate written by hold_compare.tcl")
    arguments = parser.parse_args()

    starts = {}
    signoff = read_signoff(arguments.signoff, starts)
    chosen = {key: slack for key, slack in signoff.items() if slack < arguments.below}
    if not chosen:
        fail(f"no endpoint has sign-off hold slack under {arguments.below} ps")
    print(f"hold_compare: {len(signoff)} sign-off hold endpoints, {len(chosen)} under {arguments.below:g} ps, "
          f"worst {min(signoff.values()):.1f} ps")

    rows = []
    group_rows = []
    for item in arguments.estimates:
        name, _, path = item.partition("=")
        if not path:
            fail(f"estimate {item!r} must be NAME=TSV")
        clock_paths = {}
        estimate = read_estimate(path, clock_paths)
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

        # Group every endpoint in common
        if arguments.groups:
            if not clock_paths:
                fail(f"{name}: {path} holds no clock paths, so its clock branches are unknown")
            trunk = clock_trunk(clock_paths)
            print(f"hold_compare: {name}: clock trunk {' '.join(trunk)}")
            members = {}
            for kind, depth in (("branch", len(trunk) + 1), ("subbranch", len(trunk) + 2)):
                branches = clock_branches(clock_paths, depth)
                for key, slack in signoff.items():
                    if key not in estimate:
                        continue
                    for group in endpoint_groups(key[0], starts[key], branches):
                        if group[0] == "branch":
                            members.setdefault((kind, group[1]), []).append(estimate[key] - slack)
                        elif kind == "branch":
                            members.setdefault(group, []).append(estimate[key] - slack)
            for (kind, group), values in sorted(members.items()):
                values.sort()
                median = percentile(values, 0.5)
                group_rows.append((name, kind, group, group_definition(kind, group, trunk), len(values),
                                   median, values[0], values[-1], median < -arguments.rule))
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

    # Write the groups, and name those that read hold low
    if arguments.groups:
        print()
        print(f"estimate minus sign-off hold slack (ps) by group, every endpoint in common; "
              f"low: median under -{arguments.rule:g} ps")
        print(f"{'estimate':<16}{'kind':<10}{'group':<40}{'count':>7}{'median':>9}{'lowest':>9}{'highest':>9}  low")
        for name, kind, group, _, count, median, lowest, highest, low in group_rows:
            print(f"{name:<16}{kind:<10}{group:<40}{count:>7}{median:>+9.1f}{lowest:>+9.1f}{highest:>+9.1f}"
                  f"  {'yes' if low else 'no'}")
        with open(arguments.groups, "w") as stream:
            stream.write(f"# estimate minus sign-off hold slack (ps); low: median under -{arguments.rule:g} ps, "
                         f"so the group takes no hold buffers before detailed routing\n")
            stream.write("estimate\tkind\tgroup\tdefinition\tendpoints\tmedian_ps\tlowest_ps\thighest_ps\tlow\n")
            for row in group_rows:
                name, kind, group, definition, count, median, lowest, highest, low = row
                stream.write(f"{name}\t{kind}\t{group}\t{definition}\t{count}\t{median:.1f}\t{lowest:.1f}\t"
                             f"{highest:.1f}\t{'yes' if low else 'no'}\n")
        over = [row for row in group_rows if row[8]]
        print()
        print(f"groups whose estimate reads hold low by more than {arguments.rule:g} ps at the median: {len(over)}")
        for name, kind, group, definition, count, median, *_ in over:
            print(f"  {name} {kind} {group}: median {median:+.1f} ps over {count} endpoints ({definition})")
        print(f"hold_compare: groups written to {arguments.groups}")


if __name__ == "__main__":
    main()
