#!/usr/bin/env python3
# Routed wiring compared between two DEFs

import argparse
import os
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_lef_layers(paths):
    """Return the layer types and the LEF vias' layers of the given LEFs."""
    types = {}
    vias = {}
    for path in paths:
        with open(path) as lef:
            block = None
            name = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and block is None and len(words) == 2:
                    block, name = "layer", words[1]
                elif words[0] == "VIA" and block is None and len(words) >= 2:
                    block, name = "via", words[1]
                    vias[name] = []
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    block = name = None
                elif block == "layer" and words[0] == "TYPE":
                    types[name] = words[1].rstrip(";")
                elif block == "via" and words[0] == "LAYER":
                    vias[name].append(words[1])
    return types, vias


def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def read_def(path, vias, types):
    """Return {net: Counter of shapes} for the NETS and SPECIALNETS of a DEF.

    The DEF's own vias are added to vias.
    """
    words = list(tokens(path))
    nets = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word == "VIAS" and words[position - 1] != "END":
            position = read_via_section(words, position + 1, vias)
        elif word in ("NETS", "SPECIALNETS") and words[position - 1] != "END":
            position = read_net_section(words, position + 1, word, vias, types, nets)
        else:
            position += 1
    return nets


def read_via_section(words, position, vias):
    while words[position] != "END":
        if words[position] == "-":
            name = words[position + 1]
            layers = []
            position += 2
            while words[position] != ";":
                if words[position] == "LAYERS":
                    layers += words[position + 1:position + 4]
                elif words[position] in ("RECT", "POLYGON"):
                    layers.append(words[position + 1])
                position += 1
            vias[name] = layers
        position += 1
    return position + 2


def read_net_section(words, position, section, vias, types, nets):
    special = section == "SPECIALNETS"
    while words[position] != "END":
        if words[position] != "-":
            position += 1
            continue
        name = words[position + 1]
        shapes = nets.setdefault(name, Counter())
        position += 2
        while words[position] != ";":
            if words[position] == "+" and words[position + 1] in WIRING:
                shapes[("status", section, words[position + 1])] += 1
                position = read_wiring(words, position + 2, section, special, vias, types, shapes)
            elif words[position] == "+" and words[position + 1] in ("RECT", "POLYGON"):
                end = position + 3
                while words[end] not in ("+", ";"):
                    end += 1
                shapes[("rect", section, words[position + 2], (), None, tuple(words[position + 3:end]))] += 1
                position = end
            else:
                position += 1
        position += 1
    return position + 2


