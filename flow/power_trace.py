#!/usr/bin/env python3
"""Standard-cell power of one layout by part and by net, for a trace between levels.

Run with the layout tool's Python (openroad -exit -python) on a final DEF,
with SRAM_MASTER set (the level's memory settings). Reads:

- the own power script's per-instance table (power_ratios.py --instances,
  one window, normally the full load): internal, switching and leakage power
  of each instance in report_power's groups;
- the final DEF, for the clock tree (flow/clock_trace.py's walk from clk) and
  every net's driver and load pins;
- the views' SPEF, for each net's wire capacitance;
- the kit's typical Liberty, for the load pins' capacitance.

A driver's switching power is that of charging its output net, and it is
split by the net's capacitances: wire, SRAM input pins and other pins.

Writes a JSON file (--out) and prints a table. The parts:

- clock group: each tree buffer (internal, leakage and the share of its
  net's switching that is neither wire nor SRAM clock pin) by level, master,
  free or gated branch, leaf or upper net, and what it serves below it (SRAM
  clock pins only, SRAMs and registers, registers only); the clock gates;
  the clock wire of leaf and upper nets; the SRAM clock pins' share;
- sequential and combinational groups: internal and leakage power, and
  switching split into wire, SRAM input pins and other pins, for the nets
  that reach an SRAM input (by the SRAM pin's function: address, enable and
  write strobe, write data) and for every other net.

With --compare A.json B.json (no database) it prints the difference of two
such files part by part instead.

Stops with an error where a net with loads has no SPEF entry, a load pin has no
Liberty capacitance, or the parts do not add up to each group within 0.1 uW.
"""

import argparse
import collections
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

GROUPS = ("sequential", "combinational", "clock")


def sram_pin_class(pin):
    """Function of an SRAM macro input pin: clock, address, control, write data."""
    if pin == "clk":
        return "clock"
    if pin.startswith("addr"):
        return "address"
    if pin.startswith("wd_in"):
        return "write data"
    if pin.startswith("w_mask"):
        return "write mask"
    if pin in ("ce_in", "we_in"):
        return "enable and write"
    return "other " + pin


