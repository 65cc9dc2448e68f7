#!/usr/bin/env python3
"""Standard-cell power ratios of the routed block."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
RUNS = ("workload", "half", "idle")
SCOPE = "ntt_engine_power_tb/bench/dut"
GRADES = {"1067": "", "1200": "_1200"}

# Keep the idle window 1000 cycles clear of the drain and of the tile after it,
# far beyond the longest pipeline tail, so that it holds idle cycles alone.
IDLE_MARGIN = 1000

TILE = re.compile(r"^cycle (\d+): tile (\d+) first beat accepted", re.M)
DRAINED = re.compile(r"^cycle (\d+): egress drained", re.M)
OPENED = re.compile(r"^POWER WINDOW open cycle (\d+) at ([\d.]+) ns", re.M)
CLOSED = re.compile(r"^POWER WINDOW close cycle (\d+) at [\d.]+ ns, ([\d.]+) ns long, (\d+) testbench errors", re.M)
DURATIONS = re.compile(r"\(T0 \d+\) \(T1 (\d+)\)")


class Failure(Exception):
    pass


def say(message):
    print(f"power: {message}", flush=True)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def setting(name):
    """A memory setting of the level, which make exports from the flow settings."""
    value = os.environ.get(name)
    if not value:
        raise Failure(f"{name}, a memory setting of the level, is unset")
    return value


def run(command, log, **options):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def kit_models(folder):
    """Copy the kit's RVT cell models and add LVT and SLVT twins, which the kit lacks."""
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sorted((KIT / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        for vt, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
            copy = folder / source.name.replace("RVT", vt)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(copy)
    models.append(need(KIT / "verilog/stdcell/empty.v"))
    return models


def snapshot(paths, folder):
    """Copy the routed views, so that a rebuild during the run cannot mix two layouts."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in paths:
        before = path.stat()
        copy = folder / path.name
        shutil.copyfile(path, copy)
        after = path.stat()
        if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
            raise Failure(f"{path} changed while it was copied")
        copies.append(copy)
    return copies


def bench_module(path, macro):
    """Give the netlist's module the name that the testbench instantiates, ntt_engine."""
    text = path.read_text()
    text, count = re.subn(rf"^module {macro}\b", "module ntt_engine", text, count=1, flags=re.M)
    if not count:
        raise Failure(f"{path} has no module {macro}")
    path.write_text(text)
    say(f"module {macro} renamed to ntt_engine in the copy")


def build(name, sources, top, folder, options):
    """Build a Verilator binary unless one of the same sources and options exists."""
    digest = hashlib.sha256(" ".join([top] + options).encode())
    for source in sources:
        digest.update(str(source).encode() + b"\0" + hashlib.sha256(pathlib.Path(source).read_bytes()).digest())
    key = folder / "sources.sha256"
    binary = folder / "obj" / name
    if binary.is_file() and key.is_file() and key.read_text() == digest.hexdigest():
        say(f"{name}: sources unchanged, reusing {binary}")
        return binary
    say(f"{name}: building with Verilator ({len(sources)} files)")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", name] + options + [str(s) for s in sources]
    if run(command, folder / "build.log") != 0 or not binary.is_file():
        raise Failure(f"{name} did not build, see {folder / 'build.log'}")
    key.write_text(digest.hexdigest())
    return binary


def tile_starts(log):
    return [int(cycle) for cycle, _ in TILE.findall(log)]


def windows(logs):
    """Derive each run's window in cycles from the testbench's printed cycles."""
    result = {}

    # Full load: tiles 1 to 7, six whole periods, all in steady state
    starts = tile_starts(logs["workload"])
    if len(starts) < 8:
        raise Failure(f"workload printed {len(starts)} tile starts, 8 expected")
    spacing = {b - a for a, b in zip(starts, starts[1:])}
    if len(spacing) != 1:
        raise Failure(f"workload tiles are not evenly spaced: {sorted(spacing)}")
    period = spacing.pop()
    result["workload"] = (starts[1], starts[7])

    # Half load: tiles 0 to 3, three periods of twice the full-load period
    starts = tile_starts(logs["half"])
    if len(starts) < 4:
        raise Failure(f"half printed {len(starts)} tile starts, 4 expected")
    spacing = {b - a for a, b in zip(starts, starts[1:])}
    if spacing != {2 * period}:
        raise Failure(f"half tiles are spaced {sorted(spacing)}, not {2 * period}")
    result["half"] = (starts[0], starts[3])

    # Idle: the stretch between the drain after configuration and the one tile
    drained = DRAINED.search(logs["idle"])
    starts = tile_starts(logs["idle"])
    if not drained or len(starts) != 1:
        raise Failure("idle printed no drain or not exactly one tile start")
    result["idle"] = (int(drained.group(1)) + IDLE_MARGIN, starts[0] - IDLE_MARGIN)
    if result["idle"][1] - result["idle"][0] < 10000:
        raise Failure(f"idle stretch {result['idle']} is too short")
    return result, period


def check_simulation(name, log, schedule, window, period_ps):
    """Hold the gate-level run to the window and to the RTL run's printed events."""
    opened = OPENED.search(log)
    closed = CLOSED.search(log)
    if not opened or not closed:
        raise Failure(f"{name}: the window did not open and close")
    if int(opened.group(1)) != window[0] or int(closed.group(1)) != window[1]:
        raise Failure(f"{name}: window {opened.group(1)} to {closed.group(1)}, expected {window}")
    if int(closed.group(3)) != 0 or re.search(r"^ERROR", log, re.M):
        raise Failure(f"{name}: the testbench found errors in the netlist's results")

    # Every tile start and drain that the RTL printed inside the window must match
    for line in schedule.splitlines():
        event = re.match(r"^cycle (\d+): (tile \d+ first beat accepted|egress drained)", line)
        if event and window[0] <= int(event.group(1)) < window[1] and line not in log:
            raise Failure(f"{name}: netlist run lacks '{line}'")

    length_ps = round(float(closed.group(2)) * 1000)
    expected_ps = (window[1] - window[0]) * period_ps
    if abs(length_ps - expected_ps) > 1:
        raise Failure(f"{name}: window lasts {length_ps} ps, expected {expected_ps:.0f} ps")
    return length_ps


def window_activity(raw, saif, length_ps):
    """Restate the durations over the window alone.

    The simulator counts toggles from the opening of the file but writes the
    whole simulated time as DURATION and as part of every T0, so both are
    rewritten to the window's length.
    """
    need(raw)
    with open(raw) as source, open(saif, "w") as target:
        for line in source:
            if line.startswith("(DURATION"):
                line = f"(DURATION {length_ps})\n"
            elif "(T1 " in line:
                high = int(DURATIONS.search(line).group(1))
                if high > length_ps:
                    raise Failure(f"{raw}: high time {high} ps exceeds the window")
                line = DURATIONS.sub(f"(T0 {length_ps - high}) (T1 {high})", line)
            target.write(line)


def check_activity(name, saif, cycles, period_ps):
    """Hold an activity file to its run's window: its duration and the clock's toggles."""
    expected_ps = round(cycles * period_ps)
    if pathlib.Path(saif).stat().st_size == 0:
        raise Failure(f"{name}: {saif} is empty")
    duration = None
    path = []
    clock_toggles = None
    with open(saif) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE "):
                path.append(stripped.split()[1])
            elif stripped == "(NET":
                path.append("NET")
            elif stripped == ")" and path:
                path.pop()
            elif path == SCOPE.split("/") + ["NET"] and stripped.startswith("(clk "):
                clock_toggles = int(re.search(r"\(TC (\d+)\)", stripped).group(1))
    if duration is None:
        raise Failure(f"{name}: {saif} has no DURATION")
    if abs(duration - expected_ps) > 1:
        raise Failure(f"{name}: {saif} lasts {duration} ps, the window {expected_ps} ps")
    if clock_toggles is None or abs(clock_toggles - 2 * cycles) > 2:
        raise Failure(f"{name}: clk toggles {clock_toggles} times in {saif}, expected {2 * cycles}")


def read_power(name, out):
    """Standard-cell power in mW and the annotated share of pins in percent."""
    try:
        groups = json.loads(pathlib.Path(f"{out}.json").read_text())
        cells = {group: 1e3 * groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad")}
        macros = 1e3 * groups["Macro"]["total"]
        annotation = pathlib.Path(f"{out}.annotation").read_text()
        parasitics = pathlib.Path(f"{out}.parasitics").read_text()
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{name}: power reports not read ({error})")
    counts = dict(re.findall(r"^(\w+)\s+(\d+)$", annotation, re.M))
    if "unannotated" not in counts or len(counts) < 2:
        raise Failure(f"{name}: activity annotation report not understood")
    pins = sum(int(count) for count in counts.values())
    annotated_pct = 100.0 * (pins - int(counts["unannotated"])) / pins
    unannotated = re.search(r"Found (\d+) unannotated drivers", parasitics)
    if not unannotated:
        raise Failure(f"{name}: parasitic annotation report not understood")
    return cells, annotated_pct, pins, int(unannotated.group(1)), macros


def check_instances(name, out, cells, macros):
    """Hold the per-instance table to the group figures of the same analysis."""
    table = pathlib.Path(f"{out}.instances.tsv")
    sums = {"Sequential": 0.0, "Combinational": 0.0, "Clock": 0.0, "Pad": 0.0, "Macro": 0.0, "None": 0.0}
    rows = 0
    try:
        with open(table) as stream:
            header = stream.readline().split()
            if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{name}: {table} has the header {header}")
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                sums[fields[2].capitalize()] += float(fields[6])
                rows += 1
    except OSError as error:
        raise Failure(f"{name}: instance table not read ({error})")
    except (IndexError, KeyError, ValueError):
        raise Failure(f"{name}: {table} line {rows + 2} not understood")
    # Allow 0.1 uW or 10 ppm, since the report adds the instances up in single precision
    expected = {**cells, "Macro": macros, "None": 0.0}
    for group, figure in expected.items():
        if abs(1e3 * sums[group] - figure) > max(1e-4, 1e-5 * abs(figure)):
            raise Failure(f"{name}: instance table gives {group.lower()} {1e3 * sums[group]:.6f} mW, "
                          f"the report {figure:.6f} mW")
    say(f"{name}: {rows} instances in {table}, matching the groups")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "1067",
                        help="1067 for ntt_engine, 1200 for ntt_engine_1200 (default: GRADE in the environment)")
    parser.add_argument("--design", help="design file of the revision, whose bench and cases the runs take; "
                        "default: design.json of the grade")
    parser.add_argument("--views", help="default: build/flow/views of the grade")
    parser.add_argument("--def", dest="layout", help="default: build/flow/final/ntt_engine.def of the grade")
    parser.add_argument("--out", help="default: build/own/power of the grade")
    parser.add_argument("--scratch", help="default: build/own/work/power of the grade")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FILE",
                        help="take this window's activity (SAIF) for RUN instead of simulating it")
    parser.add_argument("--macro", help="the level's macro name (default: the grade's, ntt_engine or ntt_engine_1200)")
    parser.add_argument("--instances", action="store_true",
                        help="also write each run's power by instance (RUN.instances.tsv beside RUN.json)")
    parser.add_argument("--half-limit-pct", type=float, default=60.0)
    parser.add_argument("--idle-limit-pct", type=float, default=16.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()
    if args.grade not in GRADES:
        raise Failure(f"the grade must be {' or '.join(GRADES)}, not {args.grade}")
    suffix = GRADES[args.grade]
    macro = args.macro or f"ntt_engine{suffix}"

    out = pathlib.Path(args.out or ROOT / f"build/own{suffix}/power")
    scratch = pathlib.Path(args.scratch or ROOT / f"build/own{suffix}/work/power")
    out.mkdir(parents=True, exist_ok=True)
    given = {}
    for item in args.activity:
        name, _, path = item.partition("=")
        if name not in RUNS:
            raise Failure(f"--activity names run {name}, not one of {', '.join(RUNS)}")
        given[name] = need(path).resolve()

    # Check the inputs
    views = pathlib.Path(args.views or ROOT / f"build/flow{suffix}/views")
    netlist = need(views / f"{macro}.v")
    spef = need(views / f"{macro}.spef")
    layout = need(args.layout or ROOT / f"build/flow{suffix}/final/ntt_engine.def")
    constraints = need(ROOT / "constraints/ntt_engine.sdc")
    design_file = need(ROOT / (args.design or f"design{suffix}.json"))
    design = json.loads(design_file.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    period_ps = 1000.0 * period_ns

    # Take the bench and cases of the revision, whose expected results are its own
    bench_folder = need(ROOT / design["bench"]["files"][0]).parent
    bench = [need(bench_folder / "ntt_engine_tb.sv"), need(bench_folder / "ntt_engine_power_tb.sv")]
    sram = need(ROOT / setting("SRAM_MODEL"))
    master = setting("SRAM_MASTER")
    case_folder = ROOT / design["bench"]["data"][0]
    if not case_folder.is_dir():
        raise Failure(f"{case_folder} is missing")
    cases = f"+cases={case_folder}"
    for tool in ("verilator", "openroad"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not on PATH")
    say(f"netlist {netlist}, layout {layout}, parasitics {spef}")
    say(f"grade {args.grade}: clock period {period_ps:g} ps from {design_file}")
    say(f"bench {bench[0]}, cases {cases[7:]}")

    # Copy the views, which must come from the layout's own database
    if layout.stat().st_mtime > netlist.stat().st_mtime:
        raise Failure(f"{layout} is newer than the views, which must be written again (make views)")
    netlist, layout, spef = snapshot([netlist, layout, spef], scratch / "views")
    if macro != "ntt_engine":
        bench_module(netlist, macro)

    # Take the schedule from the RTL runs
    rtl = [ROOT / name for name in design["files"]] + [sram, need(bench_folder / "models/ICGx1_ASAP7_75t_R.v"), bench[0]]
    binary = build("schedule", rtl, "ntt_engine_tb", scratch / "rtl", [])
    schedules = {}
    for name in RUNS:
        log = out / f"{name}.rtl.log"
        if run([str(binary), f"+test={name}", f"+period_ns={period_ns}", cases], log) != 0 \
                or "BENCH PASS" not in log.read_text():
            raise Failure(f"RTL run {name} did not pass, see {log}")
        schedules[name] = log.read_text()
    spans, period = windows(schedules)
    for name in RUNS:
        first, last = spans[name]
        say(f"{name}: window from cycle {first} to {last}, {last - first} cycles")
    say(f"full-load tile period {period} cycles")

    # Simulate the netlist over each window
    simulated = [name for name in RUNS if name not in given]
    activity = dict(given)
    if simulated:
        models = kit_models(scratch / "models")
        sources = models + [sram, netlist] + bench
        options = ["--x-initial", "unique", "--x-assign", "unique", "--trace-saif", "--trace-underscore"]
        binary = build("power_sim", sources, "ntt_engine_power_tb", scratch / "gate", options)
        processes = {}
        for name in simulated:
            first, last = spans[name]
            say(f"{name}: simulating the netlist to cycle {last}")
            with open(out / f"{name}.sim.log", "w") as log:
                processes[name] = subprocess.Popen(
                    [str(binary), f"+test={name}", f"+period_ns={period_ns}", cases, f"+window_from={first}",
                     f"+window_to={last}",
                     f"+activity={scratch / (name + '.raw.saif')}", "+verilator+rand+reset+2", "+verilator+seed+1"],
                    stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        for name, process in processes.items():
            status = process.wait()
            log = (out / f"{name}.sim.log").read_text()
            if status != 0:
                raise Failure(f"{name}: the netlist run ended with status {status}, see {out / (name + '.sim.log')}")
            length_ps = check_simulation(name, log, schedules[name], spans[name], period_ps)
            activity[name] = out / f"{name}.saif"
            window_activity(scratch / f"{name}.raw.saif", activity[name], length_ps)
            say(f"{name}: {length_ps / 1000:.1f} ns of activity in {activity[name]}")
    for name in given:
        say(f"{name}: activity taken from {given[name]}")
    for name in RUNS:
        check_activity(name, activity[name], spans[name][1] - spans[name][0], period_ps)

    # Analyse power at the typical corner
    processes = {}
    for name in RUNS:
        environment = dict(os.environ, GRADE=args.grade, POWER_OUT=str(out / name), POWER_DEF=str(layout),
                           POWER_SDC=str(constraints), SRAM_MASTER=master,
                           POWER_SPEF=str(spef), POWER_SCOPE=SCOPE, POWER_ACTIVITY=str(activity[name]),
                           POWER_INSTANCES="1" if args.instances else "")
        for stale in (".json", ".annotation", ".parasitics", ".instances.tsv"):
            (out / f"{name}{stale}").unlink(missing_ok=True)
        say(f"{name}: power analysis")
        with open(out / f"{name}.power.log", "w") as log:
            processes[name] = subprocess.Popen(
                ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "signoff/scripts/power_ratios.tcl")],
                stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    figures = {}
    for name, process in processes.items():
        if process.wait() != 0:
            raise Failure(f"{name}: power analysis failed, see {out / (name + '.power.log')}")
        cells, annotated_pct, pins, unannotated, macros = read_power(name, out / name)
        figures[name] = sum(cells.values())
        say(f"{name}: {annotated_pct:.1f}% of {pins} pins annotated, {unannotated} drivers without parasitics")
        say(f"{name}: sequential {cells['Sequential']:.3f} mW, combinational {cells['Combinational']:.3f} mW, "
            f"clock {cells['Clock']:.3f} mW, standard cells {figures[name]:.3f} mW (SRAM models {macros:.3f} mW, "
            f"not counted)")
        if args.instances:
            check_instances(name, out / name, cells, macros)
        if annotated_pct < args.min_annotated_pct:
            raise Failure(f"{name}: {annotated_pct:.1f}% of pins annotated, at least {args.min_annotated_pct}% needed")

    # Compare with the limits
    half_pct = 100.0 * figures["half"] / figures["workload"]
    idle_pct = 100.0 * figures["idle"] / figures["workload"]
    misses = []
    if half_pct > args.half_limit_pct:
        misses.append("half load")
    if idle_pct > args.idle_limit_pct:
        misses.append("idle")
    summary = {
        "standard_cell_mw": figures,
        "windows_cycles": {name: list(spans[name]) for name in RUNS},
        "half_pct": half_pct,
        "idle_pct": idle_pct,
        "limits_pct": {"half": args.half_limit_pct, "idle": args.idle_limit_pct},
        "activity": {name: str(activity[name]) for name in RUNS},
    }
    (out / "power_ratios.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"full load  {figures['workload']:8.3f} mW")
    print(f"half load  {figures['half']:8.3f} mW  {half_pct:5.1f}% of full load (at most {args.half_limit_pct:g}%)")
    print(f"idle       {figures['idle']:8.3f} mW  {idle_pct:5.1f}% of full load (at most {args.idle_limit_pct:g}%)")
    if misses:
        print(f"POWER FAIL: {', '.join(misses)} over the limit")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"POWER FAIL: {failure}")
        sys.exit(1)
