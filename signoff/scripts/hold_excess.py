#!/usr/bin/env python3
"""Excess hold buffers in sign-off's timing"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SESSIONS = [(mode, corner) for corner in CORNERS for mode in MODES]
HERE = os.path.dirname(os.path.abspath(__file__))
CHECKOUT = os.path.dirname(os.path.dirname(HERE))
APPROXIMATION = ("bypassed slack = min-path slack through the run minus the run's delay on that path "
                 "(arrival at the run's last output minus arrival at its first input); "
                 "the wire delay change of the joined net is ignored")


class InputError(Exception):
    pass


def say(message):
    print(f"hold_excess: {message}", flush=True)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# Sign-off's timing script
def tcl_words(text):
    return [word for quoted, bare in re.findall(r'"([^"]*)"|(\S+)', text) for word in [quoted or bare]]


def signoff_session(signoff, mode, corner, checkout):
    script = os.path.join(signoff, "timing", mode, corner, "sta.tcl")
    settings = {}
    for line in read_text(script).splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("[list") and value.endswith("]"):
            settings[match.group(1)] = tcl_words(value[5:-1])
        else:
            settings[match.group(1)] = value.strip('"')
    for key in ("libs", "odb", "spef", "sdc", "vars", "root"):
        if key not in settings:
            raise InputError(f"{script} does not set ::so::{key}")
    if not settings["spef"]:
        raise InputError(f"{script} reads no parasitics")
    for path in settings["libs"] + [settings["odb"], settings["spef"]]:
        if not os.path.isfile(path):
            raise InputError(f"{script} names {path}, which is missing")

    # Take the constraints, in sign-off's order, from this checkout where
    # sign-off's own checkout is gone
    if not settings["sdc"]:
        raise InputError(f"{script} reads no constraint files")
    root = settings["root"]
    if not all(os.path.isfile(sdc) for sdc in settings["sdc"]):
        root = checkout
    sdcs = []
    for sdc in settings["sdc"]:
        relative = os.path.relpath(sdc, settings["root"])
        if relative.startswith(".."):
            raise InputError(f"{script} names constraints {sdc} outside its root {settings['root']}")
        sdc = os.path.join(root, relative)
        if not os.path.isfile(sdc):
            raise InputError(f"constraints {relative} are in neither {settings['root']} nor {checkout}")
        sdcs.append(sdc)
    pairs = settings["vars"]
    if len(pairs) % 2:
        raise InputError(f"{script}: ::so::vars has an odd number of words")
    variables = dict(zip(pairs[0::2], pairs[1::2]))
    if variables.get("mode") != mode:
        raise InputError(f"{script} sets mode {variables.get('mode')}, not {mode}")
    return {"LIBS": "\n".join(settings["libs"]), "ODB": settings["odb"], "SPEF": settings["spef"], "SDC": "\n".join(sdcs),
            "ROOT": root, "MODE": mode, "GRADE": variables.get("grade", ""), "CORNER": corner}


# Timer sessions, a few at once
def run_sessions(signoff, work, checkout, jobs, timeout, reuse):
    tables = {}
    waiting = []
    for mode, corner in SESSIONS:
        table = os.path.join(work, f"{mode}_{corner}.tsv")
        tables[(mode, corner)] = table
        if reuse and os.path.isfile(table):
            say(f"{mode} {corner}: reusing {table}")
            continue
        if os.path.exists(table):
            os.remove(table)
        waiting.append((mode, corner, signoff_session(signoff, mode, corner, checkout), table))

    running = []
    failures = []
    while waiting or running:
        while waiting and len(running) < jobs:
            mode, corner, settings, table = waiting.pop(0)
            log = os.path.join(work, f"{mode}_{corner}.log")
            environment = dict(os.environ, OUT=table, **settings)
            command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                       os.path.join(HERE, "hold_excess.tcl")]
            stream = open(log, "w")
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
            running.append((mode, corner, process, stream, log, time.time()))
            say(f"{mode} {corner}: timer started, log {log}")
        time.sleep(2)
        for entry in list(running):
            mode, corner, process, stream, log, started = entry
            status = process.poll()
            elapsed = time.time() - started
            if status is None and elapsed > timeout:
                process.kill()
                process.wait()
                status = "timed out"
            if status is None:
                continue
            stream.close()
            running.remove(entry)
            if status != 0:
                failures.append(f"{mode} {corner}: timer session {status if isinstance(status, str) else f'exited {status}'}"
                                f" after {elapsed:.0f} s, see {log}")
            else:
                say(f"{mode} {corner}: timer finished in {elapsed:.0f} s")
    if failures:
        raise InputError("; ".join(failures))
    return tables


def read_session(path):
    worst = None
    buffers = {}
    exits = set()
    paths = []
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                worst = float(fields[1])
            elif fields[0] == "buffer" and len(fields) == 4:
                buffers[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "exit" and len(fields) == 6:
                exits.add(fields[1])
            elif fields[0] == "path" and len(fields) == 10:
                paths.append({"run": fields[1], "exit": fields[2], "edge": fields[3], "endpoint": fields[4],
                              "cell": fields[5], "slack": float(fields[6]), "delay": float(fields[7]),
                              "start": fields[8], "origin": fields[9]})
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r} ({error})")
    if not ended:
        raise InputError(f"{path} has no end record, so its timer session did not finish")
    if worst is None or not buffers:
        raise InputError(f"{path} lacks the worst slack or the hold buffers")
    return worst, buffers, exits, paths


# Placed hold buffers in the DEF and the netlist
def def_buffers(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no COMPONENTS section")
    return dict((name, master) for name, master in re.findall(r"^\s*-\s+(hold\S*)\s+(\S+)", match.group(1), re.M))


def netlist_buffers(path):
    return dict((name, master) for master, name in
                re.findall(r"^\s*(\S+)\s+(hold\S*)\s*\(", read_text(path), re.M))


def port_stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--def", dest="layout", required=True, help="the flow's final DEF of the level")
    parser.add_argument("--netlist", required=True, help="the level's views netlist")
    parser.add_argument("--work", help="folder for the timer sessions (build/holdcheck/LEVEL)")
    parser.add_argument("--checkout", default=CHECKOUT, help="checkout whose constraints stand in for sign-off's")
    parser.add_argument("--jobs", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a timer session may take")
    parser.add_argument("--reuse", action="store_true", help="keep the session tables already in --work")
    parser.add_argument("--keep", type=float, default=10.0, help="hold that a bypassed run must keep (ps)")
    parser.add_argument("--share", type=float, default=5.0, help="largest excess share of hold buffers (%%)")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest difference of a session's worst hold from sign-off's report (ps)")
    arguments = parser.parse_args()

    level = os.path.basename(os.path.normpath(arguments.signoff))
    work = arguments.work or os.path.join(CHECKOUT, "build", "holdcheck", level)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    say(f"{level}: {APPROXIMATION}")

    # Read sign-off's figures and the placed buffers
    report_path = os.path.join(arguments.signoff, "report.json")
    try:
        figures = json.loads(read_text(report_path))["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"cannot parse {report_path}: {error}")
    placed = def_buffers(arguments.layout)
    listed = netlist_buffers(arguments.netlist)
    if not placed:
        raise InputError(f"{arguments.layout} holds no hold buffers")
    if placed != listed:
        differing = sorted(set(placed.items()) ^ set(listed.items()))
        raise InputError(f"the DEF and the netlist differ on {len(differing)} hold buffers, first {differing[0]}")
    odd = sorted({master for master in placed.values() if not re.match(r"(BUF|HB)", master)})
    if odd:
        raise InputError(f"hold instances of masters other than BUF* and HB*: {', '.join(odd)}")
    say(f"{len(placed)} hold buffers in {arguments.layout}, the same in the netlist")

    # Time each mode at each corner
    tables = run_sessions(arguments.signoff, work, arguments.checkout, arguments.jobs, arguments.timeout,
                          arguments.reuse)
    sessions = {}
    checks = []
    for mode, corner in SESSIONS:
        worst, buffers, exits, paths = read_session(tables[(mode, corner)])
        key = f"hold_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise InputError(f"{report_path} has no figure {key}")
        reported = figures[key] * 1000.0
        checks.append((mode, corner, worst, reported))
        if abs(worst - reported) > arguments.tolerance:
            raise InputError(f"{mode} {corner}: session's worst hold {worst:.3f} ps against sign-off's "
                             f"{reported:.3f} ps, more than {arguments.tolerance} ps apart")
        masters = {name: master for name, (master, _) in buffers.items()}
        if masters != placed:
            differing = sorted(set(masters.items()) ^ set(placed.items()))
            raise InputError(f"{mode} {corner}: sign-off's layout and the DEF differ on {len(differing)} hold "
                             f"buffers, first {differing[0]}")
        sessions[(mode, corner)] = (buffers, exits, paths)
    say("worst hold of each session against sign-off's report (ps):")
    for mode, corner, worst, reported in checks:
        say(f"  {mode:<6}{corner:<4}session {worst:8.3f}  report {reported:8.3f}  difference {worst - reported:+.3f}")

    # Gather each run's worst bypassed slack, endpoints and starts
    buffers = sessions[SESSIONS[0]][0]
    runs = {}
    for name, (master, first) in sorted(buffers.items()):
        run = runs.setdefault(first, {"members": [], "masters": [], "worst": {}, "at": {}, "ends": {},
                                      "starts": set(), "ports": set(), "exits": 0})
        run["members"].append(name)
        run["masters"].append(master)
    for (mode, corner), (session_buffers, exits, paths) in sessions.items():
        if {name: first for name, (_, first) in session_buffers.items()} != \
                {name: first for name, (_, first) in buffers.items()}:
            raise InputError(f"{mode} {corner}: runs differ from those of {SESSIONS[0][0]} {SESSIONS[0][1]}")
        for first in exits:
            runs[first]["exits"] += 1
        for path in paths:
            run = runs[path["run"]]
            bypassed = path["slack"] - path["delay"]
            if bypassed < run["worst"].get((mode, corner), float("inf")):
                run["worst"][(mode, corner)] = bypassed
                run["at"][(mode, corner)] = path["endpoint"]
            run["ends"][path["endpoint"]] = path["cell"]
            run["starts"].add(path["origin"])
            if path["origin"] == "port":
                run["ports"].add(port_stem(path["start"]))

    rows = []
    for first, run in runs.items():
        if not run["exits"]:
            raise InputError(f"run {first} drives nothing but its own buffers")
        values = list(run["worst"].values())
        worst = min(values) if values else None
        scan_hop = bool(run["ends"]) and run["starts"] == {"pin"} and all(
            endpoint.endswith("/SI") and cell.startswith("SDFH") for endpoint, cell in run["ends"].items())
        excess = worst is None or worst >= arguments.keep
        rows.append((first, run, worst, scan_hop, excess))
    rows.sort(key=lambda row: (row[2] is not None, -(row[2] or 0.0)))

    # Write the run table
    table = os.path.join(work, "hold_excess.tsv")
    with open(table, "w") as stream:
        stream.write(f"# {level}: {APPROXIMATION}\n")
        stream.write("\t".join(["run", "buffers", "instances", "cells"] +
                               [f"{corner} {mode} (ps)" for mode, corner in SESSIONS] +
                               ["worst (ps)", "worst endpoint", "endpoints", "scan hop", "ports", "excess"]) + "\n")
        for first, run, worst, scan_hop, excess in rows:
            cells = [f"{run['worst'][key]:.1f}" if key in run["worst"] else "untimed" for key in SESSIONS]
            at = min(run["worst"], key=run["worst"].get) if run["worst"] else None
            stream.write("\t".join([first, str(len(run["members"])), ",".join(run["members"]),
                                    ",".join(sorted(set(run["masters"])))] + cells +
                                   ["untimed" if worst is None else f"{worst:.1f}",
                                    run["at"][at] if at else "", str(len(run["ends"])),
                                    "yes" if scan_hop else "no", ",".join(sorted(run["ports"])) or "-",
                                    "yes" if excess else "no"]) + "\n")

    # Summarize
    total = sum(len(run["members"]) for run in runs.values())
    excess_runs = [row for row in rows if row[4]]
    excess_buffers = sum(len(row[1]["members"]) for row in excess_runs)
    untimed = [row[0] for row in rows if row[2] is None]
    hops = [row for row in rows if row[3]]
    share = 100.0 * excess_buffers / total
    print()
    print(f"{level}: hold buffers bypassed in sign-off's timing, kept at {arguments.keep:g} ps or more "
          f"at {', '.join(f'{corner} {mode}' for mode, corner in SESSIONS)}")
    print(f"  {'hold buffers':<34}{total:>7}")
    print(f"  {'runs':<34}{len(runs):>7}")
    print(f"  {'excess runs':<34}{len(excess_runs):>7}")
    print(f"  {'excess buffers':<34}{excess_buffers:>7}   {share:.1f}% of hold buffers, at most {arguments.share:g}%")
    print(f"  {'scan-hop runs / buffers':<34}{len(hops):>7} / {sum(len(row[1]['members']) for row in hops)}"
          f"   excess {sum(len(row[1]['members']) for row in hops if row[4])} buffers")
    print(f"  {'untimed runs (counted excess)':<34}{len(untimed):>7}" + (f"   {', '.join(untimed[:5])}" if untimed else ""))
    print()
    print(f"  {'run':<12}{'buffers':>8}{'worst (ps)':>12}{'endpoints':>11}  {'scan hop':<10}{'ports':<16}excess")
    listed_rows = excess_runs[:10] + [row for row in rows if row[1]["ports"] and row not in excess_runs[:10]]
    for first, run, worst, scan_hop, excess in listed_rows:
        print(f"  {first:<12}{len(run['members']):>8}{'untimed' if worst is None else f'{worst:.1f}':>12}"
              f"{len(run['ends']):>11}  {'yes' if scan_hop else 'no':<10}{','.join(sorted(run['ports'])) or '-':<16}"
              f"{'yes' if excess else 'no'}")
    print()
    say(f"run table in {table}, {time.time() - started:.0f} s in all")
    if share > arguments.share:
        print(f"HOLD EXCESS FAIL: {excess_buffers} of {total} hold buffers ({share:.1f}%) are excess, "
              f"more than {arguments.share:g}%")
        return 1
    print(f"HOLD EXCESS PASS: {excess_buffers} of {total} hold buffers ({share:.1f}%) are excess")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"hold_excess: {error}")
        print("HOLD EXCESS ERROR: no verdict")
        sys.exit(2)
    except Exception as error:
        print(f"hold_excess: {type(error).__name__}: {error}")
        print("HOLD EXCESS ERROR: no verdict")
        sys.exit(3)
