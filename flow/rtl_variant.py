#!/usr/bin/env python3
"""Write a function-neutral variant of the RTL.

Synthesis optimizes across module borders and breaks ties by the order and
names in which it meets signals, so one RTL gives one sample of many equally
good netlists. A variant keeps every module, port and instance name and the
function, and changes only:

- names: each signal that a module declares on a line of its own
  ("logic [..] name;") is renamed to name_vK in that file;
- order: each run of such declaration lines is shuffled.

Variant 0 is the RTL unchanged. The variant's design file lists the copied
files, so that the project's synthesis and bench read it in place of the
design file given. Each variant is simulated by the locked bench before its
netlist counts (run by the caller).
"""

import argparse
import json
import os
import random
import re
import sys

DECLARATION = re.compile(r"^(\s*)logic\b(\s*(?:\[[^\]]*\]\s*)*)([A-Za-z_]\w*)\s*;\s*(//.*)?$")


def variant_text(text, number, rng):
    lines = text.split("\n")
    names = []
    runs = []
    run = []
    for index, line in enumerate(lines):
        match = DECLARATION.match(line)
        if match:
            names.append(match.group(3))
            run.append(index)
        elif run:
            runs.append(run)
            run = []
    if run:
        runs.append(run)
    # Shuffle each run of declaration lines in place
    for run in runs:
        block = [lines[i] for i in run]
        rng.shuffle(block)
        for i, line in zip(run, block):
            lines[i] = line
    text = "\n".join(lines)
    # Rename the declared signals, whole words only, outside comments
    renamed = 0
    for name in sorted(set(names), key=len, reverse=True):
        pattern = re.compile(r"(?<![\w.$'])" + re.escape(name) + r"(?!\w)")
        out = []
        for line in text.split("\n"):
            code, sep, comment = line.partition("//")
            code, count = pattern.subn(f"{name}_v{number}", code)
            renamed += count
            out.append(code + sep + comment)
        text = "\n".join(out)
    return text, len(set(names)), sum(len(r) for r in runs), renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="the design file whose RTL to copy")
    parser.add_argument("--variant", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the copied RTL and its design file")
    parser.add_argument("--root", default=".", help="folder that the design file's paths count from")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    rng = random.Random(arguments.variant)
    os.makedirs(os.path.join(arguments.out, "rtl"), exist_ok=True)
    files = []
    total = [0, 0, 0]
    for path in design["files"]:
        with open(os.path.join(arguments.root, path)) as handle:
            text = handle.read()
        if arguments.variant and not path.endswith("_pkg.sv"):
            text, names, lines, uses = variant_text(text, arguments.variant, rng)
            total = [total[0] + names, total[1] + lines, total[2] + uses]
        target = os.path.join(arguments.out, "rtl", os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        files.append(os.path.abspath(target))
    design["files"] = files
    with open(os.path.join(arguments.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"rtl variant {arguments.variant}: {total[0]} signals renamed at {total[2]} places, "
          f"{total[1]} declaration lines reordered, {len(files)} files in {arguments.out}")


main()
