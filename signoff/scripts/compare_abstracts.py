#!/usr/bin/env python3
"""Abstracts of two grades compared."""

import argparse
import difflib
import pathlib
import sys

SHOWN = 20


class Failure(Exception):
    pass


def say(message):
    print(f"abstracts: {message}", flush=True)


def word(text):
    """A number as its value, so that 120.96 and 120.960 compare equal; other words as they are."""
    try:
        return repr(float(text))
    except ValueError:
        return text


def read_lef(path):
    """Return the macro's name and the statements, each with the section it stands in.

    Comments and blank lines are left out, and the macro's name is replaced by a
    placeholder wherever it names the macro (MACRO, FOREIGN and its END).
    """
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    macros = []
    statements = []
    section = "library"
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macros.append(words[1])
            section = "macro"
        if macros and section != "library" and keyword in ("MACRO", "FOREIGN", "END") and words[1:2] == macros[-1:]:
            words[1] = "<macro>"
        if keyword == "PIN" and section == "macro":
            pin = words[1]
            section = f"pin {pin}"
        elif keyword == "OBS" and section == "macro":
            section = "obstructions"
        statements.append((section, number, " ".join(word(item) for item in words)))
        if keyword == "END" and len(words) == 2 and words[1] == pin and section.startswith("pin "):
            section, pin = "macro", None
        elif keyword == "END" and len(words) == 1 and section == "obstructions":
            section = "macro"
        elif keyword == "END" and words[1:] == ["<macro>"]:
            section = "library"
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, one expected")
    return macros[0], statements


def pins(statements):
    return [section[4:] for section, _, text in statements if section.startswith("pin ") and text.startswith("PIN ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract of ntt_engine")
    parser.add_argument("other", help="abstract of the other grade")
    args = parser.parse_args()

    # Read both abstracts
    names, contents = [], []
    for path in (args.reference, args.other):
        name, statements = read_lef(path)
        names.append(name)
        contents.append(statements)
        say(f"{path}: macro {name}, {len(pins(statements))} pins, {len(statements)} statements")
    first, second = contents

    # Compare the pins and their order
    differences = []
    first_pins, second_pins = pins(first), pins(second)
    for pin in sorted(set(first_pins) - set(second_pins)):
        differences.append(f"pin {pin}: in {args.reference} only")
    for pin in sorted(set(second_pins) - set(first_pins)):
        differences.append(f"pin {pin}: in {args.other} only")
    if not differences and first_pins != second_pins:
        moved = next(index for index, (a, b) in enumerate(zip(first_pins, second_pins)) if a != b)
        differences.append(f"pin order: {first_pins[moved]} against {second_pins[moved]} at place {moved + 1}")

    # Compare every statement in order
    matcher = difflib.SequenceMatcher(None, [text for _, _, text in first], [text for _, _, text in second],
                                      autojunk=False)
    for tag, low, high, other_low, other_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        old = first[low:high]
        new = second[other_low:other_high]
        section = (old or new)[0][0]
        where = f"line {old[0][1]}" if old else f"after line {first[low - 1][1] if low else 0}"
        text = " | ".join(statement for _, _, statement in old) or "nothing"
        other = " | ".join(statement for _, _, statement in new) or "nothing"
        differences.append(f"{section}, {where}: '{text}' against '{other}'")

    for difference in differences[:SHOWN]:
        say(f"difference: {difference}")
    if len(differences) > SHOWN:
        say(f"and {len(differences) - SHOWN} more differences")
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} differences besides the macro name ({names[0]}, {names[1]})")
        return 1
    print(f"ABSTRACT PASS: {names[0]} and {names[1]} differ in the macro name alone")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ABSTRACT FAIL: {failure}")
        sys.exit(1)
