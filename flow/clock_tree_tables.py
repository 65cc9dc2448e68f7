#!/usr/bin/env python3
"""Tables of a clock tree trace, in reStructuredText, from the trace JSONs.

Each build is given as LABEL=PREFIX, where PREFIX_cts.json and
PREFIX_final.json are flow/clock_trace.py's output for the database after
the tree stage and the routed one, PREFIX_branches.json is
flow/clock_branches.py's on the routed one with sign-off's rows, and
PREFIX_power.json is flow/clock_power.py's (each optional but the first).
Prints: the tree as built and as routed, buffers by size and by level, leaf
nets by sinks, the branches that gained or lost most leaf nets against the
first build, clock power by part, and the branches at both ends of each
skew measure.
"""

import argparse
import json
import os
import sys


def load(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                                 for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]) + "\n"


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("builds", nargs="+", help="LABEL=PREFIX")
    parser.add_argument("--top", type=int, default=6, help="branches to list at each end")
    arguments = parser.parse_args()
    builds = []
    for item in arguments.builds:
        label, _, prefix = item.partition("=")
        cts = load(prefix + "_cts.json")
        if cts is None:
            sys.exit(f"clock tree tables: no {prefix}_cts.json")
        builds.append((label, cts, load(prefix + "_final.json"), load(prefix + "_branches.json"),
                       load(prefix + "_power.json")))

    print("Tree after the tree stage (and routed)\n")
    rows = []
    for label, cts, final, _, _ in builds:
        rows.append([label, cts["sinks"], cts["gates"], cts["buffers"], cts["leaf_nets"],
                     f"{cts['sinks_per_leaf']['mean']:.1f}", f"{cts['leaf_diameter_um']['mean']:.1f}",
                     f"{cts['clock_wire_per_sink_um']:.2f}",
                     f"{final['clock_wire_per_sink_um']:.2f}" if final else "-",
                     max(int(level) for level in cts["buffers_by_level"])])
    print(table(["build", "sinks", "gates", "buffers", "leaf nets", "sinks a leaf", "leaf diameter um",
                 "wire a sink um (placed)", "wire a sink um (routed)", "levels"], rows))

    masters = sorted({m for _, cts, _, _, _ in builds for m in cts["buffers_by_master"]},
                     key=lambda m: int("".join(c for c in m.split("_")[0] if c.isdigit())))
    print("Tree buffers by size (all, and those that drive sinks)\n")
    rows = [[label] + [f"{cts['buffers_by_master'].get(m, 0)} ({cts['leaf_buffers_by_master'].get(m, 0)})"
                       for m in masters] for label, cts, _, _, _ in builds]
    print(table(["build"] + [m.split("_")[0] for m in masters], rows))

    levels = sorted({int(l) for _, cts, _, _, _ in builds for l in cts["buffers_by_level"]})
    print("Tree buffers by level (buffers from the port)\n")
    rows = [[label] + [cts["buffers_by_level"].get(str(l), 0) for l in levels] for label, cts, _, _, _ in builds]
    print(table(["build"] + [str(l) for l in levels], rows))

    bins = list(builds[0][1]["sinks_per_leaf"]["histogram"])
    print("Leaf nets by the sinks that each drives\n")
    rows = [[label] + [cts["sinks_per_leaf"]["histogram"].get(b, 0) for b in bins] for label, cts, _, _, _ in builds]
    print(table(["build"] + bins, rows))

    first_label, first = builds[0][0], {b["branch"]: b for b in builds[0][1]["branches"]}
    for label, cts, _, _, _ in builds[1:]:
        other = {b["branch"]: b for b in cts["branches"]}
        changes = sorted(((other[n]["leaf_nets"] - first[n]["leaf_nets"], n) for n in first if n in other), reverse=True)
        print(f"Branches with most leaf nets gained and lost, {label} against {first_label}\n")
        rows = []
        for delta, name in changes[:arguments.top] + changes[-3:]:
            a, b = first[name], other[name]
            rows.append([plain(name), a["sinks"], f"{a['leaf_nets']} / {b['leaf_nets']}",
                         f"{a['bbox_w_um']:.0f} x {a['bbox_h_um']:.0f} / {b['bbox_w_um']:.0f} x {b['bbox_h_um']:.0f}",
                         f"{a.get('to_gate_mean_um', 0):.1f} / {b.get('to_gate_mean_um', 0):.1f}"])
        print(table(["branch", "sinks", "leaf nets", "sinks' box um", "mean to gate um"], rows))

    if any(power for *_, power in builds):
        print("Clock group power at full load by part (mW)\n")
        parts = []
        for *_, power in builds:
            for part in (power or {}).get("parts", {}):
                if part not in parts:
                    parts.append(part)
        rows = []
        for part in parts:
            row = [part]
            for *_, power in builds:
                p = (power or {}).get("parts", {}).get(part)
                row.append(f"{p['cells']}: {p['internal_mw'] + p['leakage_mw'] + p['pin_switching_mw']:.3f}" if p else "-")
            rows.append(row)
        rows.append(["clock wire"] + [f"{power['wire_mw']:.3f}" if power else "-" for *_, power in builds])
        rows.append(["clock group"] + [f"{power['group_mw']:.3f}" if power else "-" for *_, power in builds])
        print(table(["part"] + [label for label, *_ in builds], rows))

    for label, _, _, branches, _ in builds:
        if not branches:
            continue
        print(f"Skew ends, {label}\n")
        rows = []
        for measure in branches["measures"]:
            if "/TT" in measure["measure"] or "/FF" in measure["measure"] or "shift/" in measure["measure"]:
                continue
            rows.append([measure["measure"], f"{measure['skew_ps']:.1f}",
                         f"{plain(measure['earliest']['branch'])} {measure['earliest']['ps']:.1f}",
                         f"{plain(measure['latest']['branch'])} {measure['latest']['ps']:.1f}"])
        print(table(["measure", "skew ps", "earliest pin's branch, ps", "latest pin's branch, ps"], rows))


main()
