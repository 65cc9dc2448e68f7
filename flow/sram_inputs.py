#!/usr/bin/env python3
"""SRAM inputs: the flow's extraction against sign-off's.

Joins, at every SRAM input pin, the hold slack that the flow's timer reads
with its own extraction (flow/sram_inputs.tcl) and, where given, with
sign-off's parasitics, sign-off's own hold slack (timing/func/FF/sta.tsv),
and the net's total capacitance and resistance in both extractions. Prints
the spread of each difference and every pin whose hold differs by more than
the limit, and writes the joined table with --table.
"""

import argparse
import csv
import re
import statistics
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"sram_inputs: {message}")


def read_hold(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["pin"]] = {key: float(value) for key, value in row.items() if key != "pin"}
    if not rows:
        fail(f"no pins in {path}")
    return rows


def read_signoff_hold(path, pins):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"] and fields[5] in pins:
                slacks[fields[5]] = float(fields[4]) * 1e3
    return slacks


def read_spef(path, pins):
    """Total capacitance (fF) and summed resistance (ohm) of the nets that reach the pins."""
    names = {}
    cap_unit = res_unit = None
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()] / 1e-15
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and section in (None, "map") and len(words) == 2:
                section = "map"
                names[key] = words[1]
            elif key == "*D_NET":
                net = {"cap": float(words[2]) * cap_unit, "res": 0.0, "pins": []}
                nets[names.get(words[1], words[1])] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif net is not None and section == "*CONN" and key == "*I":
                node = words[1]
                instance, _, pin = node.rpartition(":")
                net["pins"].append(names.get(instance, instance).replace("\\", "") + "/" + pin)
            elif net is not None and section == "*RES" and len(words) == 4:
                net["res"] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    found = {}
    for values in nets.values():
        for pin in values["pins"]:
            if pin in pins:
                found[pin] = (values["cap"], values["res"])
    return found


def spread(values):
    ordered = sorted(values)
    return f"median {statistics.median(ordered):+.2f}, from {ordered[0]:+.2f} to {ordered[-1]:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="OUT of flow/sram_inputs.tcl with the flow's extraction")
    parser.add_argument("--flow-with-signoff", help="OUT of flow/sram_inputs.tcl with sign-off's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the level")
    parser.add_argument("--limit", type=float, default=1.0, help="hold difference to list (ps)")
    parser.add_argument("--table", help="write the joined table here")
    arguments = parser.parse_args()

    flow_paths = read_hold(arguments.flow + ".tsv")
    flow = {pin: row["hold_ps"] for pin, row in flow_paths.items()}
    pins = set(flow)
    print(f"sram_inputs: {len(pins)} SRAM input pins")
    signoff = read_signoff_hold(f"{arguments.signoff}/timing/func/FF/sta.tsv", pins)
    if set(signoff) != pins:
        fail(f"sign-off's timing lists {len(signoff)} of the {len(pins)} pins")
    crossed_paths = read_hold(arguments.flow_with_signoff + ".tsv") if arguments.flow_with_signoff else {}
    crossed = {pin: row["hold_ps"] for pin, row in crossed_paths.items()}
    if crossed and set(crossed) != pins:
        fail(f"{arguments.flow_with_signoff}.tsv lists other pins")
    flow_rc = read_spef(arguments.flow + ".spef", pins)
    signoff_rc = read_spef(f"{arguments.signoff}/parasitics/FF.spef", pins)
    for name, found in (("flow", flow_rc), ("sign-off", signoff_rc)):
        if set(found) != pins:
            fail(f"the {name} SPEF reaches {len(found)} of the {len(pins)} pins")

    # Compare each pin
    rows = []
    for pin in sorted(pins):
        row = {"pin": pin, "flow_hold_ps": flow[pin], "signoff_hold_ps": signoff[pin],
               "flow_cap_ff": flow_rc[pin][0], "signoff_cap_ff": signoff_rc[pin][0],
               "flow_res_ohm": flow_rc[pin][1], "signoff_res_ohm": signoff_rc[pin][1]}
        if crossed:
            row["flow_timer_signoff_spef_hold_ps"] = crossed[pin]
        rows.append(row)
    hold = [row["flow_hold_ps"] - row["signoff_hold_ps"] for row in rows]
    cap = [row["flow_cap_ff"] - row["signoff_cap_ff"] for row in rows]
    res = [row["flow_res_ohm"] - row["signoff_res_ohm"] for row in rows]
    print(f"hold, flow less sign-off (ps): {spread(hold)}")
    if crossed:
        timer = [row["flow_timer_signoff_spef_hold_ps"] - row["signoff_hold_ps"] for row in rows]
        parasitics = [row["flow_hold_ps"] - row["flow_timer_signoff_spef_hold_ps"] for row in rows]
        print(f"hold, the flow's timer on sign-off's SPEF less sign-off (ps): {spread(timer)}")
        print(f"hold, the flow's extraction less sign-off's, both in the flow's timer (ps): {spread(parasitics)}")
        for key, label in (("data_ps", "data arrival"), ("clock_ps", "SRAM clock arrival"), ("crpr_ps", "reconvergence credit")):
            parts = [flow_paths[pin][key] - crossed_paths[pin][key] for pin in sorted(pins)]
            print(f"  {label}, the flow's extraction less sign-off's (ps): {spread(parts)}")
    print(f"capacitance, flow less sign-off (fF): {spread(cap)}")
    print(f"resistance, flow less sign-off (ohm): {spread(res)}")
    print(f"worst hold: flow {min(flow.values()):+.2f} ps, sign-off {min(signoff.values()):+.2f} ps")
    over = [(difference, row) for difference, row in zip(hold, rows) if abs(difference) > arguments.limit]
    for difference, row in sorted(over, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {row['pin']}: flow {row['flow_hold_ps']:+.2f}, sign-off {row['signoff_hold_ps']:+.2f} ps "
              f"({difference:+.2f}); C {row['flow_cap_ff']:.3f} / {row['signoff_cap_ff']:.3f} fF, "
              f"R {row['flow_res_ohm']:.1f} / {row['signoff_res_ohm']:.1f} ohm")
    print(f"sram_inputs: {len(over)} of {len(rows)} pins differ in hold by more than {arguments.limit:g} ps")
    if arguments.table:
        with open(arguments.table, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t")
            writer.writeheader()
            writer.writerows(rows)


if __name__ == "__main__":
    main()