def measure(arguments):
    import odb  # noqa: F401  (the layout tool's Python)
    import clock_trace
    import clock_power

    sram_master = os.environ.get("SRAM_MASTER")
    if not sram_master:
        sys.exit("power trace: SRAM_MASTER is not set")
    table = clock_power.read_table(arguments.instances)
    block = clock_trace.load(arguments.database)
    dbu, tree_nets, sinks, buffers, gates = clock_trace.trace(block)

    # The tree: each clock net's driver and loads, and what each buffer serves below it
    below = collections.defaultdict(list)   # driver instance -> instances it drives on the clock
    for record in tree_nets:
        net = block.findNet(record["net"])
        for iterm in net.getITerms():
            if iterm.isInputSignal() or iterm.getSigType() == "CLOCK" and not iterm.isOutputSignal():
                below[record["driver"]].append(iterm.getInst().getName())
    sram_sinks = {s["inst"] for s in sinks if s["macro"]}
    reg_sinks = {s["inst"] for s in sinks if not s["macro"]}
    served = {}

    def serves(name):
        if name in served:
            return served[name]
        srams = regs = 0
        for child in below.get(name, []):
            if child in sram_sinks:
                srams += 1
            elif child in reg_sinks:
                regs += 1
            else:
                a, b = serves(child)
                srams += a
                regs += b
        served[name] = (srams, regs)
        return served[name]

    sys.setrecursionlimit(10000)
    leaf_drivers = {r["driver"] for r in tree_nets if r["sinks"]}
    info = {}
    for b in buffers:
        srams, regs = serves(b["inst"])
        kind = "SRAM clock pins only" if srams and not regs else "SRAMs and registers" if srams else "registers only"
        info[b["inst"].replace("\\", "")] = {
            "master": b["master"].split("_")[0], "level": b["level"],
            "branch": "free" if b["branch"] == "clk" else "gated",
            "net": "leaf" if b["inst"] in leaf_drivers else "upper", "serves": kind}
    gate_names = {g.replace("\\", "") for g in gates}

    # Every net's driver, wire capacitance and load pins
    masters = {}
    drivers = {}
    loads = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName().replace("\\", "")
        outs = [i for i in net.getITerms() if i.isOutputSignal()]
        ins = [i for i in net.getITerms() if not i.isOutputSignal()]
        for i in net.getITerms():
            masters[i.getInst().getName().replace("\\", "")] = i.getInst().getMaster().getName()
        if len(outs) == 1:
            drivers.setdefault(outs[0].getInst().getName().replace("\\", ""), []).append(name)
        loads[name] = [(i.getInst().getName().replace("\\", ""), i.getMTerm().getName()) for i in ins]
    wanted = {net for nets in drivers.values() for net in nets}
    wire_caps = read_spef_all(arguments.spef, wanted)
    pin_caps = clock_power.read_pin_caps({masters[i] for pins in loads.values() for i, _ in pins}, sram_master)
    bus_caps = read_sram_buses(sram_master)
    for pins in loads.values():
        for load, pin in pins:
            if masters[load] == sram_master and "[" in pin:
                bus = pin.split("[")[0]
                if bus not in bus_caps:
                    sys.exit(f"power trace: {sram_master}'s Liberty gives no capacitance for bus {bus}")
                pin_caps[(sram_master, pin)] = bus_caps[bus]

    parts = collections.defaultdict(float)
    groups = collections.defaultdict(float)
    clock_detail = collections.defaultdict(lambda: collections.defaultdict(float))
    net_classes = collections.defaultdict(float)
    sram_nets = collections.Counter()
    rows = []
    for instance, row in table.items():
        group = row["group"]
        if group not in GROUPS:
            continue
        internal = float(row["internal_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        groups[group] += float(row["total_w"]) * 1e3
        wire = sram_pins = other_pins = 0.0
        sram_kinds = collections.Counter()
        for net in drivers.get(instance, []):
            if net not in wire_caps and not loads[net]:
                continue  # an output that drives nothing, which the SPEF leaves out
            if net not in wire_caps:
                sys.exit(f"power trace: net {net} of {instance} has no SPEF entry")
            wire += wire_caps[net]
            for load, pin in loads[net]:
                key = (masters[load], pin)
                if key not in pin_caps:
                    sys.exit(f"power trace: no typical Liberty capacitance for {key[0]} pin {key[1]}")
                if masters[load] == sram_master:
                    sram_pins += pin_caps[key]
                    sram_kinds[sram_pin_class(pin)] += pin_caps[key]
                else:
                    other_pins += pin_caps[key]
        total_cap = wire + sram_pins + other_pins
        if switching and total_cap <= 0:
            sys.exit(f"power trace: {instance} switches {switching:.6f} mW into no capacitance")
        share = (lambda cap: switching * cap / total_cap) if total_cap > 0 else (lambda cap: 0.0)
        if group == "clock":
            if instance in gate_names:
                kind = "clock gates"
            elif instance in info:
                kind = "tree buffers"
            else:
                sys.exit(f"power trace: clock cell {instance} is neither a tree buffer nor a gate on the tree")
            own = internal + leakage + share(other_pins)
            parts[f"clock: {kind}"] += own
            parts["clock: SRAM clock pins"] += share(sram_pins)
            leaf = instance in leaf_drivers or kind == "clock gates" and any(
                r["driver"] == instance and r["sinks"] for r in tree_nets)
            parts[f"clock: {'leaf' if leaf else 'upper'} wire"] += share(wire)
            if kind == "tree buffers":
                b = info[instance]
                rows.append(dict(b, inst=instance, own_mw=own, wire_mw=share(wire), sram_pins_mw=share(sram_pins)))
                for key in ("master", "level", "branch", "net", "serves"):
                    clock_detail[key][str(b[key])] += own
                    clock_detail[key + " count"][str(b[key])] += 1
                    clock_detail[key + " wire"][str(b[key])] += share(wire)
                    clock_detail[key + " SRAM pins"][str(b[key])] += share(sram_pins)
        else:
            parts[f"{group}: internal and leakage"] += internal + leakage
            if sram_pins:
                label = "nets to SRAM inputs"
                sram_nets[group] += 1
                for kind, cap in sram_kinds.items():
                    net_classes[f"{group}: SRAM {kind} pins"] += share(cap)
                    parts[f"{group}: SRAM input pins"] += share(cap)
                net_classes[f"{group}: {label}, wire"] += share(wire)
                net_classes[f"{group}: {label}, other pins"] += share(other_pins)
            else:
                label = "other nets"
            parts[f"{group}: {label}, wire"] += share(wire)
            parts[f"{group}: {label}, other pins"] += share(other_pins)
    for group in GROUPS:
        added = sum(v for k, v in parts.items() if k.startswith(group + ":"))
        if abs(added - groups[group]) > 1e-4:
            sys.exit(f"power trace: the {group} parts add up to {added:.5f} mW, the group to {groups[group]:.5f} mW")
    result = {"label": arguments.label, "groups_mw": dict(groups), "total_mw": sum(groups.values()),
              "parts_mw": dict(sorted(parts.items())), "clock_tree_mw": {k: dict(v) for k, v in clock_detail.items()},
              "sram_nets": {"SRAM input nets by class": dict(net_classes), "nets driven into SRAM inputs": dict(sram_nets)},
              "tree_buffers": rows, "tree": {"buffers": len(buffers), "gates": len(gates), "sinks": len(sinks), "srams": len(sram_sinks)}}
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print_one(result)


def read_sram_buses(sram_master):
    """Capacitance (fF) of each bus of the SRAM macro's Liberty, which every bit of the bus takes."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", f"{sram_master}.lib")
    caps = {}
    scale = None
    bus = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)", line)
            if match:
                scale = float(match.group(1)) * {"ff": 1.0, "pf": 1e3}[match.group(2).lower()]
            match = re.match(r"\s*(bus|pin)\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
            if match:
                bus = match.group(2) if match.group(1) == "bus" else None
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and bus and bus not in caps:
                if scale is None:
                    sys.exit(f"power trace: {path} gives no capacitive_load_unit before bus {bus}")
                caps[bus] = float(match.group(1)) * scale
    return caps


def read_spef_all(path, wanted):
    """Total capacitance (fF) of each wanted net from a SPEF file."""
    import clock_power
    return clock_power.read_spef(path, wanted)


def print_one(result):
    print(f"power trace: {result['label']}: standard cells {result['total_mw']:.3f} mW "
          + ", ".join(f"{g} {result['groups_mw'].get(g, 0):.3f}" for g in GROUPS))
    for key, value in result["parts_mw"].items():
        print(f"  {key:<52} {value:8.3f} mW")


def compare(a, b):
    print(f"power trace: {b['label']} against {a['label']}, full-load standard-cell power "
          f"{b['total_mw']:.3f} against {a['total_mw']:.3f} mW ({b['total_mw'] - a['total_mw']:+.3f})")
    for g in GROUPS:
        print(f"  group {g:<46} {a['groups_mw'][g]:8.3f} {b['groups_mw'][g]:8.3f} {b['groups_mw'][g] - a['groups_mw'][g]:+8.3f}")
    print("  part")
    for key in sorted(set(a["parts_mw"]) | set(b["parts_mw"])):
        x = a["parts_mw"].get(key, 0.0)
        y = b["parts_mw"].get(key, 0.0)
        print(f"  {key:<52} {x:8.3f} {y:8.3f} {y - x:+8.3f}")
    print("  SRAM input nets by class")
    ca = a["sram_nets"]["SRAM input nets by class"]
    cb = b["sram_nets"]["SRAM input nets by class"]
    for key in sorted(set(ca) | set(cb)):
        print(f"  {key:<52} {ca.get(key, 0):8.3f} {cb.get(key, 0):8.3f} {cb.get(key, 0) - ca.get(key, 0):+8.3f}")
    for detail in ("level", "master", "branch", "net", "serves"):
        print(f"  tree buffers by {detail}: count, own mW (internal, leakage, pins other than SRAM clock), wire mW")
        da = a["clock_tree_mw"]
        db = b["clock_tree_mw"]
        keys = sorted(set(da.get(detail, {})) | set(db.get(detail, {})), key=lambda k: (len(k), k))
        for key in keys:
            na = da.get(detail + " count", {}).get(key, 0)
            nb = db.get(detail + " count", {}).get(key, 0)
            pa = da.get(detail, {}).get(key, 0.0)
            pb = db.get(detail, {}).get(key, 0.0)
            wa = da.get(detail + " wire", {}).get(key, 0.0)
            wb = db.get(detail + " wire", {}).get(key, 0.0)
            print(f"    {key:<24} {na:5.0f} {nb:5.0f} {nb - na:+5.0f}   {pa:7.3f} {pb:7.3f} {pb - pa:+7.3f}"
                  f"   {wa:7.3f} {wb:7.3f} {wb - wa:+7.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", nargs="?", help="a final DEF (or .odb of OpenROAD's)")
    parser.add_argument("--instances", help="the power script's RUN.instances.tsv")
    parser.add_argument("--spef", help="the views' SPEF")
    parser.add_argument("--label")
    parser.add_argument("--out", help="JSON file to write")
    parser.add_argument("--compare", nargs=2, metavar="JSON", help="print B against A and read no database")
    arguments = parser.parse_args()
    if arguments.compare:
        a, b = (json.load(open(p)) for p in arguments.compare)
        compare(a, b)
        return
    for key in ("database", "instances", "spef", "label", "out"):
        if not getattr(arguments, key):
            parser.error(f"--{key} is required without --compare" if key != "database" else "a database is required")
    measure(arguments)


main()
