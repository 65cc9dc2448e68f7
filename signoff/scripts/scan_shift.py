#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CHAINS = 8
SPREAD = 1
GRADES = {"1067": "", "1200": "_1200"}
SIMULATE = os.environ.get("SIMULATE") or str(ROOT / "tools/simulate.sh")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
PORTS = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class Failure(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return the instances {name: (cell, {pin: net})}, the aliases of assign statements and the ports."""
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    instances = {}
    aliases = {}
    ports = {"input": set(), "output": set()}
    for statement in text.split(";"):
        match = PORTS.match(statement)
        if match:
            kind, high, low, name = match.groups()
            if high is None:
                ports[kind].add(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, aliases, ports


def is_scan_flop(cell):
    return cell.startswith("SDFH")


class Tracer:
    """Follow scan paths back from a net to a flop's QN or an input port."""

    def __init__(self, instances, aliases, ports):
        self.instances = instances
        self.aliases = aliases
        self.inputs = ports["input"]
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.enable = {}

    def is_enable(self, net):
        """True for scan_en and the buffers and inverter pairs that carry it."""
        if net not in self.enable:
            self.enable[net] = False
            source = self.source(net, through_and=False)
            self.enable[net] = source[0] == "port" and source[1] == "scan_en" and source[2] % 2 == 0
        return self.enable[net]

    def source(self, net, through_and=True):
        """Return (kind, name, inversions): kind is port, flop or a fault text."""
        inversions = 0
        for _ in range(256):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.inputs:
                return "port", net, inversions
            if net not in self.driver:
                return f"undriven net {net}", net, inversions
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if is_scan_flop(cell) and pin == "QN":
                return "flop", name, inversions
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            elif through_and and cell.startswith("AND2"):
                data = [pins[input] for input in ("A", "B") if not self.is_enable(pins[input])]
                if len(data) != 1:
                    return f"{name} ({cell}) is not gated by scan_en", net, inversions
                net = data[0]
            else:
                return f"{name} ({cell}) on the scan path", net, inversions
        return f"loop through {net}", net, inversions


def is_spare(name):
    return name.startswith("spare_")


def trace_chains(netlist, spares_off_chain=False):
    """Chain order, length and inversion of every chain, from scan_in[i] to scan_out[i]."""
    instances, aliases, ports = read_netlist(netlist)
    flops = [name for name, (cell, _) in instances.items()
             if is_scan_flop(cell) and not (spares_off_chain and is_spare(name))]
    if not flops:
        raise Failure(f"no scan flops in {netlist}")
    tracer = Tracer(instances, aliases, ports)

    # Find each flop's scan predecessor
    successors = {}
    faults = []
    for flop in flops:
        pins = instances[flop][1]
        if "SI" not in pins:
            faults.append(f"{flop}: SI unconnected")
            continue
        kind, name, inversions = tracer.source(pins["SI"])
        if kind not in ("flop", "port"):
            faults.append(f"{flop}: SI traces to {kind}")
            continue
        successors.setdefault(name, []).append((flop, inversions))

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "fault": None}
        chains.append(chain)
        output = f"scan_out[{index}]"
        if output not in ports["output"] or f"scan_in[{index}]" not in ports["input"]:
            chain["fault"] = "no scan port"
            continue
        kind, last, inversions = tracer.source(output)
        if kind != "flop":
            chain["fault"] = f"scan_out traces to {kind}"
            continue
        tail_inversions = inversions

        # Walk from scan_in to the flop that drives scan_out
        node = f"scan_in[{index}]"
        while True:
            following = successors.get(node, [])
            if len(following) != 1:
                chain["fault"] = f"{len(following)} successors after {node}"
                break
            flop, inversions = following[0]
            if flop in on_chain:
                chain["fault"] = f"{flop} reached twice"
                break
            on_chain.add(flop)
            chain["flops"].append(flop)
            chain["inversions"] += inversions + 1
            node = flop
            if flop == last:
                # A flop past the end of the chain would read this one's QN too
                extra = [name for name, _ in successors.get(flop, [])]
                if extra:
                    chain["fault"] = f"the last flop also feeds {extra[0]}"
                break
        chain["inversions"] += tail_inversions
    missing = len(flops) - len(on_chain)
    off_chain = sorted(name for name in flops if is_spare(name) and name not in on_chain)
    for name in off_chain[:10]:
        faults.append(f"spare flop {name} is on no whole chain")
    return chains, len(flops), missing, faults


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
    models.append(KIT / "verilog/stdcell/empty.v")
    return models


