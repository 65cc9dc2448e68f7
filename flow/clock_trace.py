#!/usr/bin/env python3
"""Clock tree trace of one layout database.

Run with the layout tool's Python (openroad -exit -python). Reads an .odb
(after the tree: 4_1_cts.odb; routed: 6_final.odb) and follows the clock from
the port clk through the trunk, the tree's buffers and the bank clock gates
to every register and SRAM clock pin. Writes a JSON file with, for the whole
tree and for each branch (a clock gate, or clk for the registers on the free
clock):

- sinks, leaf nets (a net that drives a sink) and sinks per leaf net;
- each leaf net's diameter (the largest Manhattan distance between two of its
  sinks) and its driver's distance to the sinks;
- the branch's sinks as placed: their bounding box and mean and largest
  distance from the gate;
- tree buffers by master and by level (buffers between the port and the cell);
- clock wire: the routed length where the net has wires, else the half
  perimeter of its pins, per sink.

Stops with an error on a clock net with more than one driver, or a cell on
the clock that is neither a buffer, a clock gate nor a sink.
"""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        sram_master = os.environ.get("SRAM_MASTER")
        if not sram_master:
            sys.exit("clock trace: SRAM_MASTER is not set, so the SRAM macro's LEF is unknown")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs.append(os.path.join(platform, f"{sram_master}.lef"))
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_point(iterm):
    ok, x, y = iterm.getAvgXY()
    if ok:
        return (x, y)
    return centre(iterm.getInst())


def wire_length(net, dbu):
    """Routed length of a net in um, or None where it has no wires."""
    wire = net.getWire()
    if wire is None:
        return None
    length = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
    return length / dbu


def hpwl(points, dbu):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def diameter(points, dbu):
    best = 0
    for i, a in enumerate(points):
        for b in points[i + 1:]:
            best = max(best, abs(a[0] - b[0]) + abs(a[1] - b[1]))
    return best / dbu


def trace(block):
    dbu = block.getDbUnitsPerMicron()
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        sys.exit("clock trace: no net on port clk")
    nets = []          # (net, branch, level of its driver)
    sinks = []         # dicts
    buffers = []       # dicts
    gates = {}
    pending = [(port.getNet(), "clk", 0, None)]
    seen = set()
    while pending:
        net, branch, level, driver = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getSigType() == "CLOCK"
                 and not iterm.isOutputSignal()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) + len(net.getBTerms()) != 1:
            sys.exit(f"clock trace: net {net.getName()} has {len(drivers)} drivers and {len(net.getBTerms())} ports")
        record = {"net": net.getName(), "branch": branch, "level": level, "driver": driver,
                  "sinks": 0, "points": [pin_point(i) for i in net.getITerms()], "sink_points": []}
        if drivers:
            record["driver_point"] = pin_point(drivers[0])
        nets.append(record)
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            pin = iterm.getMTerm().getName()
            if master.isBlock() or master.isSequential() and not name.startswith("ICG"):
                point = pin_point(iterm)
                sinks.append({"inst": inst.getName(), "master": name, "branch": branch, "level": level,
                              "net": net.getName(), "point": point, "macro": master.isBlock()})
                record["sinks"] += 1
                record["sink_points"].append(point)
            elif name.startswith("ICG") and pin == "CLK":
                gates[inst.getName()] = {"point": centre(inst), "level": level, "parent": branch}
                out = inst.findITerm("GCLK").getNet()
                if out is not None:
                    pending.append((out, inst.getName(), level, inst.getName()))
            elif BUFFER.match(name) and pin == "A":
                buffers.append({"inst": inst.getName(), "master": name, "branch": branch, "level": level + 1,
                                "point": centre(inst)})
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    pending.append((out, branch, level + 1, inst.getName()))
            elif INVERTER.match(name):
                sys.exit(f"clock trace: inverter {inst.getName()} ({name}) on the clock")
            else:
                sys.exit(f"clock trace: {inst.getName()} ({name}) pin {pin} on the clock is neither buffer, gate nor sink")
    for record in nets:
        length = wire_length(block.findNet(record["net"]), dbu)
        record["routed"] = length is not None
        record["wire_um"] = length if length is not None else (hpwl(record["points"], dbu) if len(record["points"]) > 1 else 0.0)
    return dbu, nets, sinks, buffers, gates


