#!/usr/bin/env python3
"""Spare-cell mapping of a changed cone."""

import argparse
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import OUTPUT_PINS, Failure, Netlist, library_functions, structure, truth_tables  # noqa: E402

# Spare kinds: input pins and output function
KINDS = {
    "inv": (["A"], lambda a: ~a),
    "nand2": (["A", "B"], lambda a, b: ~(a & b)),
    "nor2": (["A", "B"], lambda a, b: ~(a | b)),
    "and2": (["A", "B"], lambda a, b: a & b),
    "or2": (["A", "B"], lambda a, b: a | b),
    "xor2": (["A", "B"], lambda a, b: a ^ b),
    "aoi21": (["A1", "A2", "B"], lambda a1, a2, b: ~((a1 & a2) | b)),
    "oai21": (["A1", "A2", "B"], lambda a1, a2, b: ~((a1 | a2) & b)),
    "ao22": (["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}
PAIR_KINDS = ["nand2", "nor2", "and2", "or2", "xor2"]
SLVT_KINDS = {"inv", "nand2", "and2", "ao22"}
MAX_GATES = 4
MAX_FIRST = 3000
SLVT_PREFERENCE_UM = 15.0
MAX_CANDIDATES = 600
UPPER = re.compile(r"\bM[5-9]\b|\bVIA(45|56|67|78|89)")


def say(message):
    print(f"eco map: {message}", flush=True)


class Tables:
    """Truth tables as rows of 64-bit words, one row per signal."""

    def __init__(self, rows):
        self.words = max(1, (rows + 63) // 64)
        self.full = self.pack((1 << rows) - 1)

    def pack(self, value):
        return numpy.array([(value >> (64 * word)) & 0xFFFFFFFFFFFFFFFF for word in range(self.words)], dtype=numpy.uint64)


class Solver:
    """Networks of spare kinds over a pool of existing signals, fewest gates first.

    A signal of cost 0 is a pool net, of cost 1 a single gate over pool nets.
    Wider networks are found top-down: the required function of one input
    follows from the other input and the gate, with don't-cares kept.
    """

    def __init__(self, tables, pool):
        self.tables = tables
        full = tables.full
        names, values = [], []
        for name, value in pool:
            names.append(("net", name))
            values.append(value)
        base = len(names)
        for first in range(base):
            values.append(~values[first] & full)
            names.append(("gate", "inv", [first]))
        for first in range(base):
            for second in range(first + 1, base):
                for kind in PAIR_KINDS:
                    values.append(KINDS[kind][1](values[first], values[second]) & full)
                    names.append(("gate", kind, [first, second]))
        self.recipes = names
        self.values = numpy.array(values, dtype=numpy.uint64).reshape(len(values), tables.words)
        self.cost = numpy.array([0] * base + [1] * (len(values) - base))
        self.base = base
        self.memo = {}

    def matches(self, on, off, cost):
        fits = ~((self.values & off).any(axis=1)) & ~((on & ~self.values).any(axis=1)) & (self.cost <= cost)
        return numpy.flatnonzero(fits)

    def tree(self, index):
        recipe = self.recipes[index]
        if recipe[0] == "net":
            return recipe
        return ("gate", recipe[1], [self.tree(child) for child in recipe[2]])

    def pairs(self, on, off, kind, budget):
        """Two table signals under one gate, within budget gates in all."""
        limit = budget - 1
        values, cost = self.values, self.cost
        if kind in ("nand2", "nor2"):
            on, off = off, on
            kind = "and2" if kind == "nand2" else "or2"
        care = on | off
        for first_cost in range(0, limit // 2 + 1):
            firsts = numpy.flatnonzero(cost == first_cost)
            rest = numpy.flatnonzero((cost >= first_cost) & (cost <= limit - first_cost))
            if kind == "and2":
                firsts = firsts[~((on & ~values[firsts]).any(axis=1))]
            elif kind == "or2":
                firsts = firsts[~((values[firsts] & off).any(axis=1))]
            for first in firsts[:MAX_FIRST]:
                value = values[first]
                if kind == "and2":
                    fits = ~((on & ~values[rest]).any(axis=1)) & ~((values[rest] & value & off).any(axis=1))
                elif kind == "or2":
                    fits = ~((values[rest] & off).any(axis=1)) & ~((on & ~(values[rest] | value)).any(axis=1))
                else:
                    fits = ~((((values[rest] ^ value) ^ on) & care).any(axis=1))
                hits = rest[fits]
                if len(hits):
                    return first, hits[0]
        return None

    def solve(self, on, off, budget):
        key = (on.tobytes(), off.tobytes(), budget)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        found = None

        # Take an existing net or a single gate
        hits = self.matches(on, off, min(budget, 1))
        if len(hits):
            found = self.tree(hits[numpy.argmin(self.cost[hits])])

        # Put one gate over two table signals
        if found is None and budget >= 2:
            for kind in PAIR_KINDS:
                pair = self.pairs(on, off, kind, budget)
                if pair:
                    first, second = pair
                    found = ("gate", kind, [self.tree(first), self.tree(second)])
                    break

        # Put an AOI21, OAI21 or AO22 over a pool net and two table signals
        # AO22 takes the pool net on both of its B inputs.
        if found is None and budget >= 2:
            for kind in ("aoi21", "oai21", "ao22"):
                for first in range(self.base):
                    value = self.values[first]
                    if kind == "aoi21":
                        if (on & value).any():
                            continue
                        pair = self.pairs(off & ~value, on & ~value, "and2", budget)
                    elif kind == "ao22":
                        if (off & value).any():
                            continue
                        pair = self.pairs(on & ~value, off & ~value, "and2", budget)
                    else:
                        if (off & ~value).any():
                            continue
                        pair = self.pairs(off & value, on & value, "or2", budget)
                    if pair:
                        found = ("gate", kind, [self.tree(pair[0]), self.tree(pair[1]), self.tree(first)]
                                 + ([self.tree(first)] if kind == "ao22" else []))
                        break
                if found is not None:
                    break

        # Invert a narrower network
        if found is None and budget >= 2:
            inner = self.solve(off, on, budget - 1)
            if inner is not None and not (inner[0] == "gate" and inner[1] == "inv"):
                found = ("gate", "inv", [inner])

        # Put a gate over a pool net and a narrower network
        if found is None and budget >= 3:
            full = self.tables.full
            for kind in PAIR_KINDS:
                for first in range(self.base):
                    value = self.values[first]
                    if kind in ("and2", "nand2"):
                        high, low = (on, off) if kind == "and2" else (off, on)
                        if (high & ~value).any():
                            continue
                        sub_on, sub_off = high, low & value
                    elif kind in ("or2", "nor2"):
                        high, low = (on, off) if kind == "or2" else (off, on)
                        if (value & low).any():
                            continue
                        sub_on, sub_off = high & ~value & full, low
                    else:
                        sub_on = (on & ~value & full) | (off & value)
                        sub_off = (on & value) | (off & ~value & full)
                    if not (sub_on.any() and sub_off.any()):
                        continue
                    inner = self.solve(sub_on, sub_off, budget - 1)
                    if inner is not None:
                        found = ("gate", kind, [self.tree(first), inner])
                        break
                if found is not None:
                    break
        self.memo[key] = found
        return found


def gates_of(tree):
    if tree[0] == "net":
        return 0
    return 1 + sum(gates_of(child) for child in tree[2])


def nets_of(tree):
    if tree[0] == "net":
        return {tree[1]}
    return set().union(*(nets_of(child) for child in tree[2]))


def fuse(tree):
    """Fold an AND2 or OR2 under a NOR2 or NAND2 into AOI21 or OAI21, and two
    AND2 under an OR2 into AO22, where the inner gate has no other load."""
    if tree[0] == "net":
        return tree
    kind, children = tree[1], [fuse(child) for child in tree[2]]
    inner = {"nor2": "and2", "nand2": "or2"}.get(kind)
    if inner:
        for index in (0, 1):
            child, other = children[index], children[1 - index]
            if child[0] == "gate" and child[1] == inner:
                return ("gate", "aoi21" if kind == "nor2" else "oai21", [child[2][0], child[2][1], other])
    if kind == "or2" and all(child[0] == "gate" and child[1] == "and2" for child in children):
        return ("gate", "ao22", [children[0][2][0], children[0][2][1], children[1][2][0], children[1][2][1]])
    return ("gate", kind, children)


class Layout:
    """Places, sizes and upper wiring of the routed block, from its DEF and the kit's LEFs."""

    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for path in lef_paths:
            macro = None
            for line in open(path):
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    self.sizes[macro] = (float(match.group(1)), float(match.group(2)))
        self.places = {}
        self.ports = {}
        self.upper = set()
        section = None
        net = None
        with open(def_path) as stream:
            for line in stream:
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        width, height = self.sizes.get(match.group(2), (0.0, 0.0))
                        self.places[name] = (int(match.group(3)) / 1000 + width / 2, int(match.group(4)) / 1000 + height / 2)
                elif section == "PINS":
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        net = match.group(1).replace("\\", "")
                    match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match and net:
                        self.ports[net] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
                elif section == "NETS":
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        net = match.group(1).replace("\\", "")
                    elif net and UPPER.search(line):
                        self.upper.add(net)
        if not self.places:
            raise Failure(f"no placed components in {def_path}")


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the RTL that the routed block holds")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed block")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed block")
    parser.add_argument("--scope", required=True, action="append", help="instance whose RTL changed")
    parser.add_argument("--out", required=True, help="mapping to write, as JSON, with a Tcl list beside it")
    parser.add_argument("--prefix", default="eco_map", help="name of the new nets, before their number")
    parser.add_argument("--slack", help="sign-off timing facts (sta.tsv) of the routed block at the slow corner")
    parser.add_argument("--slack-margin", type=float, default=0.030,
                        help="setup slack in ns that must stay after the new gates, below which SLVT spares are taken")
    parser.add_argument("--gate-delay", type=float, default=0.030, help="delay in ns counted for each new gate")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lefs", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()
    tcl_path = os.path.splitext(arguments.out)[0] + ".tcl"
    for path in (arguments.out, tcl_path):
        if os.path.exists(path):
            os.unlink(path)

    # Read the libraries, the netlists and the layout
    functions = library_functions(arguments.libraries)
    base = Netlist(arguments.base, functions)
    patched = Netlist(arguments.patched, functions)
    layout = Netlist(arguments.layout, functions)
    say(f"netlists: base {len(base.cells)} cells, patched {len(patched.cells)}, layout {len(layout.cells)}")
    lefs = sorted(os.path.join(arguments.lefs, name) for name in os.listdir(arguments.lefs)
                  if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_\w+\.lef$", name))
    places = Layout(arguments.def_path, lefs)
    say(f"layout: {len(places.places)} components, {len(places.upper)} nets with wiring above M4")

    # Compare the registers
    base_structure = structure(base)
    patched_structure = structure(patched)
    removed = sorted(set(base_structure) - set(patched_structure))
    if removed:
        raise Failure(f"{len(removed)} registers removed ({' '.join(removed[:3])}), which a spare mapping cannot do")
    added = sorted(set(patched_structure) - set(base_structure))
    for register in added:
        if not register.startswith(tuple(f"{scope}." for scope in arguments.scope)):
            raise Failure(f"added register {register} is outside {' '.join(arguments.scope)}")
    say(f"{len(added)} registers added: {' '.join(added) or 'none'}")
    prefixes = tuple(f"{scope}." for scope in arguments.scope)
    added_leaves = {f"{register}/{pin}" for register in added for pin in patched.cells[register][1] if pin in OUTPUT_PINS}
    differing = sorted(name for name in base_structure if base_structure[name] != patched_structure[name])
    changed = []
    for register in differing:
        for netlist in (base, patched):
            leaves, gates = set(), set()
            netlist.cone(netlist.cells[register][1]["D"], leaves, gates)
            if register.startswith(prefixes) or any(name.startswith(prefixes) for name in gates) \
                    or any(leaf.startswith(prefixes) for leaf in leaves):
                changed.append(register)
                break
    say(f"{len(differing)} registers differ in structure, {len(changed)} with logic of {' '.join(arguments.scope)}")

    # Keep those whose next state really changed
    targets = {}
    for register in changed:
        if register not in layout.cells or not layout.is_register(register):
            raise Failure(f"register {register} is not in the routed netlist")
        leaves, gates = set(), set()
        for netlist in (base, patched, layout):
            netlist.cone(netlist.cells[register][1]["D"], leaves, gates)
        values, mask = truth_tables(leaves)
        before = base.evaluate(base.cells[register][1]["D"], values, mask)
        after = patched.evaluate(patched.cells[register][1]["D"], values, mask)
        if layout.evaluate(layout.cells[register][1]["D"], values, mask) != before:
            raise Failure(f"{register}: the routed netlist does not compute the base function")
        if before != after:
            if len(leaves) > 20:
                raise Failure(f"{register}: {len(leaves)} leaves, more than a mapping is searched over")
            targets[register] = (sorted(leaves), after)
            say(f"{register}: next state changes, {len(leaves)} leaves")
    if not targets and not added:
        raise Failure("the patched netlist changes no register")

    # Read the setup slack of each endpoint
    slacks = {}
    if arguments.slack:
        for line in open(arguments.slack):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                endpoint = fields[5].rsplit("/", 1)[0]
                slacks[endpoint] = min(float(fields[4]), slacks.get(endpoint, float("inf")))
        if not slacks:
            raise Failure(f"no setup slack in {arguments.slack}")

    def net_of(leaf):
        if leaf in layout.inputs:
            return leaf
        instance, pin = leaf.rsplit("/", 1)
        if instance not in layout.cells or pin not in layout.cells[instance][1]:
            raise Failure(f"leaf {leaf} is not in the routed netlist")
        return layout.cells[instance][1][pin]

    def pins_of(net):
        points = []
        if net in places.ports:
            points.append(places.ports[net])
        driver = layout.driver.get(net)
        for name, _ in ([driver] if driver else []) + layout.loads.get(net, []):
            if name in places.places:
                points.append(places.places[name])
        return points

    def reach(net, point):
        points = pins_of(net)
        return min(distance(point, other) for other in points) if points else 0.0

    def candidates(register, leaves, exclude_gate):
        """Nets of the routed block whose function lies within the leaves, near the cone."""
        leaf_set = set(leaves)
        found = []
        seen = set()
        frontier = [net_of(leaf) for leaf in leaves if leaf not in added_leaves]
        cone_leaves, cone_gates = set(), set()
        layout.cone(layout.cells[register][1]["D"], cone_leaves, cone_gates)
        frontier += [net for gate in sorted(cone_gates) for pin, net in sorted(layout.cells[gate][1].items())
                     if pin in OUTPUT_PINS]
        frontier += [net for name, (master, pins) in sorted(layout.cells.items())
                     if name.startswith(prefixes) and not layout.is_leaf_cell(master)
                     for pin, net in sorted(pins.items()) if pin in OUTPUT_PINS]
        for depth in range(3):
            following = []
            for net in frontier:
                net = layout.resolve(net)
                if net in seen or len(found) >= MAX_CANDIDATES:
                    continue
                seen.add(net)
                net_leaves, net_gates = set(), set()
                layout.cone(net, net_leaves, net_gates)
                if not net_leaves <= leaf_set or exclude_gate in net_gates:
                    continue
                if layout.source(net)[0] == "constant":
                    continue
                found.append(net)
                for load, pin in layout.loads.get(net, []):
                    if not layout.is_leaf_cell(layout.cells[load][0]):
                        following += [out for out_pin, out in sorted(layout.cells[load][1].items()) if out_pin in OUTPUT_PINS]
            frontier = following
        return found

    # Spares on hand: a gate whose output is open and a flop whose D is tied
    spares = {}
    for name, (master, pins) in sorted(layout.cells.items()):
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if not match or match.group(2) in ("tie_low", "tie_high"):
            continue
        kind = match.group(2)
        if kind == "flop":
            if layout.source(pins.get("D", ""))[0] != "constant":
                continue
        elif any(pin in OUTPUT_PINS for pin in pins):
            continue
        if name not in places.places:
            raise Failure(f"spare {name} has no place in the DEF")
        spares.setdefault(kind, []).append(name)
    say("spares on hand: " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(spares.items())))
    taken = set()

    def tie_net(spare):
        group = re.match(r"(spare_\d+)_", spare).group(1)
        tie = f"{group}_tie_low"
        if tie not in layout.cells:
            raise Failure(f"{spare}: no {tie} in the routed netlist")
        return layout.cells[tie][1].get("L") or next(net for pin, net in layout.cells[tie][1].items() if pin in OUTPUT_PINS)

    # Map each added register onto a spare flop, and find what feeds its D
    # Either polarity serves at D, because the flop's QN is handed to the cone
    # as a signal of known function over the register's own output.
    flops = {}
    for register in added:
        master, pins = patched.cells[register]
        if not master.startswith(("DFF", "SDF")) or set(pins) - {"CLK", "D", "QN", "SE", "SI"}:
            raise Failure(f"added register {register} ({master}) is not a plain flop with QN, which a spare SDFHx1 is")
        leaves, gates = set(), set()
        patched.cone(pins["D"], leaves, gates)
        if leaves & added_leaves:
            raise Failure(f"added register {register} takes another added register, which is not mapped")
        leaves = sorted(leaves)
        values, mask = truth_tables(leaves)
        tables = Tables(mask.bit_length())
        following = patched.evaluate(pins["D"], values, mask)
        pool_nets = [net for net in candidates_flat(layout, leaves, net_of, places)]
        pool = [(net, tables.pack(layout.evaluate(net, values, mask))) for net in pool_nets]
        solver = Solver(tables, pool)
        options = []
        for polarity, wanted in ((1, following), (0, ~following & mask)):
            for budget in range(MAX_GATES + 1):
                tree = solver.solve(tables.pack(wanted), tables.pack(~wanted & mask), budget)
                if tree is not None:
                    options.append((gates_of(tree), -polarity, polarity, fuse(tree)))
                    break
        if not options:
            raise Failure(f"{register}: no network of spare kinds gives its next state")
        flops[register] = {"leaves": leaves, "options": sorted(options, key=lambda item: item[:2]), "pins": pins}
        ways = [f"{count} gates at {'the same' if polarity else 'inverted'} polarity" for count, _, polarity, _ in options]
        say(f"{register}: D from {' or '.join(ways)}")

    # Find each changed register's cheapest edit
    # Every input pin of a gate whose output reaches no other endpoint is
    # tried, and the D pin itself. The required function at a pin is known
    # where forcing it 0 or 1 decides the register, and free elsewhere. Nets
    # with wiring above M4 are offered only when no network serves without them.
    plans = {}
    for register, (leaves, target) in sorted(targets.items()):
        values, mask = truth_tables(leaves)
        tables = Tables(mask.bit_length())
        d_net = layout.cells[register][1]["D"]
        order = [(register, "D")]
        stack, seen = [d_net], set()
        while stack:
            net = stack.pop(0)
            kind = layout.source(net)
            if kind[0] != "gate" or kind[1] in seen:
                continue
            seen.add(kind[1])
            reached = layout.fanout_registers(kind[1])
            if {item[:2] for item in reached} != {("register", f"{register}/D")}:
                continue
            for pin, input_net in sorted(layout.cells[kind[1]][1].items()):
                if pin not in OUTPUT_PINS:
                    order.append((kind[1], pin))
                    stack.append(input_net)
        polarities = [None]
        if any(f"{added_register}/QN" in values for added_register in flops):
            polarities = sorted({option[2] for flop in flops.values() for option in flop["options"]}, reverse=True)
        points = []
        for instance, pin in order:
            if instance == register:
                on, off, exclude = target, ~target & mask, None
            else:
                zero = ~(layout.evaluate(d_net, values, mask, {(instance, pin): 0}) ^ target) & mask
                one = ~(layout.evaluate(d_net, values, mask, {(instance, pin): 1}) ^ target) & mask
                if (zero | one) != mask:
                    continue
                on, off, exclude = one & ~zero, zero & ~one, instance
            here = places.places[instance]
            nets = candidates(register, [leaf for leaf in leaves if leaf not in added_leaves], exclude)
            nets = sorted(nets, key=lambda net: (reach(net, here), net))
            for polarity in polarities:
                pool = []
                for added_register, flop in sorted(flops.items()):
                    leaf = f"{added_register}/QN"
                    if leaf in values:
                        pool.append((f"@{added_register}", values[leaf] if polarity else ~values[leaf] & mask))
                pool += [(net, layout.evaluate(net, values, mask)) for net in nets]
                distinct, kept = set(), []
                for name, value in pool:
                    if value not in distinct:
                        distinct.add(value)
                        kept.append((name, value))
                points.append((instance, pin, polarity, tables.pack(on), tables.pack(off), kept))
        say(f"{register}: {len(points)} places to edit, pools of {min(len(point[5]) for point in points)} to "
            f"{max(len(point[5]) for point in points)} distinct functions")
        best = None
        for upper_allowed in (False, True):
            solvers = []
            for instance, pin, polarity, on, off, pool in points:
                chosen = [(name, tables.pack(value)) for name, value in pool
                          if upper_allowed or name.startswith("@") or name not in places.upper]
                solvers.append(Solver(tables, chosen))
            for budget in range(MAX_GATES + 1):
                for (instance, pin, polarity, on, off, pool), solver in zip(points, solvers):
                    tree = solver.solve(on, off, budget)
                    if tree is None:
                        continue
                    tree = fuse(tree)
                    flop_gates = sum(next(option[0] for option in flop["options"] if option[2] == polarity)
                                     for added_register, flop in flops.items() if f"@{added_register}" in nets_of(tree))
                    key = gates_of(tree) + flop_gates
                    if best is None or key < best[0]:
                        best = (key, upper_allowed, instance, pin, tree, polarity)
                if best is not None:
                    break
            if best is not None:
                break
        if best is None:
            raise Failure(f"{register}: no network of up to {MAX_GATES} spare gates gives the patched function")
        total, uses_upper, instance, pin, tree, polarity = best
        old_net = d_net if instance == register else layout.cells[instance][1][pin]
        plans[register] = {"instance": instance, "pin": pin, "old_net": old_net, "tree": tree, "polarity": polarity,
                           "leaves": leaves, "target": target}
        say(f"{register}: {total} gates, edited at {instance}/{pin} (was {old_net})"
            + (", taking a net with wiring above M4" if uses_upper else ""))
        if tree[0] == "net" and not tree[1].startswith("@"):
            say(f"{register}: a move of one pin to {tree[1]} serves, and needs no spare gate")

    # Assign each gate to a spare of its kind, nearest first
    # A gate is placed from the output down: its load (the edited pin or the
    # spare above) and its existing input nets are known, the spares below it
    # are not yet.
    gates = []
    flop_spares = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"{arguments.prefix}_{counter[0]}"

    def anchor(tree, here):
        """Where the existing nets under a new gate lie, as one point."""
        points = [min(pins_of(net), key=lambda point: distance(point, here)) for net in sorted(nets_of(tree))
                  if not net.startswith("@") and pins_of(net)]
        if not points:
            return here
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def place_tree(tree, load_point, slvt):
        kind, children = tree[1], tree[2]
        names = sorted(spares.get(kind, []) + (spares.get(f"{kind}_slvt", []) if slvt and kind in SLVT_KINDS else []))
        names = [name for name in names if name not in taken]
        if not names:
            raise Failure(f"no {kind} spare left")
        fixed = [child[1] for child in children if child[0] == "net" and not child[1].startswith("@")]
        below = [anchor(child, load_point) for child in children if child[0] == "gate"]

        def cost(name):
            here = places.places[name]
            penalty = SLVT_PREFERENCE_UM if slvt and kind in SLVT_KINDS and not name.endswith("_slvt") else 0.0
            return (distance(here, load_point) + sum(reach(net, here) for net in fixed)
                    + sum(distance(here, point) for point in below) + penalty, name)
        chosen = min(names, key=cost)
        taken.add(chosen)
        here = places.places[chosen]
        output = new_net()
        inputs = {}
        for pin, child in zip(KINDS[kind][0], children):
            if child[0] == "net":
                inputs[pin] = child[1]
            else:
                inputs[pin] = place_tree(child, here, slvt)
        gates.append({"spare": chosen, "master": layout.cells[chosen][0], "kind": kind, "inputs": inputs, "output": output,
                      "place_um": here, "load_um": round(distance(here, load_point), 2),
                      "input_um": {pin: round(reach(net, here), 2) for pin, net in inputs.items()
                                   if not net.startswith(("@", f"{arguments.prefix}_"))}})
        return output

    edits = []
    for register, plan in sorted(plans.items()):
        instance, pin, tree = plan["instance"], plan["pin"], plan["tree"]
        load_point = places.places[instance]
        slack = slacks.get(register)
        slvt = slack is not None and slack - gates_of(tree) * arguments.gate_delay < arguments.slack_margin
        if slack is not None:
            say(f"{register}: setup slack {slack * 1000:.1f} ps at the start, {gates_of(tree)} gates counted at "
                f"{arguments.gate_delay * 1000:.0f} ps, so {'SLVT spares first' if slvt else 'no SLVT spare needed'}")
        if tree[0] == "net":
            source = tree[1]
        else:
            source = place_tree(tree, load_point, slvt)
        edits.append({"register": register, "instance": instance, "pin": pin, "old_net": plan["old_net"], "net": source})

    # Place each added register's flop and the gates of its D
    for register, flop in sorted(flops.items()):
        polarity = next((plan["polarity"] for plan in plans.values() if plan["polarity"] is not None), flop["options"][0][2])
        option = next(option for option in flop["options"] if option[2] == polarity)
        loads = [gate["place_um"] for gate in gates if f"@{register}" in gate["inputs"].values()]
        loads += [places.places[edit["instance"]] for edit in edits if edit["net"] == f"@{register}"]
        tree = option[3]
        fixed = sorted(nets_of(tree))
        names = [name for name in spares.get("flop", []) if name not in taken]
        if not names:
            raise Failure("no spare flop left")

        # Pass over a flop on a scan chain whose QN net has wiring above M4,
        # because the cone's new loads on that net would take it off the
        # upper layers.
        def flop_cost(name):
            here = places.places[name]
            upper = layout.cells[name][1].get("QN") in places.upper
            return (upper, sum(distance(here, point) for point in loads) + sum(reach(net, here) for net in fixed), name)
        chosen = min(names, key=flop_cost)
        taken.add(chosen)
        here = places.places[chosen]
        d_source = tree[1] if tree[0] == "net" else place_tree(tree, here, False)

        # Keep the scan chain of a stitched spare flop: its QN net stays and
        # takes the cone's loads beside the next SI
        chain_net = layout.cells[chosen][1].get("QN")
        if chain_net in places.upper:
            raise Failure(f"{chosen}: every free spare flop drives a scan net with wiring above M4")
        output = chain_net or new_net()
        flop_spares[register] = {"spare": chosen, "master": layout.cells[chosen][0], "D": d_source, "QN": output,
                                 "scan_chain": bool(chain_net),
                                 "polarity": "same" if polarity else "inverted", "place_um": here,
                                 "d_um": round(reach(d_source, here), 2) if not d_source.startswith(f"{arguments.prefix}_") else None,
                                 "load_um": [round(distance(here, point), 2) for point in loads]}
        for gate in gates:
            gate["inputs"] = {pin: (output if net == f"@{register}" else net) for pin, net in gate["inputs"].items()}
        for edit in edits:
            if edit["net"] == f"@{register}":
                edit["net"] = output

    # Check the mapped netlist against the patched function
    mapped = Netlist.__new__(Netlist)
    mapped.__dict__.update({key: value for key, value in layout.__dict__.items()})
    mapped.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    mapped.compiled = {}
    for gate in gates:
        pins = mapped.cells[gate["spare"]][1]
        pins.update(gate["inputs"])
        pins[next(pin for pin in layout.functions[gate["master"]])] = gate["output"]
    for register, flop in flop_spares.items():
        mapped.cells[flop["spare"]][1].update({"D": flop["D"], "QN": flop["QN"]})
    for edit in edits:
        mapped.cells[edit["instance"]][1][edit["pin"]] = edit["net"]
    mapped.driver, mapped.loads = {}, {}
    for name, (master, pins) in mapped.cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                mapped.driver[net] = (name, pin)
            else:
                mapped.loads.setdefault(net, []).append((name, pin))
    for register, flop in flop_spares.items():
        leaves = flops[register]["leaves"]
        values, mask = truth_tables(leaves)
        want = patched.evaluate(patched.cells[register][1]["D"], values, mask)
        got = mapped.evaluate(flop["D"], values, mask)
        if got != (want if flop["polarity"] == "same" else ~want & mask):
            raise Failure(f"{register}: the D of {flop['spare']} does not give the register's next state")
        say(f"{register}: D of {flop['spare']} checked over {len(leaves)} leaves ({flop['polarity']} polarity)")
    for register, plan in sorted(plans.items()):
        leaves = plan["leaves"]
        values, mask = truth_tables(leaves)
        for added_register, flop in flop_spares.items():
            leaf = f"{added_register}/QN"
            if leaf in values:
                values[f"{flop['spare']}/QN"] = values[leaf] if flop["polarity"] == "same" else ~values[leaf] & mask
        got = mapped.evaluate(mapped.cells[register][1]["D"], values, mask)
        if got != plan["target"]:
            raise Failure(f"{register}: the mapped netlist does not give the patched function")
        say(f"{register}: mapped function checked over every combination of {len(leaves)} leaves")

    # Print the choices
    for gate in gates:
        inputs = ", ".join(f"{pin} {net}" + (f" ({gate['input_um'][pin]:.1f} um)" if pin in gate["input_um"] else "")
                           for pin, net in sorted(gate["inputs"].items()))
        say(f"  {gate['spare']} ({gate['master']}) at {gate['place_um'][0]:.1f} {gate['place_um'][1]:.1f}: {inputs}; "
            f"Y {gate['output']}, {gate['load_um']:.1f} um to its load")
    for register, flop in sorted(flop_spares.items()):
        say(f"  {flop['spare']} ({flop['master']}) at {flop['place_um'][0]:.1f} {flop['place_um'][1]:.1f} for {register}: "
            f"D {flop['D']}" + (f" ({flop['d_um']:.1f} um)" if flop["d_um"] is not None else "")
            + f", QN {flop['QN']} ({flop['polarity']} polarity{', on its scan chain' if flop['scan_chain'] else ''}), "
            + ", ".join(f"{value:.1f} um" for value in flop["load_um"])
            + " to its loads")
    for edit in edits:
        say(f"  {edit['instance']}/{edit['pin']} from {edit['old_net']} to {edit['net']}")

    # Write the mapping and its Tcl list
    # Each move is instance, pin, old net (empty for an open output) and new
    # net; a new net is created first.
    moves = []
    for gate in gates:
        for pin, net in sorted(gate["inputs"].items()):
            moves.append((gate["spare"], pin, tie_net(gate["spare"]), net))
        output_pin = next(pin for pin in layout.functions[gate["master"]])
        moves.append((gate["spare"], output_pin, "", gate["output"]))
    for register, flop in sorted(flop_spares.items()):
        moves.append((flop["spare"], "D", layout.cells[flop["spare"]][1]["D"], flop["D"]))
        if not flop["scan_chain"]:
            moves.append((flop["spare"], "QN", "", flop["QN"]))
    for edit in edits:
        moves.append((edit["instance"], edit["pin"], edit["old_net"], edit["net"]))
    created = sorted({net for move in moves for net in move[3:] if net.startswith(f"{arguments.prefix}_")},
                     key=lambda net: int(net.rsplit("_", 1)[-1]))
    with open(arguments.out, "w") as stream:
        json.dump({"added_registers": added, "changed_registers": sorted(plans), "gates": gates, "flops": flop_spares,
                   "edits": edits, "moves": [list(move) for move in moves], "new_nets": created}, stream, indent=2)
        stream.write("\n")
    with open(tcl_path, "w") as stream:
        stream.write("# Generated by flow/eco_map.py\n")
        stream.write("set eco_map_new_nets {" + " ".join(created) + "}\n")
        stream.write("set eco_map_moves {\n")
        for move in moves:
            stream.write("  {" + " ".join("{" + field + "}" for field in move) + "}\n")
        stream.write("}\n")
    say(f"{len(gates)} spare gates and {len(flop_spares)} spare flops, {len(moves)} pin moves written to {arguments.out}")
    return 0


def candidates_flat(layout, leaves, net_of, places):
    """Nets within two gates of the leaves whose function lies within them."""
    leaf_set = set(leaves)
    found, seen = [], set()
    frontier = [net_of(leaf) for leaf in leaves]
    for depth in range(3):
        following = []
        for net in frontier:
            net = layout.resolve(net)
            if net in seen or len(found) >= MAX_CANDIDATES:
                continue
            seen.add(net)
            net_leaves, net_gates = set(), set()
            layout.cone(net, net_leaves, net_gates)
            if not net_leaves <= leaf_set or layout.source(net)[0] == "constant":
                continue
            found.append(net)
            for load, pin in layout.loads.get(net, []):
                if not layout.is_leaf_cell(layout.cells[load][0]):
                    following += [out for out_pin, out in sorted(layout.cells[load][1].items()) if out_pin in OUTPUT_PINS]
        frontier = following
    low = [net for net in found if net not in places.upper]
    return low or found


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco map: FAIL: {failure}")
        sys.exit(1)
