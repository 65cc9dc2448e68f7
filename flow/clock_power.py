#!/usr/bin/env python3
"""Clock group power by part: tree buffers by size, clock gates, clock wire.

Reads the per-instance table of the own power script (power_ratios.py
--instances: internal, switching and leakage power of each instance, in the
groups of report_power, where "clock" is every cell that drives the clock
network), the layout's DEF for the clock nets' loads, the views' SPEF for
their wire capacitance, and the kit's typical Liberty for the loads' pin
capacitance (the power script's corner).

A driver's switching power is that of charging its net: wire and load pins.
It is split by the net's capacitances, wire / (wire + pins), so that the
clock wire's share stands apart from the pins it drives. The table gives:

- tree buffers by master: count, internal and leakage power, and the pin
  share of the switching power of the nets they drive;
- clock gates: the same;
- clock wire: the wire share of every clock net's switching power.

Stops with an error where a clock net has no SPEF entry, a load pin has no
Liberty capacitance, or the parts do not add up to the group within 0.1 uW.
"""

import argparse
import collections
import gzip
import json
import os
import re
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"].replace("\\", "")] = fields
    return rows


def read_def(path):
    """Instances' masters and each net's pins."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                # Connections come first; wiring and properties follow after a "+"
                if line.lstrip().startswith("- "):
                    current = line.split()[1].replace("\\", "")
                    nets[current] = []
                    line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
                if current is not None and line.lstrip().startswith("+"):
                    current = None
                if current is not None:
                    head = line.split("+", 1)[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    return masters, nets


def read_spef(path, wanted):
    """Total capacitance of each wanted net, in fF."""
    caps = {}
    names = {}
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in handle:
                    if not line.startswith("*") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                        break
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                if name in wanted:
                    caps[name] = float(total) * unit
    return caps


def read_pin_caps(masters, sram_master):
    """Input pin capacitance (fF) of the given masters from the typical libraries."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    caps = {}
    files = [name for name in os.listdir(folder) if "_TT_" in name and "SRAM" not in name and "FAKE" not in name
             or name == f"{sram_master}.lib"]
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(folder, name), "rt") as handle:
            cell = pin = None
            scale = None
            for line in handle:
                match = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)", line)
                if match:
                    scale = float(match.group(1)) * {"ff": 1.0, "pf": 1e3}[match.group(2).lower()]
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell in masters and pin and (cell, pin) not in caps:
                    if scale is None:
                        sys.exit(f"clock power: {name} gives no capacitive_load_unit before {cell}")
                    caps[(cell, pin)] = float(match.group(1)) * scale
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="the power script's NAME.instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()
    sram_master = os.environ.get("SRAM_MASTER")
    if not sram_master:
        sys.exit("clock power: SRAM_MASTER is not set, so the SRAM macro's Liberty is unknown")
    table = read_table(arguments.instances)
    masters, nets = read_def(arguments.def_file)
    clock = {name: row for name, row in table.items() if row["group"] == "clock"}
    if not clock:
        sys.exit("clock power: no instance in the clock group")
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in clock and pin in ("Y", "GCLK"):
                driven[instance] = net
    missing = [name for name in clock if name not in driven]
    if missing:
        sys.exit(f"clock power: {len(missing)} clock cells drive no net in the DEF, such as {missing[0]}")
    wire_caps = read_spef(arguments.spef, set(driven.values()))
    loads = {instance: [(i, p) for i, p in nets[net] if i != instance and i != "PIN"] for instance, net in driven.items()}
    pin_caps = read_pin_caps({masters[i] for pins in loads.values() for i, _ in pins}, sram_master)
    parts = collections.OrderedDict()
    wire_total = 0.0
    group_total = 0.0
    for instance, row in sorted(clock.items()):
        master = row["cell"]
        net = driven[instance]
        if net not in wire_caps:
            sys.exit(f"clock power: net {net} of {instance} has no SPEF entry")
        pins = 0.0
        for load, pin in loads[instance]:
            key = (masters[load], pin)
            if key not in pin_caps:
                sys.exit(f"clock power: no typical Liberty capacitance for {key[0]} pin {key[1]}")
            pins += pin_caps[key]
        wire = wire_caps[net]
        switching = float(row["switching_w"])
        wire_share = switching * wire / (wire + pins) if wire + pins > 0 else 0.0
        kind = "clock gate " + master if master.startswith("ICG") else "tree buffer " + master.split("_")[0]
        part = parts.setdefault(kind, {"cells": 0, "internal_mw": 0.0, "leakage_mw": 0.0, "pin_switching_mw": 0.0,
                                       "wire_um_pf": 0.0})
        part["cells"] += 1
        part["internal_mw"] += float(row["internal_w"]) * 1e3
        part["leakage_mw"] += float(row["leakage_w"]) * 1e3
        part["pin_switching_mw"] += (switching - wire_share) * 1e3
        wire_total += wire_share * 1e3
        group_total += float(row["total_w"]) * 1e3
    added = sum(p["internal_mw"] + p["leakage_mw"] + p["pin_switching_mw"] for p in parts.values()) + wire_total
    if abs(added - group_total) > 1e-4:
        sys.exit(f"clock power: parts add up to {added:.4f} mW, the group to {group_total:.4f} mW")
    print(f"{arguments.label}: clock group {group_total:.3f} mW, {len(clock)} cells")
    print(f"{'part':<30} {'cells':>6} {'internal':>9} {'leakage':>9} {'pins':>9} {'total mW':>9}")
    for kind, part in parts.items():
        total = part["internal_mw"] + part["leakage_mw"] + part["pin_switching_mw"]
        print(f"{kind:<30} {part['cells']:>6} {part['internal_mw']:>9.3f} {part['leakage_mw']:>9.4f} "
              f"{part['pin_switching_mw']:>9.3f} {total:>9.3f}")
    print(f"{'clock wire (switching)':<30} {'':>6} {'':>9} {'':>9} {'':>9} {wire_total:>9.3f}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"label": arguments.label, "group_mw": group_total, "wire_mw": wire_total, "parts": parts},
                      handle, indent=1)


if __name__ == "__main__":
    main()