def sram_model():
    """The SRAM macro's simulation model that the level's settings name."""
    name = os.environ.get("SRAM_MODEL")
    if not name:
        raise Failure("SRAM_MODEL, the SRAM model of the level's settings, is unset")
    path = ROOT / name
    if not path.is_file():
        raise Failure(f"the SRAM model {path} is missing")
    return path


def simulate(netlist, chains, margin, seed, scratch, out, model):
    """Shift a random pattern through all chains at once and return scan_out of every cycle."""
    length = max(len(chain["flops"]) for chain in chains)
    cycles = length + margin
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = scratch / "pattern.hex"
    with open(pattern_file, "w") as stream:
        for bits in pattern:
            stream.write(f"{sum(bit << index for index, bit in enumerate(bits)):02x}\n")

    sources = kit_models(scratch / "models") + [model, netlist, ROOT / "signoff/scripts/scan_shift_tb.sv"]
    say(f"simulating the netlist with the kit's cell models ({len(sources)} files), "
        f"{cycles} cycles at 10 ns with scan_en at 1")
    with open(out / "shift.log", "w") as log:
        status = subprocess.run([SIMULATE, "--top", "scan_shift_tb", "--gates"] + [str(source) for source in sources]
                                + [f"+pattern={pattern_file.absolute()}", f"+cycles={cycles}"],
                                stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        raise Failure(f"the simulation ended with status {status}, see {out / 'shift.log'}")
    text = (out / "shift.log").read_text()
    if "SHIFT DONE" not in text:
        raise Failure(f"the shift run did not finish, see {out / 'shift.log'}")
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^shift (\d+) ([01xz]{8})$", text, re.M)}
    if len(samples) != cycles:
        raise Failure(f"{len(samples)} of {cycles} shift cycles printed")
    return pattern, [samples[cycle] for cycle in range(cycles)]


def judge(chain, pattern, samples):
    """Compare scan_out[i] with scan_in[i] delayed by the chain's length."""
    index = chain["index"]
    length = len(chain["flops"])
    inverted = chain["inversions"] % 2
    observed = [sample[CHAINS - 1 - index] for sample in samples]
    sent = [bits[index] for bits in pattern]
    compared = range(length, len(samples))
    unknown = sum(1 for cycle in compared if observed[cycle] not in "01")
    wrong = sum(1 for cycle in compared if observed[cycle] != str(sent[cycle - length] ^ inverted))
    if wrong == 0:
        return f"pass, {len(compared)} bits"

    # Name the delay and polarity that the chain does show, if any
    for delay in range(len(samples)):
        for polarity in (0, 1):
            window = range(delay, len(samples))
            if len(window) >= 32 and all(observed[cycle] == str(sent[cycle - delay] ^ polarity) for cycle in window):
                return (f"FAIL, {wrong} of {len(compared)} bits wrong; scan_out follows scan_in after {delay} cycles"
                        f"{', inverted' if polarity else ''}")
    return f"FAIL, {wrong} of {len(compared)} bits wrong, {unknown} unknown"


def bench_module(path, macro):
    """Give the netlist's module the name that the bench instantiates, ntt_engine."""
    text = path.read_text()
    text, count = re.subn(rf"^module {macro}\b", "module ntt_engine", text, count=1, flags=re.M)
    if count:
        path.write_text(text)
        say(f"module {macro} renamed to ntt_engine in the copy")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "1067",
                        help="1067 for ntt_engine, 1200 for ntt_engine_1200 (default: GRADE in the environment)")
    parser.add_argument("--macro", help="the level's macro name (default: the grade's, ntt_engine or ntt_engine_1200)")
    parser.add_argument("--netlist", help="default: the grade's netlist view")
    parser.add_argument("--out", help="default: build/own/scan of the grade")
    parser.add_argument("--scratch", help="default: build/own/work/scan of the grade")
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares-off-chain", action="store_true",
                        help="leave the spare flops out, for a base that keeps them off the chains (release 1.3)")
    args = parser.parse_args()
    if args.grade not in GRADES:
        raise Failure(f"the grade must be {' or '.join(GRADES)}, not {args.grade}")
    suffix = GRADES[args.grade]
    macro = args.macro or f"ntt_engine{suffix}"

    netlist = pathlib.Path(args.netlist or ROOT / f"build/flow{suffix}/views/{macro}.v").absolute()
    out = pathlib.Path(args.out or ROOT / f"build/own{suffix}/scan")
    scratch = pathlib.Path(args.scratch or ROOT / f"build/own{suffix}/work/scan")
    if not netlist.is_file():
        raise Failure(f"{netlist} is missing")
    if not os.access(SIMULATE, os.X_OK):
        raise Failure(f"the simulator wrapper {SIMULATE} is missing")
    model = sram_model()
    out.mkdir(parents=True, exist_ok=True)
    scratch.mkdir(parents=True, exist_ok=True)

    # Copy the netlist, so that tracing and simulation read the same one
    copy = scratch / "ntt_engine.v"
    shutil.copyfile(netlist, copy)
    say(f"netlist {netlist}, {copy.stat().st_size} bytes, copied to {copy}")
    if macro != "ntt_engine":
        bench_module(copy, macro)
    netlist = copy

    # Trace the chains in the netlist
    say("tracing the chains")
    chains, flop_count, missing, faults = trace_chains(netlist, args.spares_off_chain)
    for fault in faults[:10]:
        say(f"fault: {fault}")
    traced = [chain for chain in chains if chain["fault"] is None]
    spare_count = sum(1 for chain in traced for flop in chain["flops"] if is_spare(flop))
    say(f"{flop_count} scan flops, {flop_count - missing} on the {len(traced)} whole chains, {spare_count} of them spare"
        f"{' (spare flops left out)' if args.spares_off_chain else ''}")

    # Shift through the whole chains
    results = {}
    if traced:
        pattern, samples = simulate(netlist, traced, args.margin, args.seed, scratch, out, model)
        for chain in traced:
            results[chain["index"]] = judge(chain, pattern, samples)
    for chain in chains:
        if chain["fault"] is not None:
            results[chain["index"]] = f"FAIL, {chain['fault']}"

    print("chain  flops  spares  inverted  result")
    for chain in chains:
        inverted = "yes" if chain["inversions"] % 2 else "no"
        spares = [flop for flop in chain["flops"] if is_spare(flop)]
        print(f"{chain['index']:5d}  {len(chain['flops']):5d}  {len(spares):6d}  {inverted:>8}  {results[chain['index']]}")
    for chain in chains:
        spares = [flop for flop in chain["flops"] if is_spare(flop)]
        if spares:
            print(f"chain {chain['index']} shifts through the spare flops {' '.join(spares)}")
    summary = [{"chain": chain["index"], "flops": len(chain["flops"]), "inverted": bool(chain["inversions"] % 2),
                "result": results[chain["index"]], "first": chain["flops"][:1], "last": chain["flops"][-1:],
                "spares": [flop for flop in chain["flops"] if is_spare(flop)]}
               for chain in chains]
    (out / "scan_shift.json").write_text(json.dumps(summary, indent=2) + "\n")

    # Hold the whole chains within one flop of each other
    lengths = [len(chain["flops"]) for chain in traced]
    if lengths and max(lengths) - min(lengths) > SPREAD:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops, more than {SPREAD} apart")
        say(f"fault: {faults[-1]}")

    failed = [index for index, result in results.items() if not result.startswith("pass")]
    if missing:
        print(f"SCAN FAIL: {missing} scan flops on no whole chain")
        return 1
    if failed or faults:
        print(f"SCAN FAIL: chains {', '.join(map(str, sorted(failed))) or 'none'} failed, {len(faults)} faults")
        return 1
    print(f"SCAN PASS: {CHAINS} chains, {flop_count} flops, {spare_count} of them spare")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)
