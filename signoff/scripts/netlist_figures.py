#!/usr/bin/env python3
"""Gated-flop share and SLVT share of a mapped netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+)|[^)\s]*)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} for every cell instance of the top module."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if pins:
            instances[name] = (cell, pins)
    return instances


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV", "CLKBUF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=92.0)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    if not instances:
        print("FAIL: no cell instances read")
        return 1

    # index the driver of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        if is_clock_gate(cell):
            driver[pins.get("GCLK")] = (name, cell)
        elif is_repeater(cell) and "Y" in pins:
            driver[pins["Y"]] = (name, cell)

    # follow each flop's clock back through repeaters to a clock gate or the port
    flops = 0
    gated = 0
    for name, (cell, pins) in instances.items():
        if not is_flop(cell):
            continue
        flops += 1
        net = pins.get("CLK")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            source_cell = source[1]
            if is_clock_gate(source_cell):
                gated += 1
                break
            net = instances[source[0]][1].get("A")

    cells = [cell for cell, _ in instances.values() if cell.endswith(("_R", "_L", "_SL")) and not cell.startswith(PHYSICAL)]
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    if flops == 0 or not cells:
        print("FAIL: no flops or no standard cells found")
        return 1

    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * slvt / len(cells)
    print(f"flops {flops}, behind a clock gate {gated}: {gated_pct:.1f}% (at least {args.min_gated_pct}%)")
    print(f"standard cells {len(cells)}, SLVT {slvt}: {slvt_pct:.1f}% (at most {args.max_slvt_pct}%)")

    # count SLVT cells by unit; flow-made buffers and the clock tree have no unit
    units = {}
    for name, (cell, _) in instances.items():
        if not cell.endswith(("_R", "_L", "_SL")) or cell.startswith(PHYSICAL):
            continue
        unit = name.lstrip("\\").split(".")[0]
        unit = re.sub(r"\[\d+\]$", "[*]", unit) if "." in name else "(no unit)"
        total, fast = units.get(unit, (0, 0))
        units[unit] = (total + 1, fast + cell.endswith("_SL"))
    for unit, (total, fast) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  SLVT {fast:6d} of {total:6d} cells ({100.0 * fast / total:5.1f}%) in {unit}")
    failed = []
    if gated_pct < args.min_gated_pct:
        failed.append("gated share")
    if slvt_pct > args.max_slvt_pct:
        failed.append("SLVT share")
    print("FAIL: " + ", ".join(failed) if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
