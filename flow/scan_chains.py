#!/usr/bin/env python3
"""Scan chain order of the stitched netlist."""

import argparse
import csv
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class Failure(Exception):
    pass


def say(message):
    print(f"scan chains: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    cells = {}
    aliases = {}
    ports = {"input": set(), "output": set()}
    for statement in text.split(";"):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[direction].add(name)
            else:
                ports[direction].update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
            cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, aliases, ports


class Netlist:
    def __init__(self, path):
        self.cells, self.aliases, self.ports = read_netlist(path)
        self.driver = {}
        for name, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.enables = {}

    def is_flop(self, name):
        return self.cells[name][0].startswith("SDFH")

    def carries_enable(self, net):
        """True where net is scan_en through buffers and pairs of inverters."""
        if net not in self.enables:
            self.enables[net] = False
            kind, name, inversions = self.source(net, gates=False)
            self.enables[net] = kind == "port" and name == "scan_en" and inversions % 2 == 0
        return self.enables[net]

    def source(self, net, gates=True):
        """Follow net back to a flop's QN or an input port; return (kind, name, inversions)."""
        inversions = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net in self.ports["input"]:
                return "port", net, inversions
            if re.fullmatch(r"\d*'[bdh][0-9a-fxz_]+", net, re.I):
                return f"the constant {net}", net, inversions
            if net not in self.driver:
                return f"undriven net {net}", net, inversions
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if self.is_flop(name) and pin == "QN":
                return "flop", name, inversions
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            elif gates and cell.startswith("AND2"):
                # scan_out is held at 0 outside shift by an AND with scan_en
                data = [pins[pin] for pin in ("A", "B") if not self.carries_enable(pins[pin])]
                if len(data) != 1:
                    return f"{name} ({cell}) not gated by scan_en", net, inversions
                net = data[0]
            else:
                return f"{name} ({cell})", net, inversions
        return f"a loop through {net}", net, inversions


def trace(netlist):
    """Return the chains as lists of (flop, inverted), with scan_out's inversion, the spares off them and the faults."""
    flops = sorted(name for name in netlist.cells if netlist.is_flop(name))
    if not flops:
        raise Failure("no scan flops in the netlist")
    spares = {name for name in flops if name.startswith("spare_")}

    # Leave a spare flop off the chains only with its scan input tied low, as a
    # base stitched before the spares joined the chains has them
    faults = []
    off_chain = set()
    for spare in sorted(spares):
        kind, _, _ = netlist.source(netlist.cells[spare][1].get("SI", ""))
        if re.search(r"\(TIELO\w+\)$", kind) or kind == "the constant 1'b0":
            off_chain.add(spare)
    flops = [name for name in flops if name not in off_chain]

    # Find each flop's scan predecessor
    following = {}
    for flop in flops:
        pins = netlist.cells[flop][1]
        if "SI" not in pins:
            faults.append(f"{flop} has no SI connection")
            continue
        kind, name, inversions = netlist.source(pins["SI"])
        if kind not in ("flop", "port"):
            faults.append(f"{flop}: SI comes from {kind}")
            continue
        following.setdefault(name, []).append((flop, inversions))

    indices = sorted(int(match.group(1)) for match in map(re.compile(r"scan_in\[(\d+)\]").fullmatch, netlist.ports["input"])
                     if match)
    if not indices:
        raise Failure("no scan_in ports in the netlist")
    chains = {}
    placed = set()
    for index in indices:
        output = f"scan_out[{index}]"
        if output not in netlist.ports["output"]:
            faults.append(f"chain {index}: no {output} port")
            continue
        kind, last, tail = netlist.source(output)
        if kind != "flop":
            faults.append(f"chain {index}: {output} comes from {kind}")
            continue

        # Walk from scan_in to the flop that drives scan_out
        chain = []
        node = f"scan_in[{index}]"
        parity = 0
        while True:
            successors = following.get(node, [])
            if len(successors) != 1:
                faults.append(f"chain {index}: {len(successors)} flops follow {node}, so it never reaches {output}")
                chain = None
                break
            flop, inversions = successors[0]
            if flop in placed:
                faults.append(f"chain {index}: {flop} is reached twice")
                chain = None
                break
            placed.add(flop)
            parity ^= inversions % 2
            chain.append((flop, parity))
            parity ^= 1
            node = flop
            if flop == last:
                break
        if chain is not None:
            chains[index] = (chain, parity ^ (tail % 2))
    missing = len(flops) - len(placed)
    if missing:
        faults.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return chains, len(flops), spares, sorted(off_chain), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    netlist_path = pathlib.Path(args.netlist)
    out = pathlib.Path(args.out)
    out.unlink(missing_ok=True)
    if not netlist_path.is_file():
        raise Failure(f"{netlist_path} is missing")
    say(f"tracing {netlist_path}")
    chains, flops, spares, off_chain, faults = trace(Netlist(netlist_path))
    for fault in faults:
        say(f"fault: {fault}")
    if faults:
        raise Failure(f"{len(faults)} faults, {args.out} not written")

    # Write one row a flop from scan_in, then one for scan_out
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["chain", "position", "instance", "inverted", "spare"])
        for index, (chain, inverted) in sorted(chains.items()):
            for position, (flop, parity) in enumerate(chain, 1):
                writer.writerow([index, position, flop, parity, int(flop in spares)])
            writer.writerow([index, len(chain) + 1, f"scan_out[{index}]", inverted, ""])
            on_chain = sum(1 for flop, _ in chain if flop in spares)
            say(f"chain {index}: {len(chain)} flops, {on_chain} of them spare, "
                f"scan_out {'inverted' if inverted else 'not inverted'}")
        for spare in off_chain:
            writer.writerow(["none", "", spare, "", 1])
    say(f"{len(chains)} chains, {flops} flops, {len(spares) - len(off_chain)} spare flops on the chains "
        f"and {len(off_chain)} off them with SI tied low, written to {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan chains: FAIL: {failure}")
        sys.exit(1)
