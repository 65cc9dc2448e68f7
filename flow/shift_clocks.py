#!/usr/bin/env python3
"""Clocked endpoints of sign-off and of the flow's sessions, by mode and corner"""

import argparse
import os

from hold_compare import endpoint_class, fail

ENDPOINTS = ("flop D", "flop SI", "SRAM input", "clock-gate enable", "scan enable", "output port", "other")
CLOCK_PINS = ("flop clock", "SRAM clock")


def clock_class(pin):
    return "SRAM clock" if pin.endswith("/clk") else "flop clock"


class Column:
    def __init__(self, name, mode=None, corner=None):
        self.name = name
        self.mode = mode
        self.corner = corner
        self.keys = set()
        self.endpoints = dict.fromkeys(ENDPOINTS, 0)
        self.clocks = {group: [0, 0] for group in CLOCK_PINS}
        self.worst = None
        self.below = 0

    def add_endpoint(self, pin, role, slack, margin):
        self.keys.add((pin, role))
        self.endpoints[endpoint_class(pin)] += 1
        self.worst = slack if self.worst is None else min(self.worst, slack)
        self.below += slack < margin

    def add_clock(self, pin, clocked):
        counts = self.clocks[clock_class(pin)]
        counts[0] += clocked
        counts[1] += 1


def read_signoff(folder, mode, corner, margin):
    path = os.path.join(folder, mode, corner, "sta.tsv")
    column = Column(f"sign-off {mode} {corner}", mode, corner)
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    fail(f"{path}:{number}: expected 7 fields in a slack line")
                column.add_endpoint(fields[5], fields[2], float(fields[4]) * 1000.0, margin)
            elif fields[0] == "register":
                if len(fields) < 5 or fields[4] not in ("0", "1"):
                    fail(f"{path}:{number}: cannot read the register line")
                column.add_clock(fields[1], fields[4] == "1")
    if not ended:
        fail(f"{path} has no end record, so sign-off's timing did not finish")
    return [column]


def read_flow(name, path, margin):
    columns = {}
    clocks = Column(name)
    mode = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                words = line.replace(",", "").split()
                if "mode" in words:
                    mode = words[words.index("mode") + 1]
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 3 and fields[2] in ("0", "1"):
                clocks.add_clock(fields[1], fields[2] == "1")
            elif fields[0] == "end" and len(fields) == 6:
                _, stage, corner, role, pin, slack = fields
                key = (stage, corner)
                if key not in columns:
                    suffix = {"before": "", "after": " repaired", "restored": " back in func"}.get(stage)
                    if suffix is None:
                        fail(f"{path}:{number}: unknown stage {stage}")
                    columns[key] = Column(f"{name} {corner}{suffix}", "func" if stage == "restored" else mode,
                                          {"slow": "SS", "fast": "FF"}.get(corner))
                columns[key].add_endpoint(pin, role, float(slack), margin)
            else:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    if mode is None:
        fail(f"{path} names no mode in its header")
    if not columns or not sum(total for _, total in clocks.clocks.values()):
        fail(f"{path} holds no endpoints or no clock pins")
    for column in columns.values():
        column.clocks = clocks.clocks
    return list(columns.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--margin", type=float, default=12.0, help="count hold endpoints under this slack (ps)")
    parser.add_argument("sessions", nargs="*", metavar="NAME=TSV", help="a session written by shift_clocks.tcl")
    arguments = parser.parse_args()

    columns = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            columns += read_signoff(arguments.signoff, mode, corner, arguments.margin)
    for item in arguments.sessions:
        name, _, path = item.partition("=")
        if not path:
            fail(f"session {item!r} must be NAME=TSV")
        columns += read_flow(name, path, arguments.margin)

    # Print a row a source
    signoff = {(column.mode, column.corner): column for column in columns[:4]}
    titles = ("D", "SI", "SRAM", "ENA", "SE", "port", "other", "total", "flop CLK", "SRAM clk", "worst",
              f"<{arguments.margin:g}", "differ")
    width = max(len(column.name) for column in columns) + 2
    print(f"{'hold endpoints and clock pins reached':<{width}}" + "".join(f"{title:>10}" for title in titles))
    for column in columns:
        counts = [column.endpoints[group] for group in ENDPOINTS] + [sum(column.endpoints.values())]
        reached = [f"{column.clocks[group][0]}/{column.clocks[group][1]}" for group in CLOCK_PINS]
        print(f"{column.name:<{width}}" + "".join(f"{count:>10}" for count in counts)
              + "".join(f"{text:>10}" for text in reached) + f"{column.worst:>10.1f}{column.below:>10}", end="")
        reference = signoff.get((column.mode, column.corner))
        print(f"{len(column.keys ^ reference.keys):>10}" if reference else f"{'-':>10}")

if __name__ == "__main__":
    main()
