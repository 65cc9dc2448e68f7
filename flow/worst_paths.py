#!/usr/bin/env python3
"""Worst paths by class from sign-off's timing reports."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slack_classes import register_of  # noqa: E402

KINDS = {"max": "setup", "min": "hold"}
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}


class ReportError(Exception):
    pass


def read_figures(folder):
    """Worst setup and hold slack of each mode and corner, in ns, from report.json."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no figures ({error})")
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_([A-Z]+)_ns", name)
        if match:
            kind, mode, corner = match.groups()
            found[(mode, corner, kind)] = float(value)
    if not found:
        raise ReportError(f"{path}: no slack figure of any mode and corner")
    return found


def read_slacks(path):
    """Endpoint rows of sta.tsv: kind, check, slack in ns, endpoint and startpoint."""
    rows = []
    try:
        stream = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in KINDS:
                raise ReportError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: slack {fields[4]!r} is no number")
            rows.append((KINDS[fields[1]], fields[2], slack, fields[5], fields[6]))
    for kind in KINDS.values():
        if not any(row[0] == kind for row in rows):
            raise ReportError(f"{path}: no {kind} endpoint")
    return rows


def first_path(path):
    """Start, end, arrival, required and slack lines of the first path of a report."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    paths = text.split("Startpoint: ")
    if len(paths) < 2:
        raise ReportError(f"{path}: no path")
    text = "Startpoint: " + paths[1]
    lines = {}
    for key, pattern in (
        ("start", r"^Startpoint: .*$"),
        ("end", r"^Endpoint: .*$"),
        ("arrival", r"^\s+\S+\s+data arrival time$"),
        ("required", r"^\s+\S+\s+data required time$"),
        ("slack", r"^\s+(\S+)\s+slack \((?:MET|VIOLATED)\)$"),
    ):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise ReportError(f"{path}: the first path has no {key} line")
        lines[key] = match
    slack = float(lines["slack"].group(1))
    return [lines[key].group(0).strip() for key in ("start", "end", "arrival", "required", "slack")], slack


def worst_by_class(rows, kind):
    classes = {}
    for row_kind, check, slack, end, start in rows:
        if row_kind != kind:
            continue
        key = (register_of(start), register_of(end))
        if key not in classes or slack < classes[key][0]:
            classes[key] = (slack, check, end)
    return sorted(classes.items(), key=lambda item: item[1][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off's output of one level, such as build/signoff/ntt_engine")
    parser.add_argument("--top", type=int, default=0, help="print only the N worst classes of each kind")
    args = parser.parse_args()

    try:
        figures = read_figures(args.folder)
        timing = os.path.join(args.folder, "timing")
        scenes = list(dict.fromkeys((mode, corner) for mode, corner, _ in figures))
        if not os.path.isdir(timing):
            raise ReportError(f"{timing}: no such folder")
        for mode in sorted(os.listdir(timing)):
            for corner in sorted(os.listdir(os.path.join(timing, mode))):
                if (mode, corner) not in scenes:
                    raise ReportError(f"{args.folder}/report.json: no slack figures of {mode} {corner}")
        print(f"{args.folder}: {len(scenes)} modes and corners")

        for mode, corner in scenes:
            scene = os.path.join(timing, mode, corner)
            rows = read_slacks(os.path.join(scene, "sta.tsv"))
            for kind in KINDS.values():

                # Hold the table to sign-off's own figure
                if (mode, corner, kind) not in figures:
                    raise ReportError(f"{args.folder}/report.json: no {kind} slack of {mode} {corner}")
                figure = figures[(mode, corner, kind)]
                worst = min(row[2] for row in rows if row[0] == kind)
                if abs(worst - figure) > 1e-6:
                    raise ReportError(f"{scene}/sta.tsv: worst {kind} {worst} ns, but report.json gives {figure} ns")

                # Print the worst endpoint of each class
                classes = worst_by_class(rows, kind)
                shown = classes[: args.top] if args.top else classes
                print()
                print(f"{mode} {corner} {kind}: worst {worst * 1000:+.1f} ps, {len(classes)} path classes"
                      + (f", {len(shown)} worst shown" if len(shown) < len(classes) else ""))
                print(f"  {'slack_ps':>8}  {'endpoint':<60}  start -> end")
                for (start, end), (slack, check, pin) in shown:
                    label = pin if check == kind else f"{pin} ({check})"
                    print(f"  {slack * 1000:+8.1f}  {label:<60}  {start} -> {end}")

                # Print the report's lines of the worst path
                lines, report_slack = first_path(os.path.join(scene, REPORTS[kind]))
                if abs(report_slack - worst) > 0.00006:
                    raise ReportError(f"{scene}/{REPORTS[kind]}: first path at {report_slack} ns, "
                                      f"not the worst {kind} slack {worst} ns of sta.tsv")
                print(f"  worst {kind} path, {REPORTS[kind]}:")
                for line in lines:
                    print(f"    {line}")
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")


if __name__ == "__main__":
    main()
