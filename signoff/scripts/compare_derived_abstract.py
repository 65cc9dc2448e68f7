#!/usr/bin/env python3
"""Pins of a derived outline's abstract against the base."""

import argparse
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from compare_abstracts import Failure, read_lef  # noqa: E402

SHOWN = 20
SUPPLY = ("POWER", "GROUND")

# A shape touches an edge within half a database unit (1000 per micron).
TOLERANCE = 0.0005


def say(message):
    print(f"derived abstract: {message}", flush=True)


def numbers(path, number, words):
    try:
        return [float(item) for item in words]
    except ValueError:
        raise Failure(f"{path}, line {number}: '{' '.join(words)}' is not read") from None


def read_abstract(path):
    """Return the macro's name, its SIZE and {pin: {direction, use, layers, shapes}}."""
    macro, statements = read_lef(path)
    size = None
    pins = {}
    pin = None
    in_port = False
    for section, number, text in statements:
        words = text.split()
        keyword = words[0]

        # Outline
        if section == "macro" and keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise Failure(f"{path}, line {number}: '{text}' is not read")
            size = numbers(path, number, [words[1], words[3]])
            continue
        if not section.startswith("pin "):
            continue

        # Pin header and end
        if keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise Failure(f"{path}, line {number}: pin {pin} is given twice")
            pins[pin] = {"direction": None, "use": None, "layers": set(), "shapes": []}
            continue
        if keyword == "END" and words[1:] == [pin]:
            in_port = False
            continue

        # Port geometry; every statement in a port must be read
        record = pins[pin]
        if keyword == "PORT":
            in_port, layer = True, None
        elif keyword == "END" and len(words) == 1:
            in_port = False
        elif not in_port:
            if keyword == "DIRECTION":
                record["direction"] = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "USE":
                record["use"] = " ".join(words[1:]).rstrip(" ;")
        elif keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
            record["layers"].add(layer)
        elif keyword == "CLASS":
            pass
        elif keyword in ("RECT", "POLYGON") and layer and words[-1] == ";":
            values = words[1:-1]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = numbers(path, number, values)
            if len(points) < 4 or len(points) % 2 or (keyword == "RECT" and len(points) != 4):
                raise Failure(f"{path}, line {number}: '{text}' is not read")
            xs, ys = points[0::2], points[1::2]
            record["shapes"].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            raise Failure(f"{path}, line {number}: '{text}' in the port of {pin} is not read")

    if size is None:
        raise Failure(f"{path} gives no SIZE of {macro}")
    if not pins:
        raise Failure(f"{path} holds no pins")
    return macro, size, pins


def edges(shapes, size):
    """Return the die edges that the shapes touch."""
    width, height = size
    touched = set()
    for left, bottom, right, top in shapes:
        if abs(left) <= TOLERANCE:
            touched.add("west")
        if abs(right - width) <= TOLERANCE:
            touched.add("east")
        if abs(bottom) <= TOLERANCE:
            touched.add("south")
        if abs(top - height) <= TOLERANCE:
            touched.add("north")
    return touched


