#!/usr/bin/env python3
"""Hand-off views read back against the layout and sign-off."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
GROUPS = ("ingress", "reset", "scan_inputs", "egress", "ready", "scan_outputs")
GRADES = {"1067": "", "1200": "_1200"}
SESSION_SECONDS = 900

# Tolerances
# Shapes agree to the DEF's 1 nm grid. The parasitics view comes from the
# place-and-route tool's extraction, which gives about 7% more wire capacitance
# than sign-off's own: 4 to 5 ps of setup on the longest paths and under 1 ps on
# hold paths. The timing views are tables read between their index points,
# within 1 ps of the flat block, except where the model merges a port's paths:
# the faster grade's view asks 5.2 ps more setup of s_axis_tuser and
# s_axis_tlast than the flat block at the slow corner, at every input slew
# (run views-2). A view may therefore be pessimistic at a port by up to
# PORT_PESSIMISM_PS, which costs the top margin but hides no failure, and
# optimistic by no more than PORT_PS.
SHAPE_NM = 1.0
SETUP_PS = 10.0
HOLD_PS = 3.0
PORT_PS = 3.0
PORT_PESSIMISM_PS = 10.0

# Sign of a view's pessimism for each port figure: a larger setup or hold
# requirement, a later latest output or an earlier earliest output
PESSIMISTIC_SIGN = {"setup": 1.0, "hold": 1.0, "max delay": 1.0, "min delay": -1.0}


class Failure(Exception):
    pass


def say(message):
    print(f"views: {message}", flush=True)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def session(step, out, threads, **settings):
    """Run one step of check_views.tcl in a fresh OpenROAD session."""
    environment = dict(os.environ, CHECK_STEP=step, CHECK_OUT=str(out),
                       **{f"CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    log = pathlib.Path(f"{out}.log")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                                     str(ROOT / "flow/check_views.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{step} session timed out, see {log}")
    if status != 0:
        raise Failure(f"{step} session ended with status {status}, see {log}")


def layer_names():
    """GDS layer number to name, from the kit's layer properties (pin and label datatypes)."""
    text = need(KIT / "KLayout/asap7.lyp").read_text()
    names = {}
    for number, datatype, name, purpose in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)</name>", text):
        if purpose.lower() in ("pin", "label"):
            names[(int(number), int(datatype))] = (name, purpose.lower())
    if not names:
        raise Failure("no pin layers in the kit's layer properties")
    return names


