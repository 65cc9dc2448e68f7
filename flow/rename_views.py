#!/usr/bin/env python3
"""Hand-off views under another macro name."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")


class Failure(Exception):
    pass


def say(message):
    print(f"rename: {message}", flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def text_rules(old, new):
    """Each view's file suffix with the places that carry the name, and how often each must occur."""
    name = re.escape(old)
    rules = {
        ".lef": [(rf"^(\s*MACRO\s+){name}(\s*)$", 1, 1), (rf"^(\s*FOREIGN\s+){name}(\s)", 0, 1),
                 (rf"^(\s*END\s+){name}(\s*)$", 1, 1)],
        ".v": [(rf"^(module\s+){name}(\W)", 1, 1)],
        ".spef": [(rf'^(\*DESIGN\s+"){name}(")', 1, 1)],
        "_func.sdc": [(rf"^(current_design\s+){name}(\s*)$", 1, 1)],
        "_shift.sdc": [(rf"^(current_design\s+){name}(\s*)$", 1, 1)],
        "_scan_chains.csv": [],
    }
    for corner in CORNERS:
        rules[f"_{corner}.lib"] = [(rf"^(library\s*\(\s*){name}(_{corner}\s*\))", 1, 1),
                                   (rf'^(\s*cell\s*\(\s*"?){name}("?\s*\))', 1, 1)]
    return rules


def rename_text(source, target, rules, new):
    with open(need(source), newline="") as stream:
        text = stream.read()
    for pattern, low, high in rules:
        text, count = re.subn(pattern, lambda match: match.group(1) + new + match.group(2), text, flags=re.M)
        if not low <= count <= high:
            raise Failure(f"{source}: /{pattern}/ matches {count} times, {low} to {high} expected")
    with open(target, "w", newline="") as stream:
        stream.write(text)
    say(f"{source.name} -> {target.name}")


def rename_gds(source, target, old, new):
    """Rename the top cell, which KLayout reads and writes without touching the shapes."""
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("the klayout module is not installed for this Python (run it with $PYTHON_EXE)")
    layout = db.Layout()
    layout.read(str(need(source)))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise Failure(f"{source}: top cells {tops}, only {old} expected")
    if layout.cell(new) is not None:
        raise Failure(f"{source}: a cell {new} exists already")
    layout.cell(old).name = new
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(str(target), options)

    # Read the copy back
    check = db.Layout()
    check.read(str(target))
    tops = [cell.name for cell in check.top_cells()]
    if tops != [new] or check.cells() != layout.cells():
        raise Failure(f"{target}: top cells {tops} and {check.cells()} cells after writing")
    say(f"{source.name} -> {target.name}, top cell {new}, {check.cells()} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("old", help="macro name the views were written with")
    parser.add_argument("new", help="macro name to give them")
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    if args.old == args.new:
        raise Failure("the old and new names are the same")
    rules = text_rules(args.old, args.new)

    # Write every view under the new name, the abstract last since make takes it as the target
    rename_gds(views / f"{args.old}.gds", views / f"{args.new}.gds", args.old, args.new)
    for suffix in sorted(rules, key=lambda suffix: suffix == ".lef"):
        rename_text(views / f"{args.old}{suffix}", views / f"{args.new}{suffix}", rules[suffix], args.new)

    # Remove the views under the old name
    for suffix in [".gds"] + list(rules):
        (views / f"{args.old}{suffix}").unlink()
    say(f"{len(rules) + 1} views renamed from {args.old} to {args.new}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"RENAME FAIL: {failure}")
        sys.exit(1)