def centre(shapes, side):
    if side in ("west", "east"):
        return (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
    return (min(shape[0] for shape in shapes) + max(shape[2] for shape in shapes)) / 2


def read_goals(path):
    """Return {figure: (min, max)} for the outline's goals of a limits file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} is not read: {error}") from None
    goals = {}
    needed = {"die_width_um": ("min", "max"), "die_height_um": ("min", "max"), "die_area_um2": ("max",)}
    for figure, bounds in needed.items():
        entries = [goal for goal in limits.get("goal", []) if goal.get("figure") == figure]
        if len(entries) != 1:
            raise Failure(f"{path} holds {len(entries)} goals {figure}, one expected")
        for bound in bounds:
            if not isinstance(entries[0].get(bound), (int, float)):
                raise Failure(f"{path}: goal {figure} has no {bound}")
        goals[figure] = (entries[0].get("min"), entries[0].get("max"))

    # Take the aspect's bounds where the limits give them
    entries = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_aspect"]
    if len(entries) > 1:
        raise Failure(f"{path} holds {len(entries)} goals die_aspect, at most one expected")
    for entry in entries:
        if not all(isinstance(entry.get(bound), (int, float)) for bound in ("min", "max")):
            raise Failure(f"{path}: goal die_aspect has no min or max")
        goals["die_aspect"] = (entry["min"], entry["max"])
    return goals


def side_of(pin, record, size, path, differences):
    touched = edges(record["shapes"], size)
    if len(touched) == 1:
        return touched.pop()
    if not record["shapes"]:
        differences.append(f"pin {pin}: no shapes in {path}")
    elif not touched:
        differences.append(f"pin {pin}: on no die edge in {path}")
    else:
        differences.append(f"pin {pin}: on the {' and '.join(sorted(touched))} edges in {path}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="abstract of ntt_engine")
    parser.add_argument("derived", help="abstract of the level in another outline")
    parser.add_argument("--limits", required=True, help="limits file of the derived level")
    args = parser.parse_args()

    # Read both abstracts and the goals
    abstracts = []
    for path in (args.base, args.derived):
        macro, size, pins = read_abstract(path)
        abstracts.append((macro, size, pins))
        supplies = sum(1 for record in pins.values() if record["use"] in SUPPLY)
        say(f"{path}: macro {macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins ({supplies} supply)")
    (base_macro, base_size, base_pins), (derived_macro, derived_size, derived_pins) = abstracts
    goals = read_goals(args.limits)
    say(f"{args.limits}: width {goals['die_width_um'][0]:g} to {goals['die_width_um'][1]:g} um, "
        f"height {goals['die_height_um'][0]:g} to {goals['die_height_um'][1]:g} um, "
        f"area at most {goals['die_area_um2'][1]:g} um2")

    # Compare names, direction, use and layers
    differences = []
    for pin in sorted(set(base_pins) - set(derived_pins)):
        differences.append(f"pin {pin}: in {args.base} only")
    for pin in sorted(set(derived_pins) - set(base_pins)):
        differences.append(f"pin {pin}: in {args.derived} only")
    common = sorted(set(base_pins) & set(derived_pins))
    for pin in common:
        base, derived = base_pins[pin], derived_pins[pin]
        for field in ("direction", "use"):
            if base[field] != derived[field]:
                differences.append(f"pin {pin}: {field.upper()} {base[field]} against {derived[field]}")
        if base["layers"] != derived["layers"]:
            differences.append(f"pin {pin}: layers {', '.join(sorted(base['layers'])) or 'none'} against "
                               f"{', '.join(sorted(derived['layers'])) or 'none'}")
        if not base["shapes"] and base["use"] in SUPPLY:
            differences.append(f"pin {pin}: no shapes in {args.base}")
        if not derived["shapes"] and base["use"] in SUPPLY:
            differences.append(f"pin {pin}: no shapes in {args.derived}")

    # Compare the side of every signal pin
    sides = ({}, {})
    for pin in common:
        if base_pins[pin]["use"] in SUPPLY:
            continue
        base_side = side_of(pin, base_pins[pin], base_size, args.base, differences)
        derived_side = side_of(pin, derived_pins[pin], derived_size, args.derived, differences)
        if base_side and derived_side and base_side != derived_side:
            differences.append(f"pin {pin}: side {base_side} against {derived_side}")
        for found, side, pins in zip(sides, (base_side, derived_side), (base_pins, derived_pins)):
            if side:
                found.setdefault(side, []).append((centre(pins[pin]["shapes"], side), pin))
    for macro, found in zip((base_macro, derived_macro), sides):
        say(f"signal pins of {macro} by side: " + ", ".join(f"{side} {len(found[side])}" for side in sorted(found)))

    # Compare the order along every side, south to north and west to east
    for side in sorted(set(sides[0]) | set(sides[1])):
        base_order = [pin for _, pin in sorted(sides[0].get(side, []))]
        derived_order = [pin for _, pin in sorted(sides[1].get(side, []))]
        if base_order == derived_order:
            continue
        place = next((index for index, (first, second) in enumerate(zip(base_order, derived_order))
                      if first != second), min(len(base_order), len(derived_order)))
        first = base_order[place] if place < len(base_order) else "nothing"
        second = derived_order[place] if place < len(derived_order) else "nothing"
        differences.append(f"{side} side order: {first} against {second} at place {place + 1}")

    # Hold the derived outline to the goals, and name its faults first
    width, height = derived_size
    pin_differences = differences
    differences = []
    for figure, label, value, unit in (("die_width_um", "width", width, "um"),
                                       ("die_height_um", "height", height, "um"),
                                       ("die_area_um2", "area", width * height, "um2"),
                                       ("die_aspect", "aspect", width / height, "")):
        if figure not in goals:
            continue
        low, high = goals[figure]
        if (low is not None and value < low) or value > high:
            bounds = f"{low:g} to {high:g}" if low is not None else f"at most {high:g}"
            differences.append(f"outline {label} {value:g}{' ' + unit if unit else ''} of {derived_macro} outside the goal "
                               f"{figure} ({bounds})")
    say(f"outline of {derived_macro}: {width:g} x {height:g} um, {width * height:g} um2")
    differences += pin_differences

    for difference in differences[:SHOWN]:
        say(f"difference: {difference}")
    if len(differences) > SHOWN:
        say(f"and {len(differences) - SHOWN} more differences")
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} differences of {derived_macro} against {base_macro}")
        return 1
    print(f"ABSTRACT PASS: {derived_macro} keeps the {len(base_pins)} pins of {base_macro}, their sides and order, "
          f"in a {width:g} x {height:g} um outline within the goals")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ABSTRACT FAIL: {failure}")
        sys.exit(1)
