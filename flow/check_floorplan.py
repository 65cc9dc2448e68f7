#!/usr/bin/env python3
"""Floorplan and scan check."""
import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECTS = {"base": 1.6, "square": 1.0}
ASPECT_TOLERANCE = 0.01
CHAINS = 8
CHAIN_SPREAD = 1
CHANNEL = (9.0, 11.0)
MEMORY_CHANNEL = (5.4, 6.6)
M5_STRAPS = 2
DENSITY = 0.60
WEST = ("s_axis_", "rst_n", "scan_en", "scan_in", "clk")
EAST = ("m_axis_", "scan_out")
NORTH = {"A0": 0, "A1": 1, "twiddle": 2, "A2": 3, "A3": 4}
SOUTH = {"B0": 0, "B1": 1, "coset": 2, "B2": 3, "B3": 4}
SLOTS = {
    r"u_data_buffer\.g_set\[0\]\.g_bank\[(\d)\]\.": "A",
    r"u_data_buffer\.g_set\[1\]\.g_bank\[(\d)\]\.": "B",
    r"u_table_store\.g_table\[0\]\.": "twiddle",
    r"u_table_store\.g_table\[1\]\.": "coset",
}
SPARE_KINDS = {
    "tie_low": "TIELOx1_ASAP7_75t_R", "tie_high": "TIEHIx1_ASAP7_75t_R", "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_R", "aoi21": "AOI21x1_ASAP7_75t_L", "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_R", "buf": "BUFx4f_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_R",
}
SPARE_FLANK_KINDS = {
    "inv_slvt": "INVx2_ASAP7_75t_SL", "nand2_slvt": "NAND2x1_ASAP7_75t_SL",
    "and2_slvt": "AND2x2_ASAP7_75t_SL", "ao22_slvt": "AO22x1_ASAP7_75t_SL",
}
SPARE_REACH_UM = 20.0
SPARE_SHARE = (0.008, 0.018)
PINS_WEST = ("R0", "MX")
PINS_EAST = ("MY", "R180")


class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, ok, text):
        print(("ok    " if ok else "FAULT ") + text)
        if not ok:
            self.faults += 1


def settings(config, names=("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MAX_ROUTING_LAYER")):
    """The level's settings as make reads its settings file (flow/settings.mk)."""
    found = {}
    for name in names:
        done = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/settings.mk", f"CONFIG={config}",
                               f"SETTING={name}"], capture_output=True, text=True,
                              env=dict(os.environ, MAKEFLAGS=""))
        if done.returncode != 0:
            sys.exit(f"check_floorplan: make could not read {name} from {config}: {done.stderr.strip()}")
        value = done.stdout.strip()
        if value:
            found[name] = value
    return found


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def netlist_area(netlist, areas, macro):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    total = 0.0
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in areas and match.group(1) != macro:
                total += areas[match.group(1)]
    return total


def slot_of(name):
    plain = name.replace("\\", "")
    for pattern, kind in SLOTS.items():
        match = re.match(pattern, plain)
        if match:
            return kind + (match.group(1) if match.groups() else "")
    return None


def part_of(name, parts):
    plain = name.replace("\\", "")
    matches = [index for index, pattern in enumerate(parts) if fnmatch.fnmatchcase(plain, pattern)]
    return matches[0] if len(matches) == 1 else None


def die_goals(path):
    """The outline's bounds among the goals of a level's limits."""
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    goals = {}
    for goal in limits.get("goal", []):
        if goal.get("figure", "").startswith("die_"):
            goals[goal["figure"]] = (goal.get("min"), goal.get("max"))
    return goals


def m5_straps(block, box):
    """M5 straps of each supply net that cross a macro over its M4 supply stripes."""
    dbu = block.getDbUnitsPerMicron()
    inner = (box.xMin() + round(0.048 * dbu), box.xMax() - round(0.048 * dbu))
    counts = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        xs = set()
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M5":
                    continue
                overlap = min(wire.yMax(), box.yMax()) - max(wire.yMin(), box.yMin())
                if inner[0] <= wire.xMin() and wire.xMax() <= inner[1] and overlap >= 0.9 * (box.yMax() - box.yMin()):
                    xs.add(wire.xMin())
        counts[name] = len(xs)
    return counts