def summarise(block, label):
    dbu, nets, sinks, buffers, gates = trace(block)
    leaves = [n for n in nets if n["sinks"]]
    result = {"label": label, "design": block.getName(), "sinks": len(sinks),
              "registers": sum(1 for s in sinks if not s["macro"]), "macros": sum(1 for s in sinks if s["macro"]),
              "gates": len(gates), "buffers": len(buffers), "leaf_nets": len(leaves),
              "routed": all(n["routed"] for n in nets if n["driver"] is not None)}
    result["buffers_by_master"] = dict(sorted(collections.Counter(b["master"] for b in buffers).items()))
    result["buffers_by_level"] = {str(k): v for k, v in sorted(collections.Counter(b["level"] for b in buffers).items())}
    result["leaf_buffers_by_master"] = dict(sorted(collections.Counter(
        next(b["master"] for b in buffers if b["inst"] == n["driver"]) if any(b["inst"] == n["driver"] for b in buffers)
        else "gate" for n in leaves).items()))
    sizes = [n["sinks"] for n in leaves]
    diameters = [diameter(n["sink_points"], dbu) for n in leaves]
    result["sinks_per_leaf"] = {"mean": statistics.mean(sizes), "median": statistics.median(sizes),
                                "histogram": {f"{lo}-{lo + 3}": sum(1 for s in sizes if lo <= s <= lo + 3)
                                              for lo in range(1, 33, 4)}}
    result["leaf_diameter_um"] = {"mean": statistics.mean(diameters), "median": statistics.median(diameters),
                                  "max": max(diameters),
                                  "over_20": sum(1 for d in diameters if d > 20.0)}
    wire = sum(n["wire_um"] for n in nets)
    leaf_wire = sum(n["wire_um"] for n in leaves)
    result["clock_wire_um"] = wire
    result["clock_wire_per_sink_um"] = wire / len(sinks)
    result["leaf_wire_um"] = leaf_wire
    result["upper_wire_um"] = wire - leaf_wire
    branches = []
    for name in ["clk"] + sorted(gates):
        own = [s for s in sinks if s["branch"] == name]
        if not own:
            continue
        own_leaves = [n for n in leaves if n["branch"] == name]
        own_buffers = [b for b in buffers if b["branch"] == name]
        points = [s["point"] for s in own]
        entry = {"branch": name, "sinks": len(own), "macros": sum(1 for s in own if s["macro"]),
                 "leaf_nets": len(own_leaves), "buffers": len(own_buffers),
                 "sinks_per_leaf": len(own) / max(1, len(own_leaves)),
                 "leaf_diameter_um": statistics.mean(diameter(n["sink_points"], dbu) for n in own_leaves) if own_leaves else 0.0,
                 "bbox_w_um": (max(p[0] for p in points) - min(p[0] for p in points)) / dbu,
                 "bbox_h_um": (max(p[1] for p in points) - min(p[1] for p in points)) / dbu,
                 "wire_um": sum(n["wire_um"] for n in nets if n["branch"] == name and n["driver"] != name or n["net"] == name)}
        if name in gates:
            gx, gy = gates[name]["point"]
            distances = [(abs(p[0] - gx) + abs(p[1] - gy)) / dbu for p in points]
            entry["to_gate_mean_um"] = statistics.mean(distances)
            entry["to_gate_max_um"] = max(distances)
        branches.append(entry)
    result["branches"] = branches
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", help="an .odb, or a DEF read with the kit's LEFs")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, help="JSON file to write")
    arguments = parser.parse_args()
    block = load(arguments.database)
    result = summarise(block, arguments.label)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"clock trace: {arguments.label}: {result['sinks']} sinks ({result['macros']} SRAMs), {result['gates']} gates, "
          f"{result['buffers']} buffers, {result['leaf_nets']} leaf nets, "
          f"{result['sinks_per_leaf']['mean']:.1f} sinks per leaf net, leaf diameter {result['leaf_diameter_um']['mean']:.1f} um, "
          f"wire {result['clock_wire_um']:.0f} um ({result['clock_wire_per_sink_um']:.2f} um a sink, "
          f"{'routed' if result['routed'] else 'half perimeter'})")
    print(f"clock trace: {arguments.label}: buffers by master {result['buffers_by_master']}")
    print(f"clock trace: {arguments.label}: buffers by level {result['buffers_by_level']}")


if __name__ == "__main__":
    main()
