#!/usr/bin/env python3

import argparse
import re
import sys

TOP = "saurashtra_sc"
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
MESH_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLY_USES = ("POWER", "GROUND")


class InputError(Exception):
    pass


# LEF
def read_lef(path, units):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()

    macro = None
    size = None
    pins = {}
    obstructions = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO":
            if tokens[index + 1] == TOP:
                macro = TOP
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        word = tokens[index]
        if word == "SIZE":
            size = (to_units(tokens[index + 1], units, path), to_units(tokens[index + 3], units, path))
            index += 4
        elif word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif tokens[index] == "USE":
                    pin["use"] = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    pin["shapes"].append((layer, rectangle(tokens[index + 1:index + 5], units, path)))
                index += 1
                if index + 1 >= len(tokens):
                    raise InputError(f"{path}: pin {name} has no END")
            pins[name] = pin
            index += 2
        elif word == "OBS":
            layer = None
            index += 1
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    obstructions.setdefault(layer, [])
                elif tokens[index] == "RECT":
                    obstructions[layer].append(rectangle(tokens[index + 1:index + 5], units, path))
                index += 1
                if index >= len(tokens):
                    raise InputError(f"{path}: OBS has no END")
            index += 1
        elif word == "END" and tokens[index + 1] == TOP:
            break
        else:
            index += 1
    if macro is None:
        raise InputError(f"{path}: no MACRO {TOP}")
    if size is None:
        raise InputError(f"{path}: MACRO {TOP} has no SIZE")
    return size, pins, obstructions


def to_units(word, units, path):
    try:
        return round(float(word) * units)
    except ValueError:
        raise InputError(f"{path}: {word!r} is not a number")


def rectangle(words, units, path):
    x1, y1, x2, y2 = (to_units(word, units, path) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[:1] == ["PINS"]:
                    inside = True
                elif words[:2] == ["END", "PINS"]:
                    break
                elif inside:
                    statements.append(line)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not inside:
        raise InputError(f"{path}: no PINS section")

    pins = {}
    for statement in " ".join(statements).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise InputError(f"{path}: unparsed pin statement {statement.strip()[:60]!r}")
        name = tokens[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[]]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" and ports[-1]:
                ports.append([])
            elif word == "LAYER":
                numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                ports[-1].append((tokens[index + 1], numbers))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: pin {name} has orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in ports[-1]:
                    (a, b), (c, d) = turn(x1, y1), turn(x2, y2)
                    pin["shapes"].append((layer, (min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y)))
                ports[-1] = []
                index += 6
                continue
            index += 1
        if any(ports):
            raise InputError(f"{path}: pin {name} has shapes without a place")
        pins[name] = pin
    return units, die, pins


# GEOMETRY
def edges(shape, width, height):
    x1, y1, x2, y2 = shape
    found = set()
    if x1 <= 0:
        found.add("west")
    if x2 >= width:
        found.add("east")
    if y1 <= 0:
        found.add("south")
    if y2 >= height:
        found.add("north")
    return found


def covered_area(rectangles, width, height):
    clipped = [(max(x1, 0), max(y1, 0), min(x2, width), min(y2, height)) for x1, y1, x2, y2 in rectangles]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        length = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def describe(layer, shape, units):
    return f"{layer} ({shape[0] / units:g} {shape[1] / units:g}) ({shape[2] / units:g} {shape[3] / units:g})"


# CHECKS
def check(lef_path, def_path):
    units, die, def_pins = read_def(def_path)
    (width, height), lef_pins, obstructions = read_lef(lef_path, units)
    errors = []
    if die[:2] != (0, 0) or (die[2], die[3]) != (width, height):
        errors.append(f"die: DEF {die[2] / units:g} x {die[3] / units:g} um at "
                      f"({die[0] / units:g} {die[1] / units:g}), LEF SIZE {width / units:g} x {height / units:g}")

    signals = {name for name, pin in def_pins.items() if pin["use"] not in SUPPLY_USES}
    supplies = {name for name, pin in def_pins.items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(def_pins) - set(lef_pins)):
        errors.append(f"pin {name}: in the DEF, not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        errors.append(f"pin {name}: in the abstract, not in the DEF")

    sides = {}
    for name in sorted(signals & set(lef_pins)):
        theirs, ours = def_pins[name], lef_pins[name]
        if theirs["direction"] != ours["direction"] or ours["use"] != "SIGNAL":
            errors.append(f"pin {name}: {ours['direction']} {ours['use']} in the abstract, "
                          f"{theirs['direction']} {theirs['use']} in the DEF")
        if sorted(theirs["shapes"]) != sorted(ours["shapes"]):
            errors.append(f"pin {name}: abstract {', '.join(describe(*shape, units) for shape in ours['shapes'])}, "
                          f"DEF {', '.join(describe(*shape, units) for shape in theirs['shapes'])}")
        place = set().union(*(edges(shape, width, height) for _, shape in theirs["shapes"])) \
            if theirs["shapes"] else set()
        if len(place) != 1:
            errors.append(f"pin {name}: on {'no edge' if not place else ' and '.join(sorted(place))} in the DEF")
        elif place != set().union(*(edges(shape, width, height) for _, shape in ours["shapes"])):
            errors.append(f"pin {name}: on the {place.pop()} edge in the DEF, not in the abstract")
        else:
            side = place.pop()
            sides[side] = sides.get(side, 0) + 1

    for name in sorted(supplies):
        if name not in lef_pins:
            continue
        ours = lef_pins[name]
        layers = {layer for layer, _ in ours["shapes"]}
        if ours["use"] != def_pins[name]["use"]:
            errors.append(f"pin {name}: USE {ours['use']} in the abstract, {def_pins[name]['use']} in the DEF")
        if layers != {SUPPLY_LAYER}:
            errors.append(f"pin {name}: supply shapes on {', '.join(sorted(map(str, layers))) or 'no layer'}, "
                          f"expected {SUPPLY_LAYER} only")
        if sorted(ours["shapes"]) != sorted(def_pins[name]["shapes"]):
            errors.append(f"pin {name}: {len(ours['shapes'])} shapes in the abstract, "
                          f"{len(def_pins[name]['shapes'])} in the DEF, or placed apart")

    # Signal layers must be closed over the whole die. M8 and M9 carry only
    # the block's mesh, so they are closed too, M9 by obstructions and the
    # supply pins together.
    die_area = width * height
    coverage = {}
    for layer in SIGNAL_LAYERS + MESH_LAYERS:
        shapes = list(obstructions.get(layer, []))
        if layer == SUPPLY_LAYER:
            shapes += [shape for name in supplies if name in lef_pins
                       for shape_layer, shape in lef_pins[name]["shapes"] if shape_layer == layer]
        coverage[layer] = covered_area(shapes, width, height) / die_area
        if coverage[layer] < 1:
            errors.append(f"obstruction {layer}: covers {100 * coverage[layer]:.2f}% of the die")

    print(f"die {width / units:g} x {height / units:g} um, {len(signals)} signal and {len(supplies)} supply pins "
          f"in the DEF, {len(lef_pins)} pins in the abstract")
    print("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    print("closed: " + ", ".join(f"{layer} {100 * coverage[layer]:.0f}%" for layer in coverage))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare the block's LEF abstract with its final DEF.")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    args = parser.parse_args()
    try:
        errors = check(args.lef, args.def_file)
    except (InputError, IndexError, ValueError, UnicodeDecodeError) as error:
        print(f"cannot check the abstract: {error}")
        print("handoff abstract: FAIL")
        return 2
    for error in errors:
        print(f"FAIL {error}")
    print(f"handoff abstract: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
