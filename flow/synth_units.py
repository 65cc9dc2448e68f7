#!/usr/bin/env python3
"""Cells and area of synthesized netlists by unit and kind, side by side.

Each netlist is given as LABEL=PATH; several netlists may share a label (the
variants of one RTL), and the table gives each label's least, median and
largest count per unit and kind. The unit is the first component of the
instance name (u_butterfly, g_lane[0]); a synthesized cell of the top level
(_2912_) is "top". Kinds: register, clock gate, buffer, inverter, logic, and
SRAM (counted apart and left out of "all"). Areas come from the kit's cell LEFs.

SRAM_MASTER names the SRAM macro, or several separated by spaces to compare
levels built from different macros. Stops with an error on a cell whose size
no LEF gives.
"""

import argparse
import collections
import json
import os
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")


def lef_areas(sram_master):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths += [os.path.join(platform, f"{master}.lef") for master in sram_master.split()]
    areas = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def kind_of(master, sram_master):
    if master in sram_master.split():
        return "SRAM"
    if re.match(r"^(SDF|DFF|DHL|DLL|SDFL)", master):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(BUF|HB)", master):
        return "buffer"
    if re.match(r"^(INV|CKINV)", master):
        return "inverter"
    return "logic"


def read(path, areas, sram_master):
    cells = collections.Counter()
    area = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.group(1), match.group(2)
            if master in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
                continue
            if master not in areas:
                sys.exit(f"synth units: no LEF size for {master}")
            name = name.lstrip("\\")
            unit = "top" if name.startswith("_") else re.split(r"[./]", name)[0]
            kind = kind_of(master, sram_master)
            keys = ((unit, kind), ("all", kind)) if kind == "SRAM" else \
                ((unit, kind), (unit, "all"), ("all", kind), ("all", "all"))
            for key in keys:
                cells[key] += 1
                area[key] += areas[master]
    return cells, area


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    parser.add_argument("--json", help="write the counts here")
    arguments = parser.parse_args()
    sram_master = os.environ.get("SRAM_MASTER")
    if not sram_master:
        sys.exit("synth units: SRAM_MASTER is not set, so the SRAM macro is unknown")
    areas = lef_areas(sram_master)
    samples = collections.defaultdict(list)
    for item in arguments.netlists:
        label, _, path = item.partition("=")
        samples[label].append(read(path, areas, sram_master))
    labels = list(samples)
    keys = sorted({key for runs in samples.values() for cells, _ in runs for key in cells},
                  key=lambda k: (k[0] != "all", k[0], k[1] != "all", k[1]))
    result = {}
    header = f"{'unit':<22} {'kind':<11}" + "".join(f" {label + ' cells':>26} {label + ' um2':>30}" for label in labels)
    print(header)
    for key in keys:
        if key[1] == "SRAM":
            continue
        row = f"{key[0]:<22} {key[1]:<11}"
        for label in labels:
            counts = [cells[key] for cells, _ in samples[label]]
            sizes = [area[key] for _, area in samples[label]]
            result.setdefault(f"{key[0]}/{key[1]}", {})[label] = {"cells": counts, "area_um2": [round(a, 3) for a in sizes]}
            if len(counts) == 1:
                row += f" {counts[0]:>26} {sizes[0]:>30.1f}"
            else:
                row += f" {min(counts):>8}/{statistics.median(counts):>8.0f}/{max(counts):>7}" \
                       f" {min(sizes):>9.1f}/{statistics.median(sizes):>9.1f}/{max(sizes):>9.1f}"
        print(row)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)


main()
