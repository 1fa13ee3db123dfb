#!/usr/bin/env python3
# Core utilization

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

NAME = "check-util"

# Starting utilization from the specification's floorplan section, in percent
TARGET = 48.0


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="Standard cells and macros over the core area")
    parser.add_argument("database", help=".odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    parser.add_argument("--max", type=float, help="highest utilization allowed, percent")
    parser.add_argument("--min", type=float, help="lowest utilization allowed, percent")
    args = parser.parse_args()

    layout_db.ensure_openroad(NAME)
    try:
        _, block = layout_db.load(args.database, args.lef)
    except Exception as error:
        finish(False, f"cannot read the layout: {error}")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        finish(False, f"{args.database} has no core area (no rows)")
    say(f"{args.database}: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.1f} um2")

    # Sum the areas by kind; filler is left out
    areas = {"logic": 0.0, "physical": 0.0, "macro": 0.0}
    counts = {"logic": 0, "physical": 0, "macro": 0, "filler": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind_name = master.getType()
        # ASAP7 decaps share the filler class, but they stay in the count
        if master.isFiller() and not master.getName().startswith("DECAP"):
            counts["filler"] += 1
            continue
        if master.isBlock():
            kind = "macro"
        elif kind_name == "CORE_WELLTAP" or kind_name.startswith("ENDCAP") or master.getName().startswith("DECAP"):
            kind = "physical"
        else:
            kind = "logic"
        areas[kind] += area
        counts[kind] += 1
    say(f"standard cells {counts['logic']} ({areas['logic']:.1f} um2), taps, end caps and decaps "
        f"{counts['physical']} ({areas['physical']:.1f} um2), macros {counts['macro']} ({areas['macro']:.1f} um2), "
        f"{counts['filler']} filler cells left out")

    used = sum(areas.values())
    utilization = 100.0 * used / core_area
    say(f"utilization {utilization:.2f}% ({used:.1f} of {core_area:.1f} um2), "
        f"{utilization - TARGET:+.2f} points from the {TARGET:g}% floorplan target")

    # Judge only against the bounds given
    if args.max is None and args.min is None:
        finish(True, f"utilization {utilization:.2f}% reported, no bound given")
    if args.max is not None and utilization > args.max:
        finish(False, f"utilization {utilization:.2f}% is above {args.max:g}%")
    if args.min is not None and utilization < args.min:
        finish(False, f"utilization {utilization:.2f}% is below {args.min:g}%")
    bounds = " and ".join(text for text in (
        f"at least {args.min:g}%" if args.min is not None else "",
        f"at most {args.max:g}%" if args.max is not None else "") if text)
    finish(True, f"utilization {utilization:.2f}% is {bounds}")


if __name__ == "__main__":
    main()
