#!/usr/bin/env python3
"""Cells that timing repair put in or upsized, by kind and by the slack they keep.

Reads a routed block's final DEF, the slack table of flow/slack_trace.tcl
(worst setup and hold slack at each cell's outputs, slow corner, extracted
wires), the synthesized netlist and, optionally, the own power script's
per-instance table of the full-load window (power_ratios.py --instances).
Each standard cell is classed as flow/census.py classes it (logic, flops,
clock tree, hold, repair and port buffers, ...). A cell that synthesis
placed counts as upsized where its master now has the same function at a
larger area than the synthesized drive strength in the cell's present
threshold flavor; its extra area is that difference, and its extra power is
estimated as its internal and leakage power times the share of its area above
the synthesized size (an estimate by area, not a figure of the power script).

Prints, and writes as JSON (--json), for each kind and setup slack bin the
cells' count, area and full-load power, and the upsized cells' extra area and
estimated extra power. Cells that keep at least --removable-ps of setup slack
(default 40 ps: the ECO stage's setup margin of 12 ps plus about one buffer
or size step of delay at the slow corner) are the part that the trace names
as removable in principle; hold buffers are binned by hold slack instead,
since setup slack says nothing about whether they are needed.

With --compare A.json B.json it prints B against A by kind instead.

Cells without slack at their outputs (no constrained path in the mode) are
counted in a row of their own. Stops with an error where a table row is not
understood, a master differs between table and DEF, a cell has no row in the
power table, or a master has no LEF size.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402

BINS = ((None, 20.0, "< 20 ps"), (20.0, 40.0, "20-40 ps"), (40.0, 80.0, "40-80 ps"), (80.0, None, ">= 80 ps"))
# Repair buffers by the repair that named them: for timing, or for slew,
# capacitance, fanout and wire length limits, which keep them whatever slack
# their paths have; inverters that repair named are counted apart
REPAIR_CAUSE = re.compile(r"^(rebuffer|split|clone|gate_sizing)\d+$")
DRIVE = re.compile(r"^(?P<function>.+?)(?P<drive>x\d+(?:p\d+)?f?|xp\d+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")


def bin_of(value):
    for low, high, label in BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    raise ValueError(value)


def read_slack(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "setup_ps", "hold_ps", "fanin_setup_ps"]:
            raise census.Failure(f"{path}: header not understood: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise census.Failure(f"{path}:{number}: {len(fields)} fields, 5 expected")
            try:
                setup, hold, fanin = (float(field) if field else None for field in fields[2:])
            except ValueError:
                raise census.Failure(f"{path}:{number}: slack not understood: {line.strip()}")
            rows[fields[0].replace("\\", "")] = (fields[1], setup, hold, fanin)
    if not rows:
        raise census.Failure(f"{path} has no rows")
    return rows


def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if any(column not in header for column in need):
            raise census.Failure(f"{path}: header not understood: {header}")
        index = {column: header.index(column) for column in header}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise census.Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows[fields[index["instance"]].replace("\\", "")] = {
                key: 1000.0 * float(fields[index[f"{key}_w"]]) for key in ("internal", "switching", "leakage", "total")}
    return rows


def totals(figures):
    by_kind = collections.OrderedDict()
    for row in figures["rows"]:
        entry = by_kind.setdefault(row["kind"], {"count": 0, "area_um2": 0.0, "power_mw": 0.0, "upsized_area_um2": 0.0})
        for key in entry:
            entry[key] += row[key] if key != "count" else row["count"]
    return by_kind


def compare(first, second):
    """Cells, area and power by kind of two traces, and the change."""
    a, b = totals(first), totals(second)
    print(f"slack trace: {second['label']} against {first['label']} (area um2, full-load mW)")
    print(f"{'kind':22s} {'cells':>13s} {'area um2':>17s} {'mW':>15s} {'upsized um2':>13s}")
    for kind in list(a) + [k for k in b if k not in a]:
        x = a.get(kind, {"count": 0, "area_um2": 0.0, "power_mw": 0.0, "upsized_area_um2": 0.0})
        y = b.get(kind, {"count": 0, "area_um2": 0.0, "power_mw": 0.0, "upsized_area_um2": 0.0})
        print(f"{kind:22s} {x['count']:6d} {y['count']:6d} {x['area_um2']:8.1f} {y['area_um2']:8.1f} "
              f"{x['power_mw']:7.3f} {y['power_mw']:7.3f} {x['upsized_area_um2']:6.1f} {y['upsized_area_um2']:6.1f}"
              f"  change {y['area_um2'] - x['area_um2']:+7.1f} um2 {y['power_mw'] - x['power_mw']:+.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    if "--compare" in sys.argv:
        parser.add_argument("--compare", nargs=2, metavar="JSON", required=True)
        arguments = parser.parse_args()
        compare(*(json.load(open(path)) for path in arguments.compare))
        return
    parser.add_argument("layout", help="final DEF of the block")
    parser.add_argument("--slack", required=True, help="flow/slack_trace.tcl's table")
    parser.add_argument("--hold-slack", help="flow/slack_trace.tcl's table at the fast corner, for hold buffers "
                        "(without it, hold buffers are binned by the --slack table's hold column)")
    parser.add_argument("--shift-hold-slack", help="flow/slack_trace.tcl's table at the fast corner in shift mode")
    parser.add_argument("--removable-hold-ps", type=float, default=20.0)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the build")
    parser.add_argument("--power", help="per-instance power of the full-load window (workload.instances.tsv)")
    parser.add_argument("--removable-ps", type=float, default=40.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    lefs = [census.KIT_LEF / name for name in census.CELL_LEFS]
    sram = os.environ.get("SRAM_MASTER")
    if not sram:
        raise census.Failure("SRAM_MASTER, a memory setting of the level, is unset")
    lefs.append(census.KIT_LEF / f"{sram}.lef")
    masters = census.read_lefs(lefs)
    components, _ = census.read_def(args.layout, masters)
    synthesized = census.read_netlist(args.netlist, {sram})
    slack = read_slack(args.slack)
    fast = read_slack(args.hold_slack) if args.hold_slack else None
    shift = read_slack(args.shift_hold_slack) if args.shift_hold_slack else None
    power = read_power(args.power) if args.power else None

    def area(master):
        size = masters.get(master)
        if not size or size["width"] is None:
            raise census.Failure(f"{master} has no LEF size")
        return size["width"] * size["height"]

    table = collections.defaultdict(lambda: {"count": 0, "area_um2": 0.0, "power_mw": 0.0, "own_mw": 0.0,
                                              "upsized": 0, "upsized_area_um2": 0.0, "upsized_power_mw": 0.0})
    unslacked = collections.Counter()
    held = collections.Counter()
    removable = {"area_um2": 0.0, "power_mw": 0.0, "upsized_area_um2": 0.0, "upsized_power_mw": 0.0}
    for name, master in components.items():
        kind = census.kind_of(name, master, masters)
        if kind == "repair buffer":
            kind = "repair buffer, timing" if REPAIR_CAUSE.match(name) else "repair buffer, limits"
            # An inverter that repair named may carry a polarity that the
            # logic needs (a scan flop's QN), so it is no buffer to remove
            if master.startswith("INV"):
                kind = "repair inverter"
        if kind in census.SET_ASIDE or kind in ("clock tree buffer", "clock gating", "tie"):
            continue
        row = slack.get(name)
        if row is None:
            row = (master, None, None, None)
        if row[0] != master:
            raise census.Failure(f"{name}: {row[0]} in the slack table, {master} in the DEF")
        setup, hold, fanin = row[1], row[2], row[3]
        if setup is not None and fanin is not None:
            setup = min(setup, fanin)
        # Hold at the fast corner in both modes, where the tables are given
        holds = [hold] if fast is None else []
        for table_name, other in ((args.hold_slack, fast), (args.shift_hold_slack, shift)):
            # A cell without a row drives no timed signal net in that run
            if other is not None and name in other:
                if other[name][0] != master:
                    raise census.Failure(f"{name}: {other[name][0]} in {table_name}, {master} in the DEF")
                holds.append(other[name][2])
        holds = [value for value in holds if value is not None]
        hold = min(holds) if holds else None
        if kind == "hold buffer":
            key_slack = hold
            axis = "hold"
        else:
            key_slack = setup
            axis = "setup"
        if key_slack is None:
            unslacked[kind] += 1
        cell_area = area(master)
        cell_power = power[name]["total"] if power and name in power else 0.0
        if power is not None and name not in power:
            raise census.Failure(f"{name} has no row in {args.power}")
        entry = table[(kind, axis, bin_of(key_slack) if key_slack is not None else "no slack")]
        entry["count"] += 1
        entry["area_um2"] += cell_area
        entry["power_mw"] += cell_power
        if power:
            entry["own_mw"] += power[name]["internal"] + power[name]["leakage"]
        keeps = axis == "setup" and key_slack is not None and key_slack >= args.removable_ps and (hold is None or hold >= args.removable_hold_ps)
        if axis == "setup" and key_slack is not None and key_slack >= args.removable_ps and not keeps:
            held[kind] += 1
        if keeps and kind == "repair buffer, timing":
            removable["area_um2"] += cell_area
            if power:
                removable["power_mw"] += power[name]["internal"] + power[name]["leakage"]
        was = synthesized.get(name)
        now = DRIVE.match(master)
        if was and now and was != master:
            before = DRIVE.match(was)
            if before and before.group("function") == now.group("function") \
                    and before.group("drive") != now.group("drive"):
                same_vt = f"{before.group('function')}{before.group('drive')}_ASAP7_75t_{now.group('vt')}"
                if same_vt in masters and area(same_vt) < cell_area:
                    extra = cell_area - area(same_vt)
                    entry["upsized"] += 1
                    entry["upsized_area_um2"] += extra
                    own = power[name]["internal"] + power[name]["leakage"] if power else 0.0
                    entry["upsized_power_mw"] += own * extra / cell_area
                    if keeps:
                        removable["upsized_area_um2"] += extra
                        removable["upsized_power_mw"] += own * extra / cell_area

    # Print by kind and bin
    label = f" ({args.label})" if args.label else ""
    print(f"slack trace{label}: cells by kind and worst setup slack at their outputs and at the drivers of their "
          f"inputs, slow corner (hold buffers: hold slack at their outputs, fast corner); mW: full load, own mW: "
          f"internal and leakage")
    print(f"{'kind':22s} {'slack':10s} {'cells':>7s} {'area um2':>9s} {'mW':>7s} {'own mW':>7s} {'upsized':>7s} "
          f"{'extra um2':>9s} {'extra mW':>8s}")
    rows = []
    order = [k for k in census.KINDS if k != "repair buffer"]
    order.insert(census.KINDS.index("repair buffer"), "repair inverter")
    order.insert(census.KINDS.index("repair buffer"), "repair buffer, limits")
    order.insert(census.KINDS.index("repair buffer"), "repair buffer, timing")
    for (kind, axis, label_bin) in sorted(table, key=lambda k: (order.index(k[0]),
                                                                [b[2] for b in BINS + ((0, 0, "no slack"),)].index(k[2]))):
        entry = table[(kind, axis, label_bin)]
        print(f"{kind:22s} {label_bin:10s} {entry['count']:7d} {entry['area_um2']:9.1f} {entry['power_mw']:7.3f} "
              f"{entry['own_mw']:7.3f} "
              f"{entry['upsized']:7d} {entry['upsized_area_um2']:9.1f} {entry['upsized_power_mw']:8.3f}")
        rows.append(dict(entry, kind=kind, axis=axis, bin=label_bin))
    for kind, count in sorted(held.items()):
        print(f"{kind:22s} keeps >= {args.removable_ps:g} ps of setup but under {args.removable_hold_ps:g} ps of hold: "
              f"{count} cells")
    for kind, count in sorted(unslacked.items()):
        print(f"{kind:22s} no slack at its outputs (no constrained signal path; the row 'no slack'): {count} cells")
    print(f"removable in principle at >= {args.removable_ps:g} ps of setup slack and >= {args.removable_hold_ps:g} ps "
          f"of hold: timing repair buffers "
          f"{removable['area_um2']:.1f} um2, {removable['power_mw']:.3f} mW of their own; upsizing "
          f"{removable['upsized_area_um2']:.1f} um2, {removable['upsized_power_mw']:.3f} mW (estimate by area)")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"label": args.label, "removable_ps": args.removable_ps,
                       "removable_hold_ps": args.removable_hold_ps, "rows": rows, "no_slack": dict(unslacked),
                       "held_by_hold": dict(held), "removable": removable}, stream, indent=1)


if __name__ == "__main__":
    try:
        main()
    except census.Failure as failure:
        sys.exit(f"slack_trace: {failure}")
