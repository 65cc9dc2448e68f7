#!/usr/bin/env python3
"""Outline from a synthesized netlist."""
import argparse
import math
import os
import re

ROW = 0.270
SITE = 0.054
TAP_PITCH = 25.0
MARGIN = 4 * ROW


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    """(master, unit) of each instance; the unit is the first level of its name."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    found = []
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                name = match.group(2).lstrip("\\")
                unit = "top" if name.startswith("_") else re.sub(r"\.[^.]*$", "", name)
                unit = re.match(r"(g_lane\[\d+\]\.)?[^.]+", unit).group(0)
                found.append((match.group(1), unit))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--macro", default=os.environ.get("SRAM_MASTER"),
                        help="the SRAM macro's master (default: SRAM_MASTER)")
    arguments = parser.parse_args()
    if not arguments.macro:
        parser.error("give --macro or set SRAM_MASTER to the level's SRAM macro")

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, f"{arguments.macro}.lef"))
    sizes = lef_sizes(lefs)
    tap = sizes["TAPCELL_ASAP7_75t_R"]

    # Add up cells and macros
    cells = macros = 0.0
    cell_count = macro_count = 0
    units = {}
    for master, unit in instances(arguments.netlist):
        if master not in sizes:
            raise SystemExit(f"outline: no LEF size for {master}")
        if master == arguments.macro:
            macros += sizes[master]
            macro_count += 1
            continue
        cells += sizes[master]
        cell_count += 1
        count, area = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, area + sizes[master])

    # Solve for the die, 1.6 times as wide as tall, whose core (the die less a
    # margin of four rows, so that only the M9 straps reach its edge) holds the
    # cells, macros and taps at the utilization. The tap count per row, one per
    # TAP_PITCH and two and a half for end caps, was fitted to the first floorplan.
    core_area = (cells + macros) / arguments.utilization
    for _ in range(20):
        core_height = math.sqrt(core_area / arguments.aspect)
        rows = core_height / ROW
        taps = rows * (arguments.aspect * core_height / TAP_PITCH + 2.5)
        core_area = (cells + macros + taps * tap) / arguments.utilization
    a, b, c = arguments.aspect, -2 * MARGIN * (arguments.aspect + 1), 4 * MARGIN * MARGIN - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # Snap to pairs of rows and to sites
    height = round(die_height / (2 * ROW)) * 2 * ROW
    width = round(arguments.aspect * height / SITE) * SITE
    core = (width - 2 * MARGIN) * (height - 2 * MARGIN)
    print("unit                           cells   area um2")
    for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"  {unit:<28} {count:6d} {area:10.1f}")
    print(f"cells           {cell_count} cells, {cells:.1f} um2")
    print(f"macros          {macro_count} x {sizes[arguments.macro]:.2f} = {macros:.1f} um2")
    print(f"taps            about {taps:.0f} x {tap:.4f} = {taps * tap:.1f} um2")
    print(f"core at {arguments.utilization:.0%}    {core_area:.1f} um2")
    print(f"die             {width:.3f} x {height:.3f} um ({width / height:.3f}:1)")
    print(f"core            {width - 2 * MARGIN:.3f} x {height - 2 * MARGIN:.3f} um, {core:.1f} um2")
    print(f"utilization     {(cells + macros + taps * tap) / core:.2%}")
    print(f"DIE_AREA        0 0 {width:.3f} {height:.3f}")
    print(f"CORE_AREA       {MARGIN:.3f} {MARGIN:.3f} {width - MARGIN:.3f} {height - MARGIN:.3f}")


if __name__ == "__main__":
    main()
