#!/usr/bin/env python3
"""Signal links between the units of a netlist."""
import argparse
import collections
import re
import sys

def unit_of(name):
    name = name.replace("\\", "")
    bank = re.match(r"u_data_buffer\.g_set\[\d\]\.g_bank\[(\d)\]\.u_sram", name)
    if bank:
        return f"SRAM bank {bank.group(1)}"
    if re.match(r"u_table_store\.g_table\[\d\]\.u_sram", name):
        return "SRAM table"
    top = name.split(".")[0]
    if top.startswith("g_lane"):
        return "lanes"
    return top if top.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Collect the units on each signal net, clock and scan enable left out
    units = collections.defaultdict(set)
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        sys.exit("unit links: no cells read")
    for _, name, body in cells:
        unit = unit_of(name)
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if net.strip() and pin not in ("CLK", "clk", "SE", "GCLK"):
                units[net.strip()].add(unit)
    for port in re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
        side = "west ports" if port.startswith(("s_axis", "rst_n", "scan_in")) else \
            "east ports" if port.startswith(("m_axis", "scan_out")) else None
        for net in list(units):
            if side and (net == port or net.startswith(port + "[")):
                units[net].add(side)

    # Weigh each net as a clique over its units
    weight = collections.Counter()
    for members in units.values():
        members = sorted(unit for unit in members if unit)
        for i, first in enumerate(members):
            for second in members[i + 1:]:
                weight[(first, second)] += 1.0 / (len(members) - 1)
    print("links between units (nets, each shared among its units):")
    for (first, second), nets in weight.most_common(14):
        print(f"  {first:18s} {second:18s} {nets:7.0f}")


if __name__ == "__main__":
    main()
