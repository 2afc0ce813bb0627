#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    db = None

LAYER_MAPS = ("platforms/asap7/KLayout/asap7.lyp", "platforms/asap7/KLayout/asap7.lyt")
HEADER = ["layer", "name", "shapes_first", "shapes_second", "added", "removed"]


class InputError(Exception):
    pass


# INPUTS
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    return {"path": path, "layout": layout, "top": tops[0], "layers": layers}


# The layer properties name every drawn layer ("19 / 0 M1 drawing"), the
# technology's LEF/DEF map adds the die area and the cell outline.
def read_names(paths):
    names = {}
    for path in paths:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
        found = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>", text)
        found += [(name, layer, datatype) for name, layer, datatype in
                  re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)]
        if not found:
            raise InputError(f"{path}: no layer names")
        for name, layer, datatype in found:
            names.setdefault((int(layer), int(datatype)), re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip())
    return names


# SHAPES
# Boxes, paths and polygons are compared as normalised polygons, so a box and
# the polygon of its outline count as the same shape.
def shape_key(shape):
    if shape.is_text():
        return shape.text
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return shape.polygon
    raise InputError(f"unsupported shape {shape}")


def instance_key(layout, instance):
    key = (layout.cell_name(instance.cell_index), str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def digest(side, cell):
    cache = side["digests"]
    if cell.cell_index() not in cache:
        layout = side["layout"]
        summary = hashlib.sha256()
        for layer, index in sorted(side["layers"].items()):
            keys = sorted(str(shape_key(shape)) for shape in cell.shapes(index).each())
            if keys:
                summary.update(f"{layer}:{keys}".encode())
        children = sorted(instance_key(layout, instance) + (digest(side, instance.cell),)
                          for instance in cell.each_inst())
        summary.update(str(children).encode())
        cache[cell.cell_index()] = summary.hexdigest()
    return cache[cell.cell_index()]


def flat_shapes(side, cell, index):
    cache = side["flat"]
    if (cell.cell_index(), index) not in cache:
        shapes = cache[(cell.cell_index(), index)] = Counter()
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes[shape_key(iterator.shape()).transformed(iterator.trans())] += 1
            iterator.next()
    return cache[(cell.cell_index(), index)]


# Flattened shape counts come from each cell's own shapes and its number of
# placements, which is far faster than walking every flattened shape.
def count_shapes(side, cell, index):
    cache, placements = side["counts"], side["placements"]
    if (cell.cell_index(), index) not in cache:
        if cell.cell_index() not in placements:
            placements[cell.cell_index()] = Counter()
            for instance in cell.each_inst():
                placements[cell.cell_index()][instance.cell_index] += instance.size()
        total = cell.shapes(index).size()
        for child, elements in placements[cell.cell_index()].items():
            total += elements * count_shapes(side, side["layout"].cell(child), index)
        cache[(cell.cell_index(), index)] = total
    return cache[(cell.cell_index(), index)]


# COMPARISON
# Every instance of the top cell is matched by master and placement. Shapes
# can differ only in the top cell's own shapes, in unmatched instances and in
# matched instances of a master whose content differs. Equal shapes among
# these cancel, so the result is the exact difference of the two flattened
# shape multisets.
def compare(sides, names):
    for side in sides:
        side.update(keys=Counter(), digests={}, flat={}, counts={}, placements={})
        children = side["placements"][side["top"].cell_index()] = Counter()
        for instance in side["top"].each_inst():
            side["keys"][instance_key(side["layout"], instance)] += 1
            children[instance.cell_index] += instance.size()
    masters = {key[0] for side in sides for key in side["keys"]}
    changed = {name for name in masters if all(side["layout"].has_cell(name) for side in sides)
               and digest(sides[0], sides[0]["layout"].cell(name)) != digest(sides[1], sides[1]["layout"].cell(name))}

    for side, other in ((sides[0], sides[1]), (sides[1], sides[0])):
        side["extra"], side["elements"] = {}, {}
        for key, count in side["keys"].items():
            matched = min(count, other["keys"][key])
            extra = count - matched + (matched if key[0] in changed else 0)
            if extra:
                side["extra"][key] = extra
        if side["extra"]:
            for instance in side["top"].each_inst():
                key = instance_key(side["layout"], instance)
                if key in side["extra"] and key not in side["elements"]:
                    side["elements"][key] = list(instance.cell_inst.each_cplx_trans())

    rows = []
    for layer in sorted(sides[0]["layers"].keys() | sides[1]["layers"].keys()):
        found = []
        for side in sides:
            shapes, total, index = Counter(), 0, side["layers"].get(layer)
            if index is not None:
                total = count_shapes(side, side["top"], index)
                shapes.update(shape_key(shape) for shape in side["top"].shapes(index).each())
                for key, count in side["extra"].items():
                    flat = flat_shapes(side, side["layout"].cell(key[0]), index)
                    for transformation in side["elements"][key]:
                        for shape, number in flat.items():
                            shapes[shape.transformed(transformation)] += number * count
            found.append((shapes, total))
        (removed, total_first), (added, total_second) = found
        removed, added = removed - added, added - removed
        rows.append([f"{layer[0]}/{layer[1]}", names.get(layer, "unnamed"), total_first, total_second,
                     sum(added.values()), sum(removed.values())])
    return rows


# REPORT
def main():
    parser = argparse.ArgumentParser(
        description="Shapes per GDS layer of two layouts and the shapes added and removed, from the exact "
                    "comparison of the flattened top cells (boxes, paths and polygons as polygons, and texts).")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS to compare")
    parser.add_argument("--csv", help="table to write as CSV")
    parser.add_argument("--layer-map", nargs="+",
                        help="KLayout layer properties or technology files with the layer names "
                             "(default: the platform's asap7.lyp and asap7.lyt under $FLOW_HOME)")
    args = parser.parse_args()
    started = time.time()
    try:
        if db is None:
            raise InputError("the klayout module is not installed for this Python")
        names = read_names(args.layer_map or [os.path.join(os.environ.get("FLOW_HOME", ""), path)
                                              for path in LAYER_MAPS])
        sides = [read_layout(args.first), read_layout(args.second)]
        top_names = [side["top"].name for side in sides]
        if top_names[0] != top_names[1]:
            raise InputError(f"top cell {top_names[0]} of the first GDS differs from {top_names[1]}")
        if abs(sides[0]["layout"].dbu - sides[1]["layout"].dbu) > 1e-12:
            raise InputError(f"database unit {sides[0]['layout'].dbu} differs from {sides[1]['layout'].dbu}")
        rows = compare(sides, names)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"{'layer':<8} {'name':<18} {'first':>10} {'second':>10} {'added':>8} {'removed':>8}")
    for row in rows:
        print(f"{row[0]:<8} {row[1]:<18} {row[2]:>10} {row[3]:>10} {row[4]:>8} {row[5]:>8}")
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(rows)
    changed = [f"{row[1]} {row[0]}" for row in rows if row[4] or row[5]]
    print(f"top cell {top_names[0]}, {len(rows)} layers compared in {time.time() - started:.0f} s")
    print(f"layers changed: {len(changed)}" + (f" ({', '.join(changed)})" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
