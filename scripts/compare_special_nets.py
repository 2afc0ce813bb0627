#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")
SHOWN = 5  # differing shapes printed for each net and layer
TECHNOLOGY_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    order, kinds, vias = [], {}, {}
    for path in paths:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            if match.group(1) not in kinds:
                order.append(match.group(1))
            kinds[match.group(1)] = kind.group(1) if kind else None
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not order:
        raise InputError("no LAYER found in the LEF files")
    return order, kinds, vias


# A cut layer counts as below the limit when the routing layer above it does.
def layers_below(order, kinds, limit):
    if kinds.get(limit) != "ROUTING":
        raise InputError(f"{limit} is no routing layer of the LEF")
    routing = [name for name in order[:order.index(limit)] if kinds[name] == "ROUTING"]
    cuts = [name for index, name in enumerate(order) if kinds[name] == "CUT" and
            next((other for other in order[index + 1:] if kinds[other] == "ROUTING"), None) in routing]
    return set(routing + cuts)


# DEF
def statements(stream, path, section):
    tokens = []
    for number, line in stream:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[:2] == ["END", section]:
            return
        if not tokens and words[0] != "-":
            raise InputError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
        if ";" in words[:-1]:
            raise InputError(f"{path}:{number}: text after ';': {line.strip()[:80]}")
        tokens += [(word, number) for word in words]
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise InputError(f"{path}: no END {section}, the file is cut short")


class Cursor:
    def __init__(self, tokens, path):
        self.tokens, self.path, self.index = tokens, path, 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][0] if position < len(self.tokens) else ";"

    def take(self, wanted=None):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        word = self.tokens[self.index][0]
        if wanted is not None and word != wanted:
            self.fail(f"{wanted!r} expected, {word!r} found")
        self.index += 1
        return word

    def point(self, last=None):
        self.take("(")
        values = []
        while self.peek() != ")" and len(values) < 3:
            word = self.take()
            if not (NUMBER.match(word) or (word == "*" and last is not None and len(values) < 2)):
                self.fail(f"unparsed point value {word!r}")
            values.append(last[len(values)] if word == "*" else int(word))
        self.take(")")
        if len(values) < 2:
            self.fail("point with fewer than two coordinates")
        return tuple(values)

    def fail(self, message):
        raise InputError(f"{self.path}:{self.tokens[min(self.index, len(self.tokens) - 1)][1]}: {message}")


def read_net(tokens, path, vias, cut_of):
    cursor = Cursor(tokens, path)
    cursor.take("-")
    net = cursor.take()
    shapes = []
    while cursor.peek() == "(":
        while cursor.take() != ")":
            pass
    while cursor.peek() != ";":
        cursor.take("+")
        keyword = cursor.take()
        if keyword in WIRING:
            if keyword == "SHIELD":
                cursor.take()
            read_wiring(cursor, keyword, vias, cut_of, shapes)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            name = cursor.take()
            options = " ".join(cursor.take() for _ in range(3)) if cursor.peek(1) == "MASK" else ""
            if keyword == "VIA" and cursor.peek() in ORIENTATIONS:
                options += cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point(points[-1] if points and keyword == "POLYGON" else None))
            if len(points) < {"RECT": 2, "POLYGON": 3, "VIA": 1}[keyword]:
                cursor.fail(f"{keyword} with {len(points)} points")
            if keyword == "VIA":
                shapes += [(cut_of(name, cursor), ("VIA", name, options, point)) for point in points]
            else:
                shapes.append((name, (keyword, options, tuple(points))))
        elif keyword in ATTRIBUTES:
            while cursor.peek() not in ("+", ";"):
                cursor.take()
        else:
            cursor.fail(f"unknown net option + {keyword}")
    return net, shapes


def read_wiring(cursor, status, vias, cut_of, shapes):
    while True:
        layer, width = cursor.take(), cursor.take()
        if not NUMBER.match(width):
            cursor.fail(f"wire width {width!r} is no number")
        head, points, drawn = (status, int(width)), [], False
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
            head += (" ".join(cursor.take() for _ in range(3))[2:],)
        while cursor.peek() not in ("+", ";", "NEW"):
            word = cursor.peek()
            if word == "(":
                points.append(cursor.point(points[-1] if points else None))
                if len(points) > 1:
                    shapes.append((layer, ("WIRE",) + head + tuple(points[-2:])))
                    drawn = True
            elif word == "MASK":
                head += (cursor.take() + " " + cursor.take(),)
            elif word in vias and points:
                name = cursor.take()
                placement = (cursor.take() if cursor.peek() in ORIENTATIONS else "N",)
                if cursor.peek() == "DO":
                    placement += tuple(cursor.take() for _ in range(7))
                    if placement[3:6:2] != ("BY", "STEP"):
                        cursor.fail(f"unparsed via array {' '.join(placement[1:])}")
                cut = cut_of(name, cursor)
                shapes.append((cut, ("VIA", name, points[-1][:2]) + placement + head))
                drawn = True
                # A path that goes on after a via continues on the via's other metal.
                if cursor.peek() == "(":
                    others = vias[name] - {layer, cut}
                    if len(others) != 1:
                        cursor.fail(f"wire continues after via {name} on no single layer")
                    layer = others.pop()
            else:
                cursor.fail(f"unparsed routing token {word!r}")
        if not points:
            cursor.fail(f"wiring on {layer} without points")
        if not drawn:
            shapes.append((layer, ("POINT",) + head + (points[0],)))
        if cursor.peek() != "NEW":
            return
        cursor.take("NEW")


