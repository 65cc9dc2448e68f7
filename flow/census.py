#!/usr/bin/env python3
"""Cell and power census of a routed block."""

import argparse
import collections
import json
import math
import os
import pathlib
import re
import sys

KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Kinds in report order. Fill, spares and macros are kept out of the standard cells.
KINDS = ["logic", "flip-flop, scan", "flip-flop, plain", "latch", "clock gating", "clock tree buffer",
         "hold buffer", "repair buffer", "repair logic", "port buffer", "scan-out gate", "tie",
         "spare", "fill, tap, decap", "macro"]
SET_ASIDE = {"spare", "fill, tap, decap", "macro"}
UNITLESS = {"clock tree buffer", "hold buffer", "repair buffer", "repair logic", "port buffer", "scan-out gate"}
GROUPS = ["sequential", "combinational", "clock"]

# Instance names given by the flow's own scripts and by placement, tree and timing repair
NAMED_KINDS = [
    (re.compile(r"^(clkbuf_|clkload|clock_entry\d|clock_root\d)"), "clock tree buffer"),
    (re.compile(r"^hold\d+$"), "hold buffer"),
    (re.compile(r"^(rebuffer|split|wire|max_length|load_slew|max_cap|fanout|clone|gate_sizing)\d+$"),
     "repair buffer"),
    (re.compile(r"^remap\d+$"), "repair logic"),
    (re.compile(r"^(input|output|port_buffer)\d+$"), "port buffer"),
    (re.compile(r"^scan_out_gate_\d+$"), "scan-out gate"),
]
TOP_LOGIC = re.compile(r"^_\d+_$")
FILL_NAMES = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def say(message):
    print(f"census: {message}", file=sys.stderr, flush=True)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"{path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "width": None, "height": None, "outputs": set()}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path, masters):
    """Components and, for every net, its driving instances and its loads."""
    components = {}
    nets = []
    declared = {}
    section = None
    statement = ""
    collecting = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                declared[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise Failure(f"{path}: component line not understood: {' '.join(words)[:120]}")
                name, master = plain(words[1]), words[2]
                if master not in masters:
                    raise Failure(f"{path}: {name} is a {master}, which no LEF defines")
                components[name] = master
            elif section == "NETS":
                if stripped.startswith("- "):
                    nets.append([])
                    collecting = True
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                elif not stripped.startswith("("):
                    collecting = False
                if collecting:
                    head = re.split(r"\s[+;]|^[+;]", stripped, maxsplit=1)
                    for instance, pin in PAIR.findall(head[0]):
                        nets[-1].append((plain(instance), pin))
                    if len(head) > 1:
                        collecting = False
    # Check the counts against the section headers
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if not count or declared.get(section) != count:
            raise Failure(f"{path}: {count} {section.lower()} read, {declared.get(section)} declared")

    drives = collections.defaultdict(list)
    for connections in nets:
        drivers = [i for i, p in connections if i != "PIN" and p in masters[components[i]]["outputs"]]
        loads = [i for i, p in connections if i != "PIN" and p not in masters[components[i]]["outputs"]]
        for driver in drivers:
            drives[driver].extend(loads)
    return components, drives


def kind_of(name, master, masters):
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if FILL_NAMES.match(name) or lef_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
        return "fill, tap, decap"
    if name.startswith("spare_"):
        return "spare"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW") or master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith("ICG"):
        return "clock gating"
    if master.startswith("SDF"):
        return "flip-flop, scan"
    if master.startswith(("DFF", "ASYNC_DFF")):
        return "flip-flop, plain"
    if master.startswith(("DHL", "DLL")):
        return "latch"
    for pattern, kind in NAMED_KINDS:
        if pattern.match(name):
            return kind
    if "." in name or TOP_LOGIC.match(name):
        return "logic"
    raise Failure(f"instance {name} ({master}) has no unit and no known prefix")


def assign_units(components, kinds, drives):
    """Give each cell its unit, and a cell without one the unit that most of its loads have."""
    units = {}
    for name, kind in kinds.items():
        if kind == "spare":
            units[name] = "spares"
        elif kind == "fill, tap, decap":
            units[name] = "-"
        elif "." in name:
            units[name] = name.split(".")[0]
        elif kind not in UNITLESS:
            units[name] = "top"

    # Resolve buffer chains depth first; a cycle or a port load alone leaves top/repair
    pending = [name for name in components if name not in units]
    for start in pending:
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            unresolved = [load for load in drives.get(name, []) if load not in units and load not in visiting]
            if unresolved:
                for load in unresolved:
                    visiting.add(load)
                    stack.append(load)
                continue
            votes = collections.Counter(units[load] for load in drives.get(name, [])
                                        if load in units and units[load] not in ("-", "spares", "top/repair"))
            units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "top/repair"
            stack.pop()
    return units


def read_netlist(path, macros):
    """Cell of every instance of a flat Verilog netlist."""
    cells = {}
    names = [r"\w+_ASAP7_75t_\w+"] + [re.escape(macro) for macro in sorted(macros)]
    instance = re.compile(r"^\s*(" + "|".join(names) + r")\s+(\\\S+|\w+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise Failure(f"{path} has no cell instances")
    say(f"{path}: {len(cells)} instances")
    return cells


def read_table(path, columns, components):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [c for c in columns if c not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = {c: header.index(c) for c in header}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = {"cell": fields[index["cell"]]}
            for column in columns:
                if column.endswith("_w"):
                    try:
                        row[column] = float(fields[index[column]])
                    except ValueError:
                        raise Failure(f"{path}:{number}: {column} '{fields[index[column]]}' is not a number")
                    if not math.isfinite(row[column]):
                        raise Failure(f"{path}:{number}: {column} is {row[column]}")
                elif column != "cell":
                    row[column] = fields[index[column]]
            rows[fields[index["instance"]]] = row
    extra = sorted(set(rows) - set(components))
    absent = sorted(set(components) - set(rows))
    if extra or absent:
        raise Failure(f"{path}: {len(extra)} instances not in the layout (such as {extra[:2]}), "
                      f"{len(absent)} of the layout's not in the table (such as {absent[:2]})")
    differ = [name for name, row in rows.items() if row["cell"] != components[name]]
    if differ:
        raise Failure(f"{path}: {len(differ)} instances have another cell than in the layout, such as {differ[0]}")
    say(f"{path}: {len(rows)} instances")
    return rows


def add(table, key, **values):
    entry = table.setdefault(key, collections.Counter())
    entry.update(values)


def census(args):
    if args.lef:
        lefs = [pathlib.Path(p) for p in args.lef]
    else:
        sram_master = os.environ.get("SRAM_MASTER")
        if not sram_master:
            raise Failure("SRAM_MASTER is not set (set it to the level's SRAM macro, or give every LEF with --lef)")
        lefs = [KIT_LEF / name for name in CELL_LEFS + [f"{sram_master}.lef"]]
    masters = read_lefs(lefs)
    say(f"{len(masters)} masters from {len(lefs)} LEF files")

    # Read the layout
    layout = pathlib.Path(args.layout)
    if not layout.is_file():
        raise Failure(f"{layout} is missing")
    components, drives = read_def(layout, masters)
    say(f"{layout}: {len(components)} components, {len(drives)} driving instances")
    kinds = {name: kind_of(name, master, masters) for name, master in components.items()}
    units = assign_units(components, kinds, drives)
    vts = {}
    for name, master in components.items():
        match = VT.search(master)
        vts[name] = match.group(1) if match else "macro" if kinds[name] == "macro" else "other"
    area = {name: masters[master]["width"] * masters[master]["height"] for name, master in components.items()}
    standard = [name for name in components if kinds[name] not in SET_ASIDE]
    rows_by_table = {}

    result = {"layout": str(layout), "lefs": [str(p) for p in lefs],
              "standard_cells_are": "every placed cell but fill, tap, decap, spare cells and macros"}

    # Count cells and area by kind
    by_kind = {}
    for name in components:
        add(by_kind, kinds[name], cells=1, area_um2=area[name], slvt=int(vts[name] == "SL"))
    result["kinds"] = {kind: dict(by_kind[kind]) for kind in KINDS if kind in by_kind}
    result["standard_cells"] = {"cells": len(standard), "area_um2": sum(area[n] for n in standard),
                                "slvt": sum(vts[n] == "SL" for n in standard)}
    result["standard_cells"]["slvt_pct"] = 100.0 * result["standard_cells"]["slvt"] / len(standard)
    prefixes = collections.Counter()
    for name in components:
        if kinds[name] in UNITLESS:
            prefixes[re.sub(r"[\d_]+$", "", re.match(r"[A-Za-z_]+", name).group(0))] += 1
    result["unitless_prefixes"] = dict(sorted(prefixes.items()))

    # Count Vt and SLVT cells by unit
    by_vt = {}
    by_unit = {}
    for name in standard:
        add(by_vt, vts[name], cells=1, area_um2=area[name])
        add(by_unit, units[name], cells=1, area_um2=area[name], slvt=int(vts[name] == "SL"))
    result["vt"] = {vt: dict(v) for vt, v in sorted(by_vt.items())}
    result["units"] = {unit: dict(v) for unit, v in sorted(by_unit.items(), key=lambda item: -item[1]["slvt"])}
    for unit in result["units"].values():
        unit["slvt_pct"] = 100.0 * unit["slvt"] / unit["cells"]
    flops = [n for n in standard if kinds[n].startswith("flip-flop")]
    result["flops"] = {"cells": len(flops), "area_um2": sum(area[n] for n in flops)}

    # Trace SLVT cells back to synthesis
    if args.netlist:
        synthesized = read_netlist(args.netlist, [name for name, master in masters.items()
                                                  if master["class"].startswith("BLOCK")])
        slvt = [n for n in standard if vts[n] == "SL"]
        kept = [n for n in slvt if synthesized.get(n, "").endswith("_SL")]
        result["slvt_origin"] = {
            "netlist": str(args.netlist),
            "netlist_slvt": sum(1 for cell in synthesized.values() if cell.endswith("_SL")),
            "slvt_from_synthesis": len(kept),
            "slvt_from_repair": len(slvt) - len(kept),
        }
        rows_by_table["kept"] = set(kept)

    # Sum leakage at the power corner
    if args.leakage:
        rows = read_table(args.leakage, ["instance", "cell", "leakage_w"], components)
        rows_by_table["leakage"] = rows
        leakage = {"table": str(args.leakage), "by_vt": {}, "by_kind": {}}
        for name, row in rows.items():
            add(leakage["by_kind"], kinds[name], cells=1, leakage_w=row["leakage_w"])
            if kinds[name] == "macro" or kinds[name] not in SET_ASIDE:
                add(leakage["by_vt"], vts[name], cells=1, leakage_w=row["leakage_w"])
        leakage["standard_cells_w"] = sum(rows[n]["leakage_w"] for n in standard)
        leakage["by_kind"] = {k: dict(leakage["by_kind"][k]) for k in KINDS if k in leakage["by_kind"]}
        leakage["by_vt"] = {k: dict(v) for k, v in sorted(leakage["by_vt"].items())}
        for entry in list(leakage["by_vt"].values()) + list(leakage["by_kind"].values()):
            entry["per_cell_w"] = entry["leakage_w"] / entry["cells"]
        slvt_unit = collections.defaultdict(float)
        for name in standard:
            if vts[name] == "SL":
                slvt_unit[units[name]] += rows[name]["leakage_w"]
        leakage["slvt_by_unit_w"] = dict(sorted(slvt_unit.items(), key=lambda item: -item[1]))
        if "kept" in rows_by_table:
            leakage["slvt_from_synthesis_w"] = sum(rows[n]["leakage_w"] for n in rows_by_table["kept"])
        result["leakage"] = leakage

    # Sum the full-load power
    if args.power:
        columns = ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]
        rows = read_table(args.power, columns, components)
        rows_by_table["power"] = rows
        power = {"table": str(args.power), "by_group": {}, "by_unit": {}, "by_kind": {}}
        for name, row in rows.items():
            group = row["group"]
            if group == "none" and kinds[name] == "fill, tap, decap" and row["total_w"] == 0.0:
                continue
            if group not in GROUPS + ["macro"]:
                raise Failure(f"{args.power}: {name} ({kinds[name]}) is in group {group}")
            values = {c: row[c] for c in columns if c.endswith("_w")}
            add(power["by_group"], group, cells=1, **values)
            add(power["by_kind"], kinds[name], cells=1, **values)
            if group != "macro":
                add(power["by_unit"], units[name], **{group + "_w": row["total_w"], "total_w": row["total_w"]})
        power["standard_cells_w"] = sum(power["by_group"][g]["total_w"] for g in GROUPS if g in power["by_group"])
        power["by_group"] = {g: dict(power["by_group"][g]) for g in GROUPS + ["macro"] if g in power["by_group"]}
        power["by_kind"] = {k: dict(power["by_kind"][k]) for k in KINDS if k in power["by_kind"]}
        power["by_unit"] = {u: dict(v) for u, v in sorted(power["by_unit"].items(), key=lambda i: -i[1]["total_w"])}
        result["flops"]["power_w"] = sum(rows[n]["total_w"] for n in flops)
        result["power"] = power

    # Price one flip-flop
    if not flops:
        raise Failure(f"{layout} has no flip-flops")
    result["flops"]["area_per_flop_um2"] = result["flops"]["area_um2"] / len(flops)
    if args.power:
        result["flops"]["power_per_flop_w"] = result["flops"]["power_w"] / len(flops)
        result["flops"]["clock_power_per_flop_w"] = power["by_group"]["clock"]["total_w"] / len(flops)

    # Sum the selected instances
    leakage_rows = rows_by_table.get("leakage", {})
    power_rows = rows_by_table.get("power", {})
    selections = {}
    for item in args.select:
        label, _, pattern = item.partition("=")
        if not pattern:
            raise Failure(f"--select {item} is not LABEL=REGEX")
        chosen = [n for n in components if re.search(pattern, n)]
        if not chosen:
            raise Failure(f"--select {label}: no instance matches {pattern}")
        entry = collections.Counter()
        for name in chosen:
            flop = kinds[name].startswith("flip-flop")
            values = {"area_um2": area[name], "slvt": int(vts[name] == "SL")}
            if leakage_rows:
                values["leakage_w"] = leakage_rows[name]["leakage_w"]
            if power_rows:
                values["power_w"] = power_rows[name]["total_w"]
            entry.update(cells=1, flops=int(flop), **values)
            if flop:
                entry.update({f"flop_{key}": value for key, value in values.items()})
        selections[label] = dict(entry, pattern=pattern)
    result["selections"] = selections
    return result, kinds, vts


def text(result):
    lines = [f"layout {result['layout']}", ""]
    power = result.get("power")
    leakage = result.get("leakage")
    header = f"{'kind':<20} {'cells':>7} {'area um2':>10} {'SLVT':>6}"
    if leakage:
        header += f" {'leak uW':>9}"
    if power:
        header += f" {'power mW':>9}"
    lines.append(header)
    for kind, entry in result["kinds"].items():
        line = f"{kind:<20} {entry['cells']:>7} {entry['area_um2']:>10.2f} {entry['slvt']:>6}"
        if leakage:
            line += f" {1e6 * leakage['by_kind'].get(kind, {}).get('leakage_w', 0.0):>9.3f}"
        if power:
            line += f" {1e3 * power['by_kind'].get(kind, {}).get('total_w', 0.0):>9.3f}"
        lines.append(line)
    cells = result["standard_cells"]
    lines.append(f"{'standard cells':<20} {cells['cells']:>7} {cells['area_um2']:>10.2f} {cells['slvt']:>6}")
    lines.append(f"  ({result['standard_cells_are']})")
    lines.append(f"SLVT share {cells['slvt_pct']:.2f}% ({cells['slvt']} of {cells['cells']} standard cells)")
    origin = result.get("slvt_origin")
    if origin:
        lines.append(f"SLVT cells placed by synthesis and still SLVT {origin['slvt_from_synthesis']}, "
                     f"made SLVT by repair {origin['slvt_from_repair']} "
                     f"(the netlist has {origin['netlist_slvt']} SLVT cells)")
    lines.append("unitless prefixes: " + ", ".join(f"{p} {n}" for p, n in result["unitless_prefixes"].items()))
    lines.append("")

    lines.append(f"{'unit':<24} {'cells':>7} {'area um2':>10} {'SLVT':>6} {'SLVT %':>7}")
    for unit, entry in result["units"].items():
        lines.append(f"{unit:<24} {entry['cells']:>7} {entry['area_um2']:>10.2f} {entry['slvt']:>6} "
                     f"{entry['slvt_pct']:>7.2f}")
    lines.append("")

    if leakage:
        lines.append(f"leakage from {leakage['table']}")
        lines.append(f"{'Vt':<8} {'cells':>7} {'leak uW':>10} {'nW/cell':>8}")
        for vt, entry in leakage["by_vt"].items():
            lines.append(f"{vt:<8} {entry['cells']:>7} {1e6 * entry['leakage_w']:>10.3f} "
                         f"{1e9 * entry['per_cell_w']:>8.3f}")
        lines.append(f"standard cells {1e6 * leakage['standard_cells_w']:.3f} uW")
        if "slvt_from_synthesis_w" in leakage:
            lines.append(f"SLVT cells from synthesis {1e6 * leakage['slvt_from_synthesis_w']:.3f} uW")
        lines.append("")

    if power:
        lines.append(f"power from {power['table']}")
        lines.append(f"{'group':<14} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        for group, entry in power["by_group"].items():
            lines.append(f"{group:<14} {entry['cells']:>7} {1e3 * entry['internal_w']:>9.3f} "
                         f"{1e3 * entry['switching_w']:>9.3f} {1e3 * entry['leakage_w']:>9.4f} "
                         f"{1e3 * entry['total_w']:>9.3f}")
        lines.append(f"standard cells {1e3 * power['standard_cells_w']:.3f} mW (macros not counted)")
        lines.append("")
        lines.append(f"{'unit':<24} " + " ".join(f"{g:>13}" for g in GROUPS) + f" {'total mW':>9}")
        for unit, entry in power["by_unit"].items():
            lines.append(f"{unit:<24} " + " ".join(f"{1e3 * entry.get(g + '_w', 0.0):>13.3f}" for g in GROUPS)
                         + f" {1e3 * entry['total_w']:>9.3f}")
        lines.append("")

    flops = result["flops"]
    line = f"flip-flops {flops['cells']}, {flops.get('area_per_flop_um2', 0.0):.4f} um2 each"
    if "power_per_flop_w" in flops:
        line += (f", {1e6 * flops['power_per_flop_w']:.3f} uW each at full load"
                 f" (clock group {1e6 * flops['clock_power_per_flop_w']:.3f} uW a flop)")
    lines.append(line)
    if leakage and "SL" in leakage["by_vt"]:
        lines.append(f"SLVT leakage {1e9 * leakage['by_vt']['SL']['per_cell_w']:.3f} nW a cell")
    for label, entry in result["selections"].items():
        line = (f"selection {label}: {entry['cells']} cells, {entry['flops']} flip-flops, "
                f"{entry['area_um2']:.2f} um2, {entry['slvt']} SLVT")
        if "leakage_w" in entry:
            line += f", leakage {1e6 * entry['leakage_w']:.3f} uW"
        if "power_w" in entry:
            line += f", full-load power {1e3 * entry['power_w']:.4f} mW"
        lines.append(line)
        if entry["flops"]:
            line = f"  its flip-flops: {entry['flop_area_um2']:.2f} um2, {entry['flop_slvt']} SLVT"
            if "flop_leakage_w" in entry:
                line += f", leakage {1e6 * entry['flop_leakage_w']:.3f} uW"
            if "flop_power_w" in entry:
                line += f", full-load power {1e3 * entry['flop_power_w']:.4f} mW"
            lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF of the block")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file (default: the kit's R, L and SL cell LEFs and that of SRAM_MASTER)")
    parser.add_argument("--leakage", help="per-instance power at the sign-off corner (instances.tsv)")
    parser.add_argument("--power", help="per-instance power of the full-load window (workload.instances.tsv)")
    parser.add_argument("--netlist", help="synthesized netlist, to tell SLVT cells of synthesis from repair's")
    parser.add_argument("--select", action="append", default=[], metavar="LABEL=REGEX",
                        help="also sum the instances whose names match REGEX")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--report", help="write the text report here as well")
    args = parser.parse_args()

    result, kinds, vts = census(args)
    if args.json:
        pathlib.Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {args.json}")
    report = text(result)
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"census: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