def point(words, position, last):
    """Read '( x y [ext] )' at position; '*' repeats the last coordinate."""
    if words[position] != "(":
        raise DefError(f"expected '(' at word {position}, found {words[position]!r}")
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(words[position:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else None
    return (x, y), extension, end + 1


def other_layer(via, layer, vias, types):
    metals = [item for item in vias[via] if types.get(item, "ROUTING") == "ROUTING"]
    if layer in metals and len(metals) == 2:
        return metals[1] if metals[0] == layer else metals[0]
    return layer


def read_wiring(words, position, section, special, vias, types, shapes):
    while True:
        layer = words[position]
        if layer not in types:
            raise DefError(f"unknown layer {layer!r} in {section} at word {position}")
        position += 1
        width = None
        if special:
            width = int(words[position])
            position += 1
        options = []
        while True:
            if words[position] == "+" and words[position + 1] in PATH_OPTIONS:
                options += words[position + 1:position + 3]
                position += 3
            elif words[position] == "TAPER":
                options.append(words[position])
                position += 1
            elif words[position] in ("TAPERRULE", "STYLE"):
                options += words[position:position + 2]
                position += 2
            else:
                break
        options = tuple(options)
        current = None
        extension = None
        mask = None
        while True:
            word = words[position]
            if word == "(":
                new, new_extension, position = point(words, position, current or (0, 0))
                if current is not None:
                    ends = sorted([(current, extension), (new, new_extension)], key=lambda end: end[0])
                    shapes[("wire", section, layer, width, options, mask, ends[0], ends[1])] += 1
                current, extension, mask = new, new_extension, None
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "RECT":
                if current is None:
                    raise DefError(f"RECT without a point at word {position}")
                box = [int(value) for value in words[position + 2:position + 6]]
                rectangle = (current[0] + box[0], current[1] + box[1], current[0] + box[2], current[1] + box[3])
                shapes[("rect", section, layer, options, mask, rectangle)] += 1
                position += 7
            elif word == "VIRTUAL":
                current, extension, position = point(words, position + 1, current or (0, 0))
            elif word == "NEW" or word == ";" or (word == "+" and words[position + 1] not in PATH_OPTIONS):
                break
            elif word == "+":
                options += tuple(words[position + 1:position + 3])
                position += 3
            else:
                if word not in vias:
                    raise DefError(f"unknown via or keyword {word!r} in {section} at word {position}")
                if current is None:
                    raise DefError(f"via {word} without a point at word {position}")
                position += 1
                orient = None
                if words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                array = None
                if words[position] == "DO":
                    array = tuple(words[position + 1:position + 8:2])
                    position += 8
                shapes[("via", section, word, options, mask, current, orient, array)] += 1
                layer = other_layer(word, layer, vias, types)
                extension, mask = None, None
        if words[position] == "NEW":
            position += 1
            continue
        return position


def shape_layers(shape, vias):
    if shape[0] == "status":
        return set()
    if shape[0] == "via":
        return set(vias[shape[2]])
    return {shape[2]}


def plain(name):
    return name.replace("\\", "")


def layer_list(shapes, vias, order):
    layers = set()
    for shape in shapes:
        layers |= shape_layers(shape, vias)
    return sorted(layers, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))


def main():
    parser = argparse.ArgumentParser(description="Compare the routed wiring of two DEFs of one block, net by net.")
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--allow", nargs="*", default=[], help="nets whose wiring may differ")
    parser.add_argument("--allow-file", help="file with one allowed net a line")
    parser.add_argument("--lef", action="append", help="technology LEF for the vias' layers "
                        "(default: the ASAP7 technology LEF under $FLOW_HOME)")
    parser.add_argument("--upper", default="M5,M6,M7", help="layers reported as upper layers (default M5,M6,M7)")
    parser.add_argument("--all", action="store_true", help="print unchanged nets too")
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(os.environ.get("FLOW_HOME", ""),
                                          "platforms/asap7/lef/asap7_tech_1x_201209.lef")]
    upper = [layer for layer in re.split(r"[,\s]+", arguments.upper.strip()) if layer]
    allowed = {plain(name) for name in arguments.allow}
    try:
        if arguments.allow_file:
            with open(arguments.allow_file) as handle:
                allowed |= {plain(line.strip()) for line in handle if line.strip()}
        types, vias = read_lef_layers(lefs)
        if not types:
            raise DefError(f"no layers in {' '.join(lefs)}")
        if set(upper) - set(types):
            raise DefError(f"no layer {' '.join(sorted(set(upper) - set(types)))} in the LEF")
        print(f"def_wires: reading {arguments.before}", flush=True)
        before = read_def(arguments.before, vias, types)
        print(f"def_wires: reading {arguments.after}", flush=True)
        after = read_def(arguments.after, vias, types)
    except (OSError, DefError, ValueError, IndexError, KeyError) as error:
        print(f"def_wires: ERROR {error}")
        return 2
    if not before or not after:
        print("def_wires: ERROR a DEF holds no nets")
        return 2
    order = list(types)

    changed = []
    rerouted = []
    outside = []
    upper_removed = []
    upper_added = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, Counter())
        new = after.get(name, Counter())
        if old == new:
            if arguments.all:
                print(f"net {name} same")
            continue
        removed = old - new
        added = new - old
        removed_layers = layer_list(removed, vias, order)
        added_layers = layer_list(added, vias, order)
        sections = sorted({shape[1] for shape in list(removed) + list(added)})
        status = "allowed" if plain(name) in allowed else "NOT ALLOWED"
        types_before = " ".join(sorted(shape[2] for shape in removed if shape[0] == "status"))
        types_after = " ".join(sorted(shape[2] for shape in added if shape[0] == "status"))
        wiring = f", wiring {types_before or 'none'} -> {types_after or 'none'}" if types_before or types_after else ""
        removed_count = sum(count for shape, count in removed.items() if shape[0] != "status")
        added_count = sum(count for shape, count in added.items() if shape[0] != "status")
        print(f"net {name} differs: {removed_count} removed ({' '.join(removed_layers) or 'none'}), "
              f"{added_count} added ({' '.join(added_layers) or 'none'}){wiring}, "
              f"{' and '.join(sections)}, {status}")
        changed.append(name)
        if removed_count or added_count:
            rerouted.append(name)
        if set(removed_layers) & set(upper):
            upper_removed.append(name)
        if set(added_layers) & set(upper):
            upper_added.append(name)
        if status != "allowed":
            outside.append(name)

    upper_nets = sorted(set(upper_removed) | set(upper_added))
    print(f"nets_compared {len(set(before) | set(after))}")
    print(f"nets_differing {len(changed)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"upper_layer_changes {'yes' if upper_nets else 'no'}: shapes on {' '.join(upper)} "
          f"removed from {len(upper_removed)} nets, added to {len(upper_added)}"
          + (f" ({' '.join(upper_nets[:10])}{' ...' if len(upper_nets) > 10 else ''})" if upper_nets else ""))
    for name in sorted(allowed - {plain(net) for net in changed}):
        print(f"note: allowed net {name} is unchanged")
    if outside:
        print(f"def_wires: FAIL {len(outside)} nets outside the allowed list differ")
        return 1
    print("def_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