def read_gds(path):
    """Die outline, pin shapes by layer and pin labels of the GDS, in nm."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    scale = layout.dbu * 1000.0
    box = top.bbox()
    die = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
    names = layer_names()
    shapes = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        entry = names.get((info.layer, info.datatype))
        if not entry:
            continue
        layer, purpose = entry
        for shape in top.shapes(index).each():
            if purpose == "pin" and (shape.is_box() or shape.is_polygon()):
                edge = shape.bbox()
                shapes.setdefault(layer, []).append(
                    (edge.left * scale, edge.bottom * scale, edge.right * scale, edge.top * scale))
            elif purpose == "label" and shape.is_text():
                labels.append((shape.text_string, layer, shape.text_pos.x * scale, shape.text_pos.y * scale))
    return top.name, die, shapes, labels


def same(first, second):
    return all(abs(a - b) <= SHAPE_NM for a, b in zip(first, second))


def check_layout(views, macro, layout, out, threads):
    """Die and pins of the LEF against the GDS and the final DEF."""
    differences = []
    session("layout", out / "layout", threads, views=views, macro=macro, **{"def": layout})
    lef_pins, def_pins, dies = {}, {}, {}
    for line in need(out / "layout.shapes").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            dies[fields[1]] = tuple(float(value) for value in fields[2:6])
        elif fields[0] == "pin":
            pins = lef_pins if fields[1] == "lef" else def_pins
            pins.setdefault(fields[2], []).append((fields[3], tuple(float(value) for value in fields[4:8])))
    if set(dies) != {"lef", "def"} or not lef_pins or not def_pins:
        raise Failure("the layout session wrote no die or no pins")
    name, gds_die, gds_shapes, labels = read_gds(views / f"{macro}.gds")
    if name != macro:
        differences.append(f"GDS top cell is {name}, not {macro}")
    say(f"die in um: LEF {dies['lef'][2] / 1000:.3f} x {dies['lef'][3] / 1000:.3f}, "
        f"DEF {(dies['def'][2] - dies['def'][0]) / 1000:.3f} x {(dies['def'][3] - dies['def'][1]) / 1000:.3f}, "
        f"GDS {(gds_die[2] - gds_die[0]) / 1000:.3f} x {(gds_die[3] - gds_die[1]) / 1000:.3f}")
    for source, die in (("DEF", dies["def"]), ("GDS", gds_die)):
        if not same(die, dies["lef"]):
            differences.append(f"die: {source} {die} against the LEF {dies['lef']} (nm)")

    # Every pin by name, layer and place
    for pin in sorted(set(lef_pins) ^ set(def_pins)):
        differences.append(f"pin {pin}: in {'the LEF' if pin in lef_pins else 'the DEF'} only")
    labelled = {}
    for text, layer, x, y in labels:
        labelled.setdefault(text, []).append((layer, x, y))
    for pin in sorted(set(lef_pins) ^ set(labelled)):
        differences.append(f"pin {pin}: {'no label in the GDS' if pin in lef_pins else 'a GDS label with no LEF pin'}")
    claimed = {}
    for pin, shapes in sorted(lef_pins.items()):
        for layer, box in shapes:
            if not any(layer == other_layer and same(box, other) for other_layer, other in def_pins.get(pin, [])):
                differences.append(f"pin {pin}: LEF shape {layer} {box} not in the DEF")
            matches = [index for index, other in enumerate(gds_shapes.get(layer, [])) if same(box, other)]
            if not matches:
                differences.append(f"pin {pin}: LEF shape {layer} {box} not among the GDS pin shapes")
            for index in matches:
                claimed.setdefault((layer, index), []).append(pin)
        for layer, x, y in labelled.get(pin, []):
            if not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in shapes):
                differences.append(f"pin {pin}: GDS label on {layer} at ({x:.0f}, {y:.0f}) nm off its LEF shapes")
        if len(def_pins.get(pin, [])) != len(shapes):
            differences.append(f"pin {pin}: {len(shapes)} shapes in the LEF, {len(def_pins.get(pin, []))} in the DEF")
    for (layer, index), pins in sorted(claimed.items()):
        if len(pins) > 1:
            differences.append(f"GDS pin shape {layer} {gds_shapes[layer][index]} matches the LEF pins {', '.join(pins)}")
    extra = sum(len(boxes) for boxes in gds_shapes.values()) - len(claimed)
    if extra:
        differences.append(f"{extra} GDS pin shapes belong to no LEF pin")
    layers = sorted({layer for shapes in lef_pins.values() for layer, _ in shapes})
    count = sum(len(shapes) for shapes in lef_pins.values())
    say(f"pins: {len(lef_pins)} in the LEF with {count} shapes on {', '.join(layers)}, {len(def_pins)} in the DEF, "
        f"{len(labelled)} labelled in the GDS, {len(differences)} differences")
    return differences, {"die_nm": dies, "gds_die_nm": gds_die, "pins": len(lef_pins), "pin_shapes": count}


def read_slacks(path):
    values = {}
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        values[tuple(fields[:-1])] = None if fields[-1] == "none" else float(fields[-1])
    return values


def check_flat(views, macro, constraints, report, out, threads):
    """Netlist, parasitics and each mode's written constraints against sign-off's slacks."""
    figures = json.loads(need(report).read_text())["figures"]
    say(f"parasitics: {macro}.spef, extracted in the slow corner's session of make views; the kit's extraction "
        "rules have a single corner, so it serves all three")
    differences = []
    rows = []
    for mode in MODES:
        for corner, short in CORNERS.items():
            prefix = out / f"flat_{mode}_{corner}"
            say(f"{mode} {corner}: timing the netlist with the parasitics and {macro}_{mode}.sdc")
            session("flat", prefix, threads, views=views, macro=macro, corner=corner, mode=mode,
                    constraints=constraints)
            slacks = read_slacks(f"{prefix}.slacks")
            if slacks.get(("unannotated",)):
                differences.append(f"{mode} {corner}: {slacks[('unannotated',)]:.0f} loaded nets without parasitics")
            for check, tolerance in (("setup", SETUP_PS), ("hold", HOLD_PS)):
                key = f"{check}_slack_{mode}_{short}_ns"
                if key not in figures:
                    raise Failure(f"{report} has no figure {key}")
                signoff = 1000.0 * figures[key]
                views_ps = slacks.get((check,))
                if views_ps is None:
                    raise Failure(f"{prefix}.slacks has no {check} slack")
                rows.append((mode, corner, check, views_ps, signoff))
                if abs(views_ps - signoff) > tolerance:
                    differences.append(f"{mode} {corner} {check}: {views_ps:.1f} ps from the views, {signoff:.1f} ps "
                                       f"at sign-off, more than {tolerance:g} ps apart")
    print(f"{'mode':5}  {'corner':7}  {'check':5}  {'views (ps)':>10}  {'sign-off (ps)':>13}  {'difference':>10}")
    for mode, corner, check, views_ps, signoff in rows:
        print(f"{mode:5}  {corner:7}  {check:5}  {views_ps:10.1f}  {signoff:13.1f}  {views_ps - signoff:10.1f}")
    return differences, [dict(zip(("mode", "corner", "check", "views_ps", "signoff_ps"), row)) for row in rows]


def write_wrapper(netlist, macro, path):
    """An empty top with the block's ports, for timing its Liberty view."""
    header = netlist.read_text()[:200000]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    if not declarations:
        raise Failure(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {macro}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {macro} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_figures(path, period):
    """Input setup and hold, and clock to output (longest and shortest), by group, in ps."""
    slacks = {}
    for line in need(path).read_text().splitlines():
        group, _, delay, slack = line.split("\t")
        slacks[(group, delay)] = None if slack == "none" else float(slack)
    figures = {}
    for group in GROUPS:
        if (group, "max") not in slacks or (group, "min") not in slacks:
            raise Failure(f"{path} has no slacks of {group}")
        late, early = slacks[(group, "max")], slacks[(group, "min")]
        if group in ("ingress", "reset", "scan_inputs"):
            figures[group] = (None if late is None else period - late, None if early is None else -early)
        else:
            figures[group] = (None if late is None else period - late, early)
    return figures


def check_ports(views, macro, out, threads):
    """Each corner's Liberty view against the flat block's timing at the ports."""
    period = None
    for line in need(views / f"{macro}_func.sdc").read_text().splitlines():
        match = re.match(r"create_clock\s.*-period\s+([0-9.]+)", line)
        if match:
            period = float(match.group(1))
    if period is None:
        raise Failure("no clock period in the written functional constraints")
    wrapper = out / f"{macro}_top.v"
    write_wrapper(views / f"{macro}.v", macro, wrapper)
    differences = []
    rows = []
    for corner in CORNERS:
        say(f"{corner}: port timing of the flat block and of {macro}_{corner}.lib")
        session("ports", out / f"ports_{corner}", threads, views=views, macro=macro, corner=corner)
        session("model", out / f"model_{corner}", threads, views=views, macro=macro, corner=corner, wrapper=wrapper)
        flat = port_figures(out / f"ports_{corner}.slacks", period)
        model = port_figures(out / f"model_{corner}.slacks", period)
        for group in GROUPS:
            for index, figure in enumerate(("setup" if group in ("ingress", "reset", "scan_inputs") else "max delay",
                                            "hold" if group in ("ingress", "reset", "scan_inputs") else "min delay")):
                block, view = flat[group][index], model[group][index]
                rows.append((corner, group, figure, block, view))
                if (block is None) != (view is None):
                    differences.append(f"{corner} {group} {figure}: timed in {'the block' if view is None else 'the view'} only")
                elif block is not None:
                    pessimism = PESSIMISTIC_SIGN[figure] * (view - block)
                    if pessimism < -PORT_PS:
                        differences.append(f"{corner} {group} {figure}: {view:.1f} ps in the Liberty view, {block:.1f} ps "
                                           f"in the flat block, optimistic by more than {PORT_PS:g} ps")
                    elif pessimism > PORT_PESSIMISM_PS:
                        differences.append(f"{corner} {group} {figure}: {view:.1f} ps in the Liberty view, {block:.1f} ps "
                                           f"in the flat block, pessimistic by more than {PORT_PESSIMISM_PS:g} ps")
                    elif pessimism > PORT_PS:
                        say(f"note: {corner} {group} {figure}: the Liberty view is {pessimism:.1f} ps pessimistic")

    def text(value):
        return "-" if value is None else f"{value:.1f}"
    print(f"{'corner':7}  {'ports':12}  {'figure':9}  {'block (ps)':>10}  {'view (ps)':>9}  {'difference':>10}")
    for corner, group, figure, block, view in rows:
        difference = "-" if block is None or view is None else f"{view - block:.1f}"
        print(f"{corner:7}  {group:12}  {figure:9}  {text(block):>10}  {text(view):>9}  {difference:>10}")
    return differences, [dict(zip(("corner", "ports", "figure", "block_ps", "view_ps"), row)) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "1067",
                        help="1067 for ntt_engine, 1200 for ntt_engine_1200 (default: GRADE in the environment)")
    parser.add_argument("--macro", help="the level's macro name (default: the grade's, ntt_engine or ntt_engine_1200)")
    parser.add_argument("--views", help="default: build/flow/views of the grade")
    parser.add_argument("--def", dest="layout", help="default: build/flow/final/ntt_engine.def of the grade")
    parser.add_argument("--report", help="default: the grade's sign-off report")
    parser.add_argument("--constraints", default=str(ROOT / "constraints/ntt_engine.sdc"))
    parser.add_argument("--out", help="default: build/own/views of the grade")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--checks", default="layout,flat,ports", help="a subset of layout, flat and ports")
    args = parser.parse_args()
    chosen = args.checks.split(",")
    if not chosen or not set(chosen) <= {"layout", "flat", "ports"}:
        raise Failure("--checks takes layout, flat and ports")
    if args.grade not in GRADES:
        raise Failure(f"the grade must be {' or '.join(GRADES)}, not {args.grade}")
    suffix = GRADES[args.grade]
    macro = args.macro or f"ntt_engine{suffix}"

    views = pathlib.Path(args.views or ROOT / f"build/flow{suffix}/views").resolve()
    for name in (f"{macro}.lef", f"{macro}.gds", f"{macro}.v", f"{macro}.spef", f"{macro}_func.sdc",
                 f"{macro}_shift.sdc") + tuple(f"{macro}_{corner}.lib" for corner in CORNERS):
        need(views / name)
    layout = need(args.layout or ROOT / f"build/flow{suffix}/final/ntt_engine.def").resolve()
    report = need(args.report or ROOT / f"build/signoff/{macro}/report.json").resolve()
    constraints = need(args.constraints).resolve()
    if not shutil.which("openroad"):
        raise Failure("openroad is not on PATH")
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        raise Failure("the klayout module is not installed for this Python")
    out = pathlib.Path(args.out or ROOT / f"build/own{suffix}/views").resolve()
    out.mkdir(parents=True, exist_ok=True)
    say(f"{macro} views {views}, layout {layout}, sign-off report {report}")

    differences = []
    summary = {}
    for name, check in (("layout", lambda: check_layout(views, macro, layout, out, args.threads)),
                        ("flat", lambda: check_flat(views, macro, constraints, report, out, args.threads)),
                        ("ports", lambda: check_ports(views, macro, out, args.threads))):
        if name not in chosen:
            say(f"{name}: not run")
            continue
        found, summary[name] = check()
        differences += found
    (out / "check_views.json").write_text(json.dumps({"summary": summary, "differences": differences}, indent=2) + "\n")

    for difference in differences:
        say(f"difference: {difference}")
    if differences:
        print(f"VIEWS FAIL: {len(differences)} differences beyond tolerance")
        return 1
    print(f"VIEWS PASS: {', '.join(chosen)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"VIEWS FAIL: {failure}")
        sys.exit(1)
