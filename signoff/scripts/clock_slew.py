#!/usr/bin/env python3
"""Clock-tree slew against the constraints' clock-path limit."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
KINDS = (
    ("port", "clock port"),
    ("buffer_in", "buffer inputs"),
    ("buffer_out", "buffer outputs"),
    ("inverter_in", "inverter inputs"),
    ("inverter_out", "inverter outputs"),
    ("gate_in", "gate CLK"),
    ("gate_out", "gate GCLK"),
    ("flop_in", "flop CLK"),
    ("sram_in", "SRAM clk"),
)
SESSION_SECONDS = 900
GRADES = {"1067": "", "1200": "_1200"}


class Failure(Exception):
    pass


def say(message):
    print(f"clock slew: {message}", flush=True)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read_facts(path):
    facts = {}
    for line in need(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        facts[key] = value.strip()
    for key in ("limit_ps", "flops", "gates", "srams", "clock_nets", "unannotated_clock_nets"):
        if key not in facts:
            raise Failure(f"{path} has no {key}")
    return facts


def read_pins(path):
    """Return [(kind, pin, cell, slew_ps)] with the larger of the rise and fall slews."""
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "pin", "cell", "rise_ps", "fall_ps"]:
        raise Failure(f"{path} has no header line")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{path} line {number} not understood: {line}")
        kind, pin, cell, rise, fall = fields
        try:
            slew = max(float(rise), float(fall))
        except ValueError:
            slew = None
        pins.append((kind, pin, cell, slew))
    return pins


def judge(corner, mode, facts, pins):
    """Print one corner and mode and return its summary with every fault found."""
    name = f"{corner} {mode}"
    faults = []
    counts = {kind: 0 for kind, _ in KINDS}
    for kind, pin, cell, _ in pins:
        if kind in counts:
            counts[kind] += 1
        else:
            faults.append(f"{pin} ({cell}) is a clock load of no known kind")
    say(f"{name}: " + ", ".join(f"{counts[kind]} {label}" for kind, label in KINDS) + f" ({len(pins)} pins)")

    # Hold the pins read to what the layout holds
    flops, gates, srams = int(facts["flops"]), int(facts["gates"]), int(facts["srams"])
    if counts["port"] == 0:
        faults.append("no clock port read")
    if counts["flop_in"] + counts["sram_in"] == 0:
        faults.append("no clock sinks read")
    if flops == 0:
        faults.append("no flops in the layout")
    if counts["flop_in"] < flops:
        faults.append(f"{counts['flop_in']} flop clock pins read for {flops} flops")
    if counts["sram_in"] < srams:
        faults.append(f"{counts['sram_in']} SRAM clock pins read for {srams} SRAMs")
    if counts["gate_in"] < gates or counts["gate_out"] < counts["gate_in"]:
        faults.append(f"{counts['gate_in']} clock gate inputs and {counts['gate_out']} outputs read for {gates} gates")
    if counts["buffer_out"] < counts["buffer_in"] or counts["inverter_out"] < counts["inverter_in"]:
        faults.append("a buffer or inverter output on the tree was not read")
    unannotated = facts["unannotated_clock_nets"].split()
    if unannotated[0] != "0":
        faults.append(f"{unannotated[0]} clock nets without parasitics: {' '.join(unannotated[1:])}")
    unread = [pin for _, pin, _, slew in pins if slew is None or slew <= 0.0]
    if unread:
        faults.append(f"{len(unread)} pins without a slew, first {unread[0]}")

    # Compare with the limit that the timer holds
    limit = None
    try:
        limit = float(facts["limit_ps"])
    except ValueError:
        faults.append("no clock-path slew limit in the constraints")
    read = [entry for entry in pins if entry[3] is not None]
    worst = max(read, key=lambda entry: entry[3]) if read else None
    over = sorted((entry for entry in read if limit is not None and entry[3] > limit), key=lambda entry: -entry[3])
    if worst:
        limit_text = f"{limit:g} ps" if limit is not None else "none"
        say(f"{name}: worst {worst[3]:.1f} ps at {worst[1]} ({worst[2]}), limit {limit_text}, {len(over)} over")
    worst_by_kind = {}
    for kind, _, _, slew in read:
        worst_by_kind[kind] = max(slew, worst_by_kind.get(kind, 0.0))
    say(f"{name}: worst by kind: " + ", ".join(f"{label} {worst_by_kind[kind]:.1f}" for kind, label in KINDS
                                                if kind in worst_by_kind))
    for _, pin, cell, slew in over:
        say(f"{name}: over the limit: {pin} ({cell}) {slew:.1f} ps")
    for fault in faults:
        say(f"{name}: fault: {fault}")
    return {
        "corner": corner,
        "mode": mode,
        "counts": counts,
        "worst_ps": worst[3] if worst else None,
        "worst_pin": worst[1] if worst else None,
        "worst_by_kind_ps": worst_by_kind,
        "limit_ps": limit,
        "over": [{"pin": pin, "cell": cell, "slew_ps": slew} for _, pin, cell, slew in over],
        "faults": faults,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "1067",
                        help="1067 for ntt_engine, 1200 for ntt_engine_1200 (default: GRADE in the environment)")
    parser.add_argument("--def", dest="layout", help="default: build/flow/final/ntt_engine.def of the grade")
    parser.add_argument("--sdc", action="append", help="constraints, read in the order given")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", help="default: build/own/clock_slew of the grade")
    parser.add_argument("--scratch", help="default: build/own/work/clock_slew of the grade")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.grade not in GRADES:
        raise Failure(f"the grade must be {' or '.join(GRADES)}, not {args.grade}")
    grade_suffix = GRADES[args.grade]

    corners = args.corners.split(",")
    modes = args.modes.split(",")
    if not set(corners) <= set(CORNERS) or not set(modes) <= set(MODES) or not corners or not modes:
        raise Failure(f"corners must be among {', '.join(CORNERS)} and modes among {', '.join(MODES)}")
    constraints = [need(path).resolve() for path in (args.sdc or [ROOT / "constraints/ntt_engine.sdc"])]
    layout = need(args.layout or ROOT / f"build/flow{grade_suffix}/final/ntt_engine.def").resolve()
    script = need(ROOT / "signoff/scripts/clock_slew.tcl")
    if not shutil.which("openroad"):
        raise Failure("openroad is not on PATH")
    out = pathlib.Path(args.out or ROOT / f"build/own{grade_suffix}/clock_slew")
    scratch = pathlib.Path(args.scratch or ROOT / f"build/own{grade_suffix}/work/clock_slew")
    out.mkdir(parents=True, exist_ok=True)
    scratch.mkdir(parents=True, exist_ok=True)

    # Copy the layout, so that every session reads the same one
    copy = scratch / "ntt_engine.def"
    shutil.copyfile(layout, copy)
    say(f"layout {layout}, copied to {copy}")
    say(f"constraints {' '.join(str(path) for path in constraints)}, grade {args.grade}")

    summaries = []
    for corner in corners:
        for mode in modes:
            prefix = out / f"{corner}_{mode}"
            for suffix in (".pins", ".facts", ".sdc", ".parasitics"):
                pathlib.Path(f"{prefix}{suffix}").unlink(missing_ok=True)
            environment = dict(os.environ, GRADE=args.grade, SLEW_OUT=str(prefix), SLEW_CORNER=corner,
                               SLEW_MODE=mode, SLEW_DEF=str(copy),
                               SLEW_SDC=" ".join(str(path) for path in constraints),
                               SLEW_SPEF=str(scratch / f"{corner}_{mode}.spef"))
            log = pathlib.Path(f"{prefix}.log")
            say(f"{corner} {mode}: extracting and timing in OpenROAD")
            try:
                with open(log, "w") as stream:
                    status = subprocess.run(
                        ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(script)],
                        stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                        timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "a time-out"
            try:
                if status != 0:
                    raise Failure(f"the session ended with {status}, see {log}")
                summary = judge(corner, mode, read_facts(f"{prefix}.facts"), read_pins(f"{prefix}.pins"))
            except Failure as failure:
                say(f"{corner} {mode}: fault: {failure}")
                summary = {"corner": corner, "mode": mode, "worst_ps": None, "worst_pin": None, "limit_ps": None,
                           "over": [], "faults": [str(failure)]}
            summaries.append(summary)
            (scratch / f"{corner}_{mode}.spef").unlink(missing_ok=True)

    (out / "clock_slew.json").write_text(json.dumps(summaries, indent=2) + "\n")
    print(f"{'corner':8}  {'mode':5}  {'worst (ps)':>10}  {'limit (ps)':>10}  {'over':>4}  {'faults':>6}  worst pin")
    for summary in summaries:
        worst = f"{summary['worst_ps']:.1f}" if summary["worst_ps"] is not None else "-"
        limit = f"{summary['limit_ps']:g}" if summary["limit_ps"] is not None else "-"
        print(f"{summary['corner']:8}  {summary['mode']:5}  {worst:>10}  {limit:>10}  {len(summary['over']):>4}  "
              f"{len(summary['faults']):>6}  {summary['worst_pin'] or '-'}")
    over = sum(len(summary["over"]) for summary in summaries)
    faults = sum(len(summary["faults"]) for summary in summaries)
    if over or faults:
        print(f"CLOCK SLEW FAIL: {over} pins over the limit, {faults} faults")
        return 1
    print(f"CLOCK SLEW PASS: {len(summaries)} corners and modes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"CLOCK SLEW FAIL: {failure}")
        sys.exit(1)
