#!/usr/bin/env python3

import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)
ADDED = db.Box(100000, 100000, 100400, 100072)  # 25 um from the origin, 0.1 x 0.018 um at 0.25 nm units


def main():
    if len(sys.argv) != 3:
        print("usage: gds_edit.py BASE_GDS EDITED_GDS")
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()

    # ADD ONE RECTANGLE ON M3
    top.shapes(layout.layer(*M3)).insert(ADDED)

    # DELETE ONE SHAPE ON M2
    # The shape with the lowest left and bottom edges is taken, so the edit is
    # the same on every run.
    shapes = top.shapes(layout.layer(*M2))
    if shapes.is_empty():
        print("FAIL the top cell holds no M2 shape")
        return 1
    victim = min(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
    print(f"added on M3 {M3[0]}/{M3[1]}: {ADDED}")
    print(f"deleted on M2 {M2[0]}/{M2[1]}: {victim}")
    shapes.erase(victim)

    layout.write(sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
