#!/usr/bin/env python3
"""Bad layouts and netlists for the own checks, derived from the build."""

import argparse
import fnmatch
import os
import re
import sys

# SRAM A1 of the north row (its low-bit macro), and an ingress port of the west edge
SRAM_BANK = "u_data_buffer.g_set[0].g_bank[1]."
SRAM_DROP_UM = 10.8
PORT = "s_axis_tdata[0]"

# A spare group of the central band, moved onto another, and a spare of the
# wrong threshold
SPARE_GROUP = "spare_20_"
SPARE_GROUP_TO = "spare_21_tie_low"
SPARE_CELL = ("spare_05_xor2", "XOR2x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_L")

# A cell of the base moved by one placement site
MOVED_CELL = "spare_00_flop"
SITE = 54

# A die a tenth wider than the square outline
DIE_STRETCH = 0.10
# A die of 3,648 sites by 453 rows: inside the width and height goals of
# ntt_engine_256x32, and 1.6106:1, within 1% of 1.6 but past the aspect goal
DIE_PAST_ASPECT = (196.992, 122.31)

# A wire segment moved by one M2 track: the first of the signal nets, or of the
# supply nets where no signal net is routed yet
TRACK = 36
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ [^(\n]*\(\s*)(-?\d+)( -?\d+ \) \( (?:-?\d+|\*) (?:-?\d+|\*) \))", re.M)


def fail(message):
    print(f"derive: {message}")
    sys.exit(1)


def sram_off_row(text):
    master = os.environ.get("SRAM_MASTER")
    patterns = os.environ.get("SRAM_INSTANCES", "").split()
    if not master or not patterns:
        fail("SRAM_MASTER and SRAM_INSTANCES are not set (make exports the level's SRAM macro and its instances)")

    # Find the bank's low-bit macro among the placed SRAMs
    place = re.compile(r"^(\s*- (\S+) " + re.escape(master) + r" \+ \w+ \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    match = next((found for found in place.finditer(text)
                  if found.group(2).replace("\\", "").startswith(SRAM_BANK)
                  and fnmatch.fnmatchcase(found.group(2).replace("\\", ""), patterns[0])), None)
    if not match:
        fail(f"no placed {master} in {SRAM_BANK[:-1]} that matches {patterns[0]}")
    name = match.group(2)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    y = int(match.group(4)) - round(SRAM_DROP_UM * units)
    print(f"derive: {name} moved from y {int(match.group(4)) / units:.3f} to {y / units:.3f} um")
    return text[:match.start()] + f"{match.group(1)}{match.group(3)} {y}{match.group(5)}" + text[match.end():]


def pin_off_edge(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pattern = re.compile(r"^(\s*- " + re.escape(PORT) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)$",
                         re.M | re.S)
    match = pattern.search(text)
    if not die or not match:
        fail(f"no die area or no placed pin {PORT}")

    # Mirror the pin's origin to the other side of the die
    x = int(die.group(1)) + int(die.group(3)) - int(match.group(2))
    print(f"derive: {PORT} moved from x {match.group(2)} to {x}")
    return text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]


def cut_chain(text):
    # Tie the scan input of the first scan flop low, which cuts its chain in two
    match = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(.*?(\.SI\(\s*(\\\S+ |[\w\[\]]+)\s*\))", text, re.M | re.S)
    if not match:
        fail("no scan flop with a scan input")
    print(f"derive: scan input of {match.group(1)} tied low, was {match.group(3).strip()}")
    return text[:match.start(2)] + ".SI(1'b0)" + text[match.end(2):]


def spare_moved(text):
    place = re.compile(r"^(\s*- (\S+) \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    target = next((match for match in place.finditer(text) if match.group(2) == SPARE_GROUP_TO), None)
    if not target:
        fail(f"no placed spare {SPARE_GROUP_TO}")
    moved = 0

    def move(match):
        nonlocal moved
        if not match.group(2).startswith(SPARE_GROUP):
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{target.group(3)} {target.group(4)}{match.group(5)}"

    text = place.sub(move, text)
    name, old, new = SPARE_CELL
    text, swapped = re.subn(r"^(\s*- " + name + r" )" + old + r"\b", r"\g<1>" + new, text, flags=re.M)
    if not moved or not swapped:
        fail(f"spare group {SPARE_GROUP}* or spare {name} not found")
    print(f"derive: {moved} cells of {SPARE_GROUP}* moved onto {SPARE_GROUP_TO}, {name} made {new}")
    return text


def cell_moved(text):
    pattern = re.compile(r"^(\s*- " + re.escape(MOVED_CELL) + r" \S+ \+ \w+ \( )(-?\d+)( -?\d+ \) \w+ ;)$", re.M)
    match = pattern.search(text)
    if not match:
        fail(f"no placed cell {MOVED_CELL}")
    x = int(match.group(2)) + SITE
    print(f"derive: {MOVED_CELL} moved from x {match.group(2)} to {x}")
    return text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]


def wire_moved(text):
    for section in ("\nNETS ", "\nSPECIALNETS "):
        start = text.find(section)
        end = text.find("\nEND " + section.strip().split()[0], start)
        match = SEGMENT.search(text, start, end) if start >= 0 and end >= 0 else None
        if match:
            x = int(match.group(2)) + TRACK
            print(f"derive: wire at x {match.group(2)} moved to {x} in {section.strip()}: {match.group(0).strip()}")
            return text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]
    fail("no routed wire segment")


def die_stretched(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail("no die area")

    # Widen the die by a tenth, with the core and the cells left where they are
    x = int(die.group(1)) + round((int(die.group(3)) - int(die.group(1))) * (1 + DIE_STRETCH))
    print(f"derive: die widened from x {die.group(3)} to {x}")
    return text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {x} {die.group(4)} ) ;" + text[die.end():]


def die_past_aspect(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not die or not units:
        fail("no die area or units")

    # Give the die the size of the aspect case, with the core and the cells left where they are
    width, height = (round(size * int(units.group(1))) for size in DIE_PAST_ASPECT)
    x, y = int(die.group(1)) + width, int(die.group(2)) + height
    print(f"derive: die from ({die.group(3)}, {die.group(4)}) to ({x}, {y})")
    return text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {x} {y} ) ;" + text[die.end():]


def main():
    kinds = {"sram-off-row": sram_off_row, "pin-off-edge": pin_off_edge, "cut-chain": cut_chain,
             "spare-moved": spare_moved, "cell-moved": cell_moved, "wire-moved": wire_moved,
             "die-stretched": die_stretched, "die-past-aspect": die_past_aspect}
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=kinds)
    parser.add_argument("source", help="placed DEF, or the netlist for cut-chain")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as stream:
        text = stream.read()
    with open(arguments.target, "w") as stream:
        stream.write(kinds[arguments.kind](text))


if __name__ == "__main__":
    main()