def follow_chain(block, start_net):
    """The flops of one chain, and the output ports at its end.

    Repair may put buffers, clock inverters or inverter pairs between two stages, so each stage
    is found through trees of buffers and inverters, and the end through the
    gate that holds scan_out at 0 in functional mode.
    """
    flops = []
    seen = set()
    net = start_net
    while net is not None:
        stages, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("SDFH") and pin == "SI":
                    stages.append(inst)
                elif (re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A" or inst.getName().startswith("scan_out_gate")) \
                        and inst.findITerm("Y").getNet():
                    nets.append(inst.findITerm("Y").getNet())
        if len(stages) != 1:
            return flops, ports if not stages else ["a fork"]
        flops.append(stages[0].getName())
        net = stages[0].findITerm("QN").getNet()
    return flops, []


def clock_branch(inst, known):
    """The clock gate behind a flop's clock pin, or clk for the free clock.

    The clock is followed back through the port buffer and the tree's buffers
    and inverters. known maps the nets already traced to their branch.
    """
    net = inst.findITerm("CLK").getNet()
    passed = []
    branch = None
    while net is not None and branch is None:
        if net.getName() in known:
            branch = known[net.getName()]
            break
        passed.append(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            branch = "clk"
        elif len(drivers) != 1:
            break
        elif drivers[0].getMTerm().getName() == "GCLK":
            branch = drivers[0].getInst().getName()
        elif re.match(r"(BUF|INV|CKINV|HB)", drivers[0].getInst().getMaster().getName()):
            net = drivers[0].getInst().findITerm("A").getNet()
        else:
            break
    for name in passed:
        known[name] = branch
    return branch


def carries_scan_enable(net):
    """True where net is scan_en or comes from it through buffers and pairs of inverters."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return inversions % 2 == 0
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"(BUF|HB|INV)", drivers[0].getInst().getMaster().getName()):
            return False
        inversions += drivers[0].getInst().getMaster().getName().startswith("INV")
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_spares(check, block, used, off_chain):
    """Spare groups: kinds, tied inputs, open outputs and their reach over the rows."""
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_(\d+)_(\w+)$", inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
    flanks = {}
    for region in block.getRegions():
        if region.getName().endswith("_flank"):
            box = region.getBoundaries()[0]
            flanks[region.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Count the kinds of each group
    counts = {}
    wrong = []
    for name, members in sorted(groups.items()):
        boxes = [inst.getBBox() for inst in members.values()]
        middle_x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        middle_y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        in_flank = any(x0 <= middle_x <= x1 and y0 <= middle_y <= y1 for x0, y0, x1, y1 in flanks.values())
        kinds = dict(SPARE_KINDS, **(SPARE_FLANK_KINDS if in_flank else {}))
        for kind, inst in members.items():
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        if {kind: inst.getMaster().getName() for kind, inst in members.items()} != kinds:
            wrong.append(name)
    flank_groups = sum(1 for members in groups.values() if "inv_slvt" in members)
    cells = sum(1 for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not re.match(r"(FILLER|DECAP|TAPCELL)", inst.getMaster().getName()))
    spares = sum(counts.values())
    print(f"      spare groups {len(groups)} ({flank_groups} in the flanks), {spares} cells")
    for master, count in sorted(counts.items()):
        print(f"      spare {master:<22} {count:4d}")
    check.expect(groups and not wrong, f"{len(groups) - len(wrong)} of {len(groups)} spare groups hold every kind"
                 f"{': wrong in ' + ' '.join(wrong[:5]) if wrong else ''}")
    check.expect(flank_groups >= 2 * 2, f"{flank_groups} spare groups with SLVT gates in the flanks")
    share = spares / cells if cells else 0.0
    check.expect(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], f"spares are {share:.2%} of {cells} placed cells")

    # See that inputs are tied low in the group and outputs are open
    loose = []
    for name, members in groups.items():
        tie = members.get("tie_low")
        tie_net = tie.findITerm("L").getNet() if tie else None
        for kind, inst in members.items():
            if inst.getName() in used:
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal() and pin == "CLK":
                    ok = net is not None
                elif kind == "flop" and pin == "SI" and not off_chain:
                    ok = net is not None
                elif kind == "flop" and pin == "SE" and not off_chain:
                    ok = carries_scan_enable(net)
                elif kind == "flop" and pin == "QN" and not off_chain:
                    ok = net is not None
                elif iterm.isInputSignal():
                    ok = net is not None and tie_net is not None and net.getName() == tie_net.getName()
                elif kind == "tie_low":
                    ok = net is not None and all(other.getInst().getName().startswith(f"spare_{name}_")
                                                 or other.getInst().getName() in used for other in net.getITerms())
                else:
                    ok = net is None or len(net.getITerms()) == 1
                if not ok:
                    loose.append(f"{inst.getName()}/{pin}")
    check.expect(not loose, f"{len(loose)} spare pins not tied low or left open{': ' + ' '.join(loose[:5]) if loose else ''}")

    # Measure the reach: every row position against the nearest group's outline
    outlines = []
    for members in groups.values():
        boxes = [inst.getBBox() for inst in members.values()]
        outlines.append((min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                         max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)))
    farthest, where = 0.0, None
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        for x in range(box.xMin(), box.xMax() + 1, dbu):
            nearest = min((math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) for x0, y0, x1, y1 in outlines),
                          default=math.inf)
            if nearest > farthest:
                farthest, where = nearest, (x, y)
    place = f" at ({where[0] / dbu:.1f}, {where[1] / dbu:.1f}) um" if where else ""
    check.expect(farthest <= SPARE_REACH_UM * dbu,
                 f"every row position within {farthest / dbu:.1f} um of a spare group{place}, at most {SPARE_REACH_UM:.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that sized the outline")
    parser.add_argument("--config", required=True, help="the level's own flow settings file")
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "1067", choices=("1067", "1200"))
    parser.add_argument("--outline", default="base", choices=sorted(ASPECTS),
                        help="base: the grade's release outline; square: ntt_engine_square, sized for this netlist")
    parser.add_argument("--memory", default="256x64", choices=("256x64", "256x32"),
                        help="256x32: ntt_engine_256x32, two macros a memory in an outline sized for this netlist")
    parser.add_argument("--limits", help="the level's limits, whose goals bound the outline")
    parser.add_argument("--used-spares", default="", help="spare cells that an ECO has connected, comma separated")
    parser.add_argument("--spares-off-chain", action="store_true",
                        help="a base whose spare flops stay off the chains with SI and SE tied, as release 1.3's")
    arguments = parser.parse_args()
    check = Check()
    config = settings(arguments.config)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    sram_master = os.environ.get("SRAM_MASTER", "")
    sram_parts = os.environ.get("SRAM_INSTANCES", "").split()
    if not sram_master or not sram_parts:
        sys.exit("check_floorplan: SRAM_MASTER and SRAM_INSTANCES must name the level's macros")
    lefs.append(os.path.join(platform, f"{sram_master}.lef"))
    db = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), arguments.def_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Outline and starting utilization
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = ASPECTS[arguments.outline]
    check.expect(abs(width / height / aspect - 1) <= ASPECT_TOLERANCE,
                 f"outline {width:.3f} x {height:.3f} um, {width / height:.3f}:1, within {ASPECT_TOLERANCE:.0%} of {aspect}:1")

    # Hold the outline to the bounds of the level's limits, so that no outline
    # passes here that sign-off fails
    if arguments.limits:
        figures = {"die_width_um": width, "die_height_um": height, "die_aspect": width / height,
                   "die_area_um2": width * height}
        goals = die_goals(arguments.limits)
        check.expect(bool(goals), f"outline bounds in {arguments.limits}: {' '.join(sorted(goals)) or 'none'}")
        for figure, (low, high) in sorted(goals.items()):
            if figure not in figures:
                check.expect(False, f"{figure} is not a figure of this check")
                continue
            value = figures[figure]
            check.expect((low is None or value >= low) and (high is None or value <= high),
                         f"{figure} {value:.4f} within {low if low is not None else '-'} to {high if high is not None else '-'}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    areas = lef_areas(lefs[1:])
    cells = netlist_area(arguments.netlist, areas, sram_master)
    used = cells + sum(areas[inst.getMaster().getName()] for inst in macros + taps)
    utilization = used / (core.dx() * core.dy() / dbu / dbu)
    # Judge the starting utilization of the square outline alone
    # The base's outline was sized for 53% on release 1.0's netlist. Revision B
    # keeps release 1.3's abstract, which the own step release_abstract holds,
    # so there the figure follows from the netlist and no longer sizes the
    # outline. The square outline is sized on this netlist.
    figure = f"starting utilization {utilization:.1%} (cells {cells:.0f}, macros and taps {used - cells:.0f} um2)"
    if arguments.outline == "square" or arguments.memory == "256x32":
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{figure}, {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.1%}")
    else:
        print(f"note  {figure}, not judged: the outline is release 1.3's, sized for {UTILIZATION:.0%}")

    # Macros: rows, orientation, pairs and keep-outs
    memories = len(NORTH) + len(SOUTH)
    parts = len(sram_parts)
    check.expect(len(macros) == memories * parts and all(inst.getMaster().getName() == sram_master for inst in macros),
                 f"{len(macros)} SRAMs of {memories} memories, {parts} {sram_master} each")
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    check.expect(halo_x >= 1.0 and halo_y >= 1.0, f"keep-out {halo_x} x {halo_y} um around each SRAM")
    placed = {}
    halves = {}
    for inst in macros:
        slot = slot_of(inst.getName())
        part = part_of(inst.getName(), sram_parts)
        box = inst.getBBox()
        orient = inst.getOrient()
        check.expect(slot is not None and part is not None, f"{inst.getName()} is a known SRAM ({slot}, part {part})")
        if parts > 1:
            halves.setdefault(slot, {})[part] = inst
            slot = f"{slot}.{part}"
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{slot} fixed ({inst.getPlacementStatus()})")
        check.expect(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax()
                     and box.yMax() <= core.yMax(), f"{slot} inside the core")
        north = slot.split(".")[0] in NORTH
        if north:
            check.expect(abs(box.yMax() - core.yMax()) <= 0.1 * dbu and orient in ("R0", "MY"),
                         f"{slot} on the north edge, read data towards the band ({orient})")
        else:
            check.expect(abs(box.yMin() - core.yMin()) <= 0.1 * dbu and orient in ("MX", "R180"),
                         f"{slot} on the south edge, read data towards the band ({orient})")
        placed[slot] = inst

    # Give a memory of several SRAMs the place of its westernmost, after
    # checking that its SRAMs stand low bits first from west to east and that
    # each neighbouring two face a pin channel
    for slot, members in sorted(halves.items()):
        order = [members[part] for part in sorted(members)]
        check.expect(len(order) == parts and all(a.getBBox().xMax() <= b.getBBox().xMin() for a, b in zip(order, order[1:])),
                     f"{slot}: {len(order)} SRAMs west to east, low bits first")
        for first, second in zip(order, order[1:]):
            channel = (second.getBBox().xMin() - first.getBBox().xMax()) / dbu
            faces = first.getOrient() in PINS_EAST and second.getOrient() in PINS_WEST
            check.expect(faces and MEMORY_CHANNEL[0] <= channel <= MEMORY_CHANNEL[1],
                         f"{slot}: its SRAMs face a {channel:.2f} um channel ({first.getOrient()} {second.getOrient()})")
        placed[slot] = order[0]
        placed[slot + " east"] = order[-1]
    for row in (NORTH, SOUTH):
        order = sorted((slot for slot in row if slot in placed), key=lambda slot: placed[slot].getBBox().xMin())
        check.expect(order == sorted(row, key=row.get), f"west to east: {' '.join(order)}")
        for left, right in ((0, 1), (3, 4)):
            first, second = (sorted(row, key=row.get)[i] for i in (left, right))
            if first in placed and second in placed and parts == 1:
                channel = (placed[second].getBBox().xMin() - placed[first].getBBox().xMax()) / dbu
                faces = placed[first].getOrient() in PINS_EAST and placed[second].getOrient() in PINS_WEST
                check.expect(faces and CHANNEL[0] <= channel <= CHANNEL[1],
                             f"{first} and {second} face a {channel:.2f} um channel")
            elif first in placed and second in placed:
                # Memories of two SRAMs abut back to back where no region lies between them
                space = (placed[second].getBBox().xMin() - placed[first + " east"].getBBox().xMax()) / dbu
                check.expect(abs(space) <= 0.1, f"{first} and {second} abut ({space:.2f} um apart)")
    for bank in range(4):
        upper, lower = placed.get(f"A{bank}"), placed.get(f"B{bank}")
        if upper and lower:
            check.expect(abs(upper.getBBox().xMin() - lower.getBBox().xMin()) <= dbu // 10, f"A{bank} above B{bank}")
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo_x * dbu + 1, box.yMin() - halo_y * dbu + 1,
                         box.xMax() + halo_x * dbu - 1, box.yMax() + halo_y * dbu - 1))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside the SRAMs' keep-outs")

    # Supply straps over each SRAM
    thin = []
    fewest = None
    for inst in macros:
        counts = m5_straps(block, inst.getBBox())
        least = min(counts.values())
        fewest = least if fewest is None else min(fewest, least)
        if least < M5_STRAPS:
            thin.append(f"{inst.getName()} ({counts['VDD']} VDD, {counts['VSS']} VSS)")
    check.expect(not thin, f"every SRAM under at least {M5_STRAPS} M5 straps of each rail (fewest {fewest})"
                 f"{': ' + ' '.join(thin[:3]) if thin else ''}")

    # Cell density of each region: the flanks, the central band and the gaps in
    # the SRAM rows, over the room that keep-outs leave
    boxes = sorted((inst.getBBox() for inst in macros), key=lambda box: box.xMin())
    north_bottom = min(box.yMin() for box in boxes if box.yMax() > (core.yMin() + core.yMax()) / 2)
    south_top = max(box.yMax() for box in boxes if box.yMax() <= (core.yMin() + core.yMax()) / 2)
    west, east = boxes[0].xMin(), max(box.xMax() for box in boxes)
    regions = {
        "west flank": (core.xMin(), core.yMin(), west, core.yMax()),
        "east flank": (east, core.yMin(), core.xMax(), core.yMax()),
        "central band": (west, south_top, east, north_bottom),
    }
    for row, (y0, y1) in (("north", (north_bottom, core.yMax())), ("south", (core.yMin(), south_top))):
        edges = sorted((box.xMin(), box.xMax()) for box in boxes if y0 <= box.yMin() < y1)
        for index, (left, right) in enumerate(zip(edges, edges[1:])):
            regions[f"{row} gap {index + 1}"] = (left[1], y0, right[0], y1)

    def overlap(a, b):
        return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))

    cells_in = dict.fromkeys(regions, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, region in regions.items():
            cells_in[name] += overlap(cell, region)
    densest = 0.0
    for name, region in regions.items():
        room = overlap(region, region) - sum(overlap(region, keepout) for keepout in keepouts)
        density = cells_in[name] / room if room > 0 else 0.0
        densest = max(densest, density)
        print(f"      {name:<14} {density:6.1%} of {room / dbu / dbu:8.1f} um2")
    check.expect(densest <= DENSITY, f"densest region at {densest:.1%}")

    # Pins
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else None
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                edge = die.xMin() if side == "west" else die.xMax()
                if side is None or min(abs(box.xMin() - edge), abs(box.xMax() - edge)) > 0:
                    wrong.append(name)
    check.expect(not wrong, f"ports on their edges ({len(wrong)} misplaced{': ' + ' '.join(wrong[:5]) if wrong else ''})")
    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    middle = (clock.yMin() + clock.yMax()) / 2
    check.expect(abs(middle - (die.yMin() + die.yMax()) / 2) <= 0.05 * die.dy(), f"clk at {middle / dbu:.2f} um on the west edge")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()} if net else set()
        check.expect(layers == {"M9"}, f"{net_name} pins on {' '.join(sorted(layers)) or 'nothing'}")

    # Routing layers
    check.expect(config.get("MAX_ROUTING_LAYER") == "M7", f"signals up to {config.get('MAX_ROUTING_LAYER')}")
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > 7]
    check.expect(not high, f"{len(high)} signal pins above M7")

    # Scan chains
    spare_flops = {inst.getName() for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("SDFH") and inst.getName().startswith("spare_")}
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    if arguments.spares_off_chain:
        flops -= spare_flops
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not re.match(r"(SDFH|ICG)", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flops without scan")
    chained = set()
    lengths = []
    orders = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        members, ends = follow_chain(block, port.getNet()) if port and port.getNet() else ([], [])
        lengths.append(len(members))
        orders.append(members)
        chained.update(members)
        outputs = [port for port in ends if port.startswith("scan_out")]
        spares = sum(1 for name in members if name in spare_flops)
        check.expect(outputs == [f"scan_out[{chain}]"],
                     f"chain {chain}: {len(members)} flops, {spares} of them spare, to {' '.join(outputs) or 'nothing'}")
    check.expect(chained == flops, f"{len(chained & flops)} of {len(flops)} scan flops chained")
    if arguments.spares_off_chain:
        check.expect(not chained & spare_flops, f"{len(chained & spare_flops)} of {len(spare_flops)} spare flops on a chain")
    else:
        off = sorted(spare_flops - chained)
        check.expect(spare_flops and not off, f"{len(spare_flops) - len(off)} of {len(spare_flops)} spare flops on a chain"
                     f"{': off are ' + ' '.join(off[:5]) if off else ''}")
    check.expect(max(lengths) - min(lengths) <= CHAIN_SPREAD,
                 f"chains within {max(lengths) - min(lengths)} flops ({min(lengths)} to {max(lengths)}), at most {CHAIN_SPREAD}")

    # Count scan hops between clock branches. The flops of each clock gate, and each
    # of the free clock's eight parts, run in one piece unless a chain ends inside
    # it, so each piece after a chain's first adds at most one hop. The spare
    # flops are counted apart, since each one sits in a hop of its own choice.
    known = {}
    branches = {inst.getName(): clock_branch(inst, known) for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDFH")}
    untraced = sorted(name for name, branch in branches.items() if branch is None)
    check.expect(not untraced, f"{len(untraced)} scan flops with a clock from neither clk nor a clock gate"
                 f"{': ' + ' '.join(untraced[:3]) if untraced else ''}")
    gates = len(set(branches.values()) - {"clk", None})
    kept = [[name for name in members if name not in spare_flops] for members in orders]
    hops = sum(branches.get(first) != branches.get(second) for members in kept for first, second in zip(members, members[1:]))
    limit = gates + CHAINS - 1
    check.expect(hops <= limit, f"{hops} scan hops between clock branches, at most {limit} for {gates} clock gates")
    spare_hops = []
    for members in orders:
        for index, name in enumerate(members):
            if name in spare_flops and 0 < index < len(members) - 1:
                around = [block.findInst(members[index - 1]), block.findInst(name), block.findInst(members[index + 1])]
                points = [((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)
                          for inst in around]
                hop = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:] + points[:1])]
                crossings = sum(branches.get(a.getName()) != branches.get(b.getName()) for a, b in zip(around, around[1:]))
                spare_hops.append(((hop[0] + hop[1] - hop[2]) / dbu, hop[1] / dbu, crossings, name))
    if spare_hops:
        longest = max(spare_hops, key=lambda item: item[1])
        print(f"      spare flop hops: {sum(item[2] for item in spare_hops)} between clock branches, "
              f"{sum(item[0] for item in spare_hops):.1f} um added to the chains, "
              f"the longest from a spare {longest[1]:.1f} um ({longest[3]})")

    check_spares(check, block, [name for name in arguments.used_spares.split(",") if name], arguments.spares_off_chain)

    print(f"{check.faults} faults")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