def read_def(path, lef_vias, kinds):
    vias = {name: set(layers) for name, layers in lef_vias.items()}

    def cut_of(name, cursor):
        cuts = [layer for layer in vias.get(name, ()) if kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            cursor.fail(f"via {name} has {len(cuts)} cut layers in the LEF and DEF")
        return cuts[0]

    units, declared, nets = None, None, {}
    with open(path, encoding="utf-8") as handle:
        stream = enumerate(handle, 1)
        for number, line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = words[3]
            elif words[:1] == ["VIAS"]:
                for tokens in statements(stream, path, "VIAS"):
                    words = [word for word, _ in tokens]
                    layers = {words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")}
                    if "LAYERS" in words:
                        layers.update(words[words.index("LAYERS") + 1:words.index("LAYERS") + 4])
                    vias[words[1]] = layers
            elif words[:1] == ["SPECIALNETS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                declared = int(words[1])
                for tokens in statements(stream, path, "SPECIALNETS"):
                    net, shapes = read_net(tokens, path, vias, cut_of)
                    if net in nets:
                        raise InputError(f"{path}:{tokens[0][1]}: net {net} is written twice")
                    nets[net] = shapes
                break
    if declared != len(nets):
        raise InputError(f"{path}: " + ("no SPECIALNETS section" if declared is None else
                                        f"SPECIALNETS declares {declared} nets, {len(nets)} read"))
    return units, nets


# COMPARISON
def compare(first, second, below):
    (units, nets), (other_units, other_nets) = first, second
    failures = 0
    if units != other_units:
        print(f"FAIL units: {units} in the first DEF, {other_units} in the second")
        failures += 1
    compared = 0
    for net in sorted(set(nets) | set(other_nets)):
        sides = [Counter(shape for shape in side.get(net, ()) if below is None or shape[0] in below)
                 for side in (nets, other_nets)]
        layers = sorted({layer for side in sides for layer, _ in side})
        if not layers:
            print(f"FAIL {net}: no shapes on the layers compared")
            failures += 1
        for layer in layers:
            kept = [Counter({shape: count for shape, count in side.items() if shape[0] == layer}) for side in sides]
            only = (kept[0] - kept[1], kept[1] - kept[0])
            totals = [sum(side.values()) for side in kept + list(only)]
            compared += totals[0]
            verdict = "FAIL" if totals[2] or totals[3] else "PASS"
            failures += verdict == "FAIL"
            print(f"{verdict} {net} {layer}: {totals[0]} shapes in the first DEF, {totals[1]} in the second, "
                  f"{totals[2]} only in the first, {totals[3]} only in the second")
            for title, shapes in zip(("first", "second"), only):
                for shape in sorted(shapes, key=str)[:SHOWN]:
                    print(f"FAIL {net} {layer} only in the {title}: " + " ".join(map(str, shape[1])))
    scope = "all layers" if below is None else "layers " + " ".join(sorted(below))
    print(f"special nets: {'FAIL' if failures else 'PASS'} ({compared} shapes of the first DEF on {scope})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the SPECIALNETS shapes (wires, vias, rectangles, "
                                                 "polygons) of two DEF files, per net and layer.")
    parser.add_argument("first", help="reference DEF")
    parser.add_argument("second", help="DEF to compare")
    parser.add_argument("--lef", nargs="+", help="technology LEF with the layer order and vias "
                                                 f"(default: $FLOW_HOME/{TECHNOLOGY_LEF})")
    parser.add_argument("--below", metavar="LAYER",
                        help="compare only routing layers under LAYER and the cut layers between them")
    args = parser.parse_args()
    try:
        order, kinds, lef_vias = read_lef(args.lef or [os.path.join(os.environ.get("FLOW_HOME", ""), TECHNOLOGY_LEF)])
        below = layers_below(order, kinds, args.below) if args.below else None
        return compare(read_def(args.first, lef_vias, kinds), read_def(args.second, lef_vias, kinds), below)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"FAIL input: {error}")
    print("special nets: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
