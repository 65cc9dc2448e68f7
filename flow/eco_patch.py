#!/usr/bin/env python3
"""Functional ECO patch: the pin ties that turn the routed netlist into the patched RTL."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
MAX_LEAVES = 20
RANDOM_ROWS = 1 << 14


class Failure(Exception):
    pass


def say(message):
    print(f"eco patch: {message}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def library_functions(folder):
    """Output functions of every cell in the slow-corner libraries."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*")))
    if not paths:
        raise Failure(f"no slow-corner libraries in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression.strip(), text, "eval")


class Netlist:
    def __init__(self, path, functions):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        aliases = {}
        for statement in text.split(";"):
            match = PORT.match(statement)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            match = ASSIGN.match(statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
                self.cells[plain(match.group(2))] = (match.group(1), pins)
        self.aliases = aliases
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        for _ in range(64):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise Failure(f"a loop of assignments through {net}")

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF")) and "D" in self.cells[name][1]

    def is_leaf_cell(self, master):
        # The cell libraries give no macro a function, so every SRAM is a leaf too
        return master.startswith(("DFF", "SDF", "ICG")) or master not in self.functions

    def source(self, net):
        """The leaf name of a net, a constant, or the comb cell that drives it."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net in self.inputs or net not in self.driver:
            return ("leaf", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master.startswith("TIEHI"):
            return ("constant", 1)
        if master.startswith("TIELO"):
            return ("constant", 0)
        if self.is_leaf_cell(master):
            return ("leaf", f"{name}/{pin}")
        return ("gate", name, pin)

    def cone(self, net, leaves, gates):
        """Collect the leaves and comb gates behind a net."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind = self.source(current)
            if kind[0] == "leaf":
                leaves.add(kind[1])
            elif kind[0] == "gate":
                gates.add(kind[1])
                for pin, input_net in self.cells[kind[1]][1].items():
                    if pin not in OUTPUT_PINS:
                        stack.append(input_net)

    def evaluate(self, net, values, mask, overrides=None, memo=None):
        """Truth table of a net over the leaf values, with pins forced by overrides."""
        overrides = overrides or {}
        memo = {} if memo is None else memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] == "constant":
                memo[current] = mask if kind[1] else 0
                stack.pop()
                continue
            if kind[0] == "leaf":
                if kind[1] not in values:
                    raise Failure(f"leaf {kind[1]} has no value")
                memo[current] = values[kind[1]]
                stack.pop()
                continue
            name, pin = kind[1], kind[2]
            master, pins = self.cells[name]
            waiting = []
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                source = overrides.get((name, input_pin), input_net)
                if isinstance(source, str) and source not in memo:
                    waiting.append(source)
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if pin not in self.functions.get(master, {}):
                    raise Failure(f"no function for {master} pin {pin}")
                self.compiled[key] = compile_function(self.functions[master][pin])
            names, code = self.compiled[key]
            inputs = {}
            for input_pin in names:
                if (name, input_pin) in overrides:
                    source = overrides[(name, input_pin)]
                    inputs[input_pin] = memo[source] if isinstance(source, str) else mask if source else 0
                elif input_pin in pins:
                    inputs[input_pin] = memo[pins[input_pin]]
                else:
                    raise Failure(f"{name} ({master}) has no connection on {input_pin}")
            memo[current] = eval(code, {}, inputs) & mask
            stack.pop()
        return memo[net]

    def nets_within(self, leaves):
        """Nets driven by comb gates whose whole cone lies on the given leaves.

        A node that the netlist already computes elsewhere, such as a counter's
        carry, can serve a changed register through a pin move, though it lies
        outside that register's cone.
        """
        within = {}
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in within:
                    stack.pop()
                    continue
                kind = self.source(net)
                if kind[0] == "constant":
                    within[net] = True
                    stack.pop()
                    continue
                if kind[0] == "leaf":
                    within[net] = kind[1] in leaves
                    stack.pop()
                    continue
                inputs = [self.resolve(input_net) for pin, input_net in sorted(self.cells[kind[1]][1].items())
                          if pin not in OUTPUT_PINS]
                waiting = [input_net for input_net in inputs if input_net not in within]
                if waiting:
                    stack.extend(waiting)
                    continue
                within[net] = all(within[input_net] for input_net in inputs)
                stack.pop()
        return sorted(net for net, inside in within.items() if inside and self.source(net)[0] == "gate")

    def fanout_registers(self, name):
        """Nets that a comb cell's output reaches at output ports and at the inputs of
        registers, clock gates and macros, scan inputs included, as (kind, name, net)."""
        reached = set()
        stack = [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS]
        seen = set()
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                reached.add(("port", net, net))
            for alias, target in self.aliases.items():
                if target == net:
                    stack.append(alias)
            for load, pin in self.loads.get(net, []):
                master = self.cells[load][0]
                if self.is_leaf_cell(master):
                    reached.add(("register" if self.is_register(load) and pin == "D" else "pin", f"{load}/{pin}", net))
                else:
                    stack.extend(net for output_pin, net in self.cells[load][1].items() if output_pin in OUTPUT_PINS)
        return reached


def structure(netlist):
    """A structural signature of every register's next state, leaves by name."""
    signatures = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signatures:
                stack.pop()
                continue
            kind = netlist.source(current)
            if kind[0] != "gate":
                signatures[current] = hash(kind)
                stack.pop()
                continue
            master, pins = netlist.cells[kind[1]]
            waiting = [input_net for input_pin, input_net in sorted(pins.items())
                       if input_pin not in OUTPUT_PINS and input_net not in signatures]
            if waiting:
                stack.extend(waiting)
                continue
            signatures[current] = hash((re.sub(r"x\w+_ASAP7_75t_\w+$", "", master), kind[2],
                                        tuple(signatures[input_net] for input_pin, input_net in sorted(pins.items())
                                              if input_pin not in OUTPUT_PINS)))
            stack.pop()
        return signatures[net]

    return {name: signature(pins["D"]) for name, (master, pins) in netlist.cells.items() if netlist.is_register(name)}


def truth_tables(leaves):
    """Bit-parallel values of each leaf over every combination of the leaves.

    A cone of more than MAX_LEAVES leaves gets RANDOM_ROWS random rows instead,
    which shows a difference but proves no equality; sign-off's equivalence
    check proves the routed result.
    """
    if len(leaves) > MAX_LEAVES:
        generator = random.Random(1)
        mask = (1 << RANDOM_ROWS) - 1
        return {leaf: generator.getrandbits(RANDOM_ROWS) for leaf in sorted(leaves)}, mask
    rows = 1 << len(leaves)
    mask = (1 << rows) - 1
    values = {}
    for index, leaf in enumerate(sorted(leaves)):
        pattern = 0
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        for start in range(0, rows, period):
            pattern |= unit << start
        values[leaf] = pattern & mask
    return values, mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--out", required=True, help="patch to write, as JSON")
    parser.add_argument("--scope", required=True, action="append",
                        help="instance whose RTL the patch changes; only registers with its logic in their cone can change")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    for path in (arguments.out, os.path.splitext(arguments.out)[0] + ".tcl"):
        if os.path.exists(path):
            os.unlink(path)

    # Read the libraries and the three netlists
    functions = library_functions(arguments.libraries)
    say(f"{len(functions)} cells with functions in {arguments.libraries}")
    base = Netlist(arguments.base, functions)
    patched = Netlist(arguments.patched, functions)
    layout = Netlist(arguments.layout, functions)
    say(f"netlists: base {len(base.cells)} cells, patched {len(patched.cells)}, layout {len(layout.cells)}")

    # Find the registers whose next state changed
    base_structure = structure(base)
    patched_structure = structure(patched)
    if set(base_structure) != set(patched_structure):
        added = sorted(set(patched_structure) - set(base_structure))
        removed = sorted(set(base_structure) - set(patched_structure))
        raise Failure(f"registers differ: {len(added)} added ({' '.join(added[:3])}), {len(removed)} removed "
                      f"({' '.join(removed[:3])})")
    differing = sorted(name for name in base_structure if base_structure[name] != patched_structure[name])
    say(f"{len(differing)} of {len(base_structure)} registers differ in structure")

    # Keep the registers with logic of the changed instances in their cone
    # Synthesis maps the whole block again, so registers far from the change
    # differ in structure too. Only a register whose cone holds a cell or a
    # register of a changed instance can compute anything new.
    prefixes = tuple(f"{scope}." for scope in arguments.scope)
    changed = []
    for register in differing:
        for netlist in (base, patched):
            leaves, gates = set(), set()
            netlist.cone(netlist.cells[register][1]["D"], leaves, gates)
            if register.startswith(prefixes) or any(name.startswith(prefixes) for name in gates) \
                    or any(leaf.startswith(prefixes) for leaf in leaves):
                changed.append(register)
                break
    say(f"{len(changed)} of them with logic of {' '.join(arguments.scope)} in their cone: {' '.join(changed[:8])}")
    if not changed:
        raise Failure("the patched netlist changes no register")

    # Judge each changed register by its function, and keep those that really differ
    targets = {}
    for register in changed:
        missing = [name for name in (register,) if name not in layout.cells or not layout.is_register(name)]
        if missing:
            raise Failure(f"register {register} is not in the routed netlist")
        leaves, gates = set(), set()
        for netlist in (base, patched, layout):
            netlist.cone(netlist.cells[register][1]["D"], leaves, gates)
        values, mask = truth_tables(leaves)
        method = "every combination" if len(leaves) <= MAX_LEAVES else f"{RANDOM_ROWS} random rows"
        before = base.evaluate(base.cells[register][1]["D"], values, mask)
        after = patched.evaluate(patched.cells[register][1]["D"], values, mask)
        routed = layout.evaluate(layout.cells[register][1]["D"], values, mask)
        if routed != before:
            raise Failure(f"{register}: the routed netlist does not compute the base function over {len(leaves)} leaves")
        if before != after:
            if len(leaves) > MAX_LEAVES:
                raise Failure(f"{register}: next state changes over {len(leaves)} leaves, more than a patch can be found for")
            targets[register] = (leaves, after)
            say(f"{register}: next state changes, {len(leaves)} leaves")
        else:
            say(f"{register}: same function as before, by {method} of {len(leaves)} leaves")
    if not targets:
        raise Failure("no register changes its function")

    # Try each input pin of the routed cone, tied or moved to another net of the cone
    # A pin moved to a net behind its own gate would close a loop, so such nets
    # are left out.
    edits = []
    for register, (leaves, target) in sorted(targets.items()):
        gates = []
        nets = []
        stack = [layout.cells[register][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop(0)
            kind = layout.source(net)
            if kind[0] == "leaf" and net not in nets:
                nets.append(net)
            if kind[0] != "gate" or kind[1] in seen:
                continue
            seen.add(kind[1])
            gates.append(kind[1])
            nets.append(net)
            for pin, input_net in sorted(layout.cells[kind[1]][1].items()):
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)

        # Add the nets that the changed instances drive, and every other net
        # whose function depends on the same leaves alone
        for name, (master, pins) in layout.cells.items():
            if name.startswith(prefixes) and not layout.is_leaf_cell(master):
                nets.extend(net for pin, net in sorted(pins.items()) if pin in OUTPUT_PINS and net not in nets)
        outside = [net for net in layout.nets_within(leaves) if net not in nets]
        say(f"{register}: {len(nets)} nets of the cone and of {' '.join(arguments.scope)}, "
            f"{len(outside)} more on the same leaves")
        nets.extend(outside)
        behind = {}
        for net in list(nets):
            net_leaves, net_gates = set(), set()
            layout.cone(net, net_leaves, net_gates)
            if not net_leaves <= leaves:
                nets.remove(net)
                continue
            behind[net] = net_gates
        values, mask = truth_tables(leaves)
        found = []
        for gate in gates:
            master, pins = layout.cells[gate]
            for pin in sorted(pins):
                if pin in OUTPUT_PINS or layout.source(pins[pin])[0] == "constant":
                    continue
                sources = [0, 1] + [net for net in nets if net != pins[pin] and gate not in behind[net]]
                for source in sources:
                    overrides = {(gate, pin): source}
                    if layout.evaluate(layout.cells[register][1]["D"], values, mask, overrides) != target:
                        continue

                    # See that no other register or port changes
                    # A scan input, clock gate or macro pin on the way counts as
                    # another load, so a change that would cut a scan chain is refused.
                    others = {other for other in layout.fanout_registers(gate)
                              if other[:2] != ("register", f"{register}/D")}
                    harmless = True
                    for kind, name, net in sorted(others):
                        other_leaves, other_gates = set(), set()
                        layout.cone(net, other_leaves, other_gates)
                        if isinstance(source, str):
                            layout.cone(source, other_leaves, other_gates)
                        other_values, other_mask = truth_tables(other_leaves)
                        if layout.evaluate(net, other_values, other_mask, overrides) != \
                                layout.evaluate(net, other_values, other_mask):
                            harmless = False
                            break
                    if harmless:
                        edit = {"register": register, "instance": gate, "master": master, "pin": pin,
                                "old_net": pins[pin], "other_registers": len(others)}
                        if isinstance(source, str):
                            edit.update(kind="net", net=source)
                        else:
                            edit.update(kind="tie", value=source)
                        found.append(edit)
        say(f"{register}: {len(found)} edits of one pin give the patched function")
        for edit in found[:10]:
            to = edit["net"] if edit["kind"] == "net" else ("high" if edit["value"] else "low")
            say(f"  {edit['instance']} ({edit['master']}) pin {edit['pin']} from {edit['old_net']} to {to}")
        if not found:
            raise Failure(f"{register}: no edit of one pin gives the patched function")
        edits.extend(found)

    with open(arguments.out, "w") as stream:
        json.dump({"changed_registers": sorted(targets), "edits": edits}, stream, indent=2)
        stream.write("\n")

    # Write the edits as a Tcl list for the routed database
    # Each entry is register, instance, pin, old net, kind (tie or net) and the
    # tie value or the new net.
    with open(os.path.splitext(arguments.out)[0] + ".tcl", "w") as stream:
        stream.write("# Generated by flow/eco_patch.py\nset eco_edits {\n")
        for edit in edits:
            target = edit["value"] if edit["kind"] == "tie" else edit["net"]
            fields = [edit["register"], edit["instance"], edit["pin"], edit["old_net"], edit["kind"], str(target)]
            stream.write("  {" + " ".join("{" + field + "}" for field in fields) + "}\n")
        stream.write("}\n")
    say(f"{len(edits)} edits written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco patch: FAIL: {failure}")
        sys.exit(1)
