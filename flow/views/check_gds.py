#!/usr/bin/env python3
# GDS view layers

import argparse
import sys

NAME = "views-gds"

# ASAP7 GDS numbers of the routing stack, in order from the bottom
STACK = [
    (18, "V0"), (19, "M1"), (21, "V1"), (20, "M2"), (25, "V2"), (30, "M3"), (35, "V3"),
    (40, "M4"), (45, "V4"), (50, "M5"), (55, "V5"), (60, "M6"), (65, "V6"), (70, "M7"),
    (75, "V7"), (80, "M8"), (85, "V8"), (90, "M9"), (95, "V9"),
]
LAYER_NAMES = dict(STACK)
ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9"}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="List the metal and via layers of a GDS, fail on any above M7")
    parser.add_argument("gds", help="GDS, or GDS text")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        say(f"FAIL no klayout module in {sys.executable}; run it with PYTHON_EXE")
        return 1

    # Read the layout
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say(f"FAIL cannot read {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    say(f"{args.gds}: {layout.cells()} cells, top {', '.join(tops) or 'none'}")
    if not tops:
        say("FAIL no top cell")
        return 1

    # Count shapes on each routing layer, datatypes together
    shapes = {}
    cells = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number not in LAYER_NAMES:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes[number] = shapes.get(number, 0) + count
                cells.setdefault(number, set()).add(cell.name)

    # List them from the bottom
    bad = []
    for number, name in STACK:
        if number not in shapes:
            continue
        note = ""
        if name in ABOVE_M7:
            bad.append(name)
            where = sorted(cells[number])
            note = f", above M7 ({', '.join(where[:5])}{' and more' if len(where) > 5 else ''})"
        say(f"{name} ({number}): {shapes[number]} shapes in {len(cells[number])} cells{note}")

    if bad:
        say(f"FAIL layers above M7: {', '.join(bad)}")
        return 1
    present = [name for number, name in STACK if number in shapes]
    say(f"PASS {present[0] if present else 'no layer'} to {present[-1] if present else 'none'}, nothing above M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
