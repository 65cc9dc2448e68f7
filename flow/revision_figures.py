#!/usr/bin/env python3
"""Figures of a signed-off level against the targets of revision B."""

import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


class Missing(Exception):
    pass


def say(message):
    print(f"figures: {message}", flush=True)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line /{pattern}/ in {where}")
    return found


def ingress_setup(sta_tsv):
    """Worst setup of the paths that start at each s_axis input, in ps."""
    worst = {}
    ended = False
    for line in read(sta_tsv).splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "max" or len(fields) < 7:
            continue
        start = fields[6]
        if not start.startswith("s_axis_"):
            continue
        port = start.split("[")[0]
        worst[port] = min(worst.get(port, math.inf), float(fields[4]) * 1000.0)
    if not ended:
        raise Missing(f"{sta_tsv} has no end record")
    if not worst:
        raise Missing(f"{sta_tsv} has no setup path from an s_axis input")
    return worst


def census(layout, leakage, out):
    out.parent.mkdir(parents=True, exist_ok=True)
    done = subprocess.run([sys.executable, str(ROOT / "flow/census.py"), str(layout), "--leakage", str(leakage),
                           "--json", str(out)], capture_output=True, text=True)
    if done.returncode != 0:
        raise Missing(f"the census of {layout} failed: {(done.stdout + done.stderr).strip()[-400:]}")
    return json.loads(out.read_text())


def clock_group(own):
    """Clock group power of the own power script's full-load run, in mW."""
    report = json.loads(read(pathlib.Path(own) / "power/workload.json"))
    if "Clock" not in report or "total" not in report["Clock"]:
        raise Missing(f"no Clock total in {own}/power/workload.json")
    return report["Clock"]["total"] * 1000.0


def drop(found, own):
    """Sign-off's drop, or the own drop check's where sign-off's could not run."""
    if "ir_drop_pct" in found:
        return {"ir_drop_pct": found["ir_drop_pct"], "ir_drop_source": "sign-off"}
    log = pathlib.Path(own) / "ir_final/ir.log"
    rails = re.findall(r"^ir: (VDD|VSS) drop [\d.]+ mV, ([\d.]+)% of", read(log), re.M)
    if len(rails) != 2:
        raise Missing(f"sign-off has no drop figure and {log} gives {len(rails)} rails, 2 expected")
    return {"ir_drop_pct": max(float(pct) for _, pct in rails), "ir_drop_source": "own check"}


def macro_power(instances):
    """Power of each SRAM macro in sign-off's instance table, in mW."""
    master = os.environ.get("SRAM_MASTER")
    if not master:
        raise Missing("SRAM_MASTER, the level's SRAM macro, is unset")
    powers = {}
    for line in read(instances).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 6 and fields[1] == master:
            powers[fields[0]] = float(fields[5]) * 1000.0
    if not powers:
        raise Missing(f"no {master} in {instances}")
    return powers


def figures(options):
    signoff = pathlib.Path(options.signoff)
    flow = pathlib.Path(options.flow)
    own = pathlib.Path(options.own)
    report = json.loads(read(signoff / "report.json"))
    found = report["figures"]
    result = {"level": report["name"], "verdict": report["verdict"]}

    # Power runs of the own script
    power = json.loads(read(own / "power/power_ratios.json"))
    result["full_load_mw"] = power["standard_cell_mw"]["workload"]
    result["clock_group_mw"] = clock_group(own)
    result["half_pct"] = power["half_pct"]
    result["idle_pct"] = power["idle_pct"]

    # Cells, area, SLVT and leakage
    counted = census(flow / "final/ntt_engine.def", signoff / "power/instances.tsv",
                     pathlib.Path(options.work) / "census.json")
    standard = counted["standard_cells"]
    result["standard_cells"] = standard["cells"]
    result["standard_area_um2"] = standard["area_um2"]
    result["slvt_pct"] = 100.0 * standard["slvt"] / standard["cells"]
    result["leakage_uw"] = counted["leakage"]["standard_cells_w"] * 1e6
    result["hold_buffers"] = counted["kinds"]["hold buffer"]["cells"]
    result["clock_tree_buffers"] = counted["kinds"]["clock tree buffer"]["cells"]

    # Timing at sign-off
    result["setup_ps"] = found["setup_slack_ns"] * 1000.0
    result["hold_ps"] = found["hold_slack_ns"] * 1000.0
    result["ingress_setup_ps"] = ingress_setup(signoff / "timing/func/SS/sta.tsv")
    result["clock_skew_ps"] = found["clock_skew_ns"] * 1000.0
    result.update(drop(found, own))
    result["macro_mw"] = macro_power(signoff / "power/instances.tsv")
    result["latency_cycles"] = found["bench_latency_cycles"]
    result["latency_spread_cycles"] = found["bench_latency_spread_cycles"]

    # Own scripts
    excess_log = pathlib.Path(options.hold_excess or own / "hold_excess.log")
    text = read(excess_log)
    line = match(r"^HOLD EXCESS (PASS|FAIL): (\d+) of (\d+) hold buffers \(([\d.]+)%\)", text, excess_log)
    result["excess_hold"] = {"verdict": line.group(1), "excess": int(line.group(2)), "buffers": int(line.group(3)),
                             "pct": float(line.group(4))}
    scan = match(r"scan-hop runs / buffers\s+(\d+) / (\d+)", text, excess_log)
    result["scan_hop_hold_buffers"] = int(scan.group(2))
    text = read(own / "netlist_figures.log")
    result["gated_pct"] = float(match(r"behind a clock gate \d+: ([\d.]+)%", text, own / "netlist_figures.log").group(1))
    text = read(own / "clock_slew.log")
    result["clock_slew_ps"] = max(float(value) for value in re.findall(r"worst ([\d.]+) ps", text))

    # Routing
    text = read(flow / "reports/asap7/ntt_engine/base/global_route_overflow.txt")
    result["overflow_tracks"] = int(match(r"^overflow_tracks (\d+)", text, "the overflow count").group(1))
    if options.drt_first:
        text = read(options.drt_first)
        result["drt_first_violations"] = int(match(r"^first_iteration_violations (\d+)", text, options.drt_first).group(1))
        result["drt_first_band"] = int(match(r"^central_band_violations (\d+)", text, options.drt_first).group(1))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--flow", required=True, help="build folder of the level")
    parser.add_argument("--own", required=True, help="folder of the level's own scripts")
    parser.add_argument("--drt-first", help="drt_first.txt of the level's global route")
    parser.add_argument("--hold-excess", help="log of the hold excess check (default: hold_excess.log of --own)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--json", required=True, help="figures written here")
    parser.add_argument("--add-clock-group", action="store_true",
                        help="only add the clock group power of --own to the figures already in --json")
    options = parser.parse_args()
    try:
        if options.add_clock_group:
            result = json.loads(read(options.json))
            result["clock_group_mw"] = clock_group(options.own)
        else:
            result = figures(options)
    except (Missing, KeyError) as error:
        print(f"FIGURES FAIL: {error}")
        return 1
    pathlib.Path(options.json).write_text(json.dumps(result, indent=2) + "\n")
    for name, value in result.items():
        say(f"{name} {value}")
    print(f"FIGURES: {result['level']} written to {options.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
