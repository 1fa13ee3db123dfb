#!/usr/bin/env python3
# Power-grid track shares

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

NAME = "check-grid"

# Track share limits in percent, from the specification's power grid section
LIMITS = {"M4": 10.0, "M5": 10.0, "M6": 10.0, "M7": 25.0}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def layer_share(block, layer, core):
    vertical = layer.getDirection() == "VERTICAL"
    if not vertical and layer.getDirection() != "HORIZONTAL":
        raise RuntimeError(f"{layer.getName()} has no preferred direction")

    # Tracks across the straps, inside the core
    across_low, across_high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    along_low, along_high = (core.yMin(), core.yMax()) if vertical else (core.xMin(), core.xMax())
    tracks = None
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer.getName():
            positions = grid.getGridX() if vertical else grid.getGridY()
            tracks = sorted(p for p in set(positions) if across_low <= p <= across_high)
    if not tracks:
        raise RuntimeError(f"{layer.getName()} has no tracks inside the core")

    # Supply special wires along the layer's direction
    blocked = {}
    straps = 0
    skipped = 0
    half_width = layer.getWidth() / 2
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer.getName():
                    continue
                low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                start, end = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
                # Pads and crossings shorter than their width are not straps.
                if end - start <= high - low:
                    skipped += 1
                    continue
                start, end = max(start, along_low), min(end, along_high)
                if end <= start:
                    continue
                straps += 1

                # A signal wire centred on a track within this reach would break spacing to the strap.
                reach = layer.getSpacing(high - low, end - start) + half_width
                first = bisect.bisect_right(tracks, low - reach)
                last = bisect.bisect_left(tracks, high + reach)
                for track in tracks[first:last]:
                    blocked.setdefault(track, []).append((start, end))

    span = along_high - along_low
    count_share = 100.0 * len(blocked) / len(tracks)
    length_share = 100.0 * sum(merged_length(parts) for parts in blocked.values()) / (len(tracks) * span)
    return {
        "direction": "vertical" if vertical else "horizontal",
        "tracks": len(tracks),
        "taken": len(blocked),
        "straps": straps,
        "skipped": skipped,
        "count_share": count_share,
        "length_share": length_share,
    }


def main():
    parser = argparse.ArgumentParser(description="Share of routing tracks taken by supply straps on M4 to M7")
    parser.add_argument("database", help="placed or routed .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    args = parser.parse_args()

    layout_db.ensure_openroad(NAME)
    try:
        database, block = layout_db.load(args.database, args.lef)
    except Exception as error:
        finish(False, f"cannot read the layout: {error}")
    tech = database.getTech()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    say(f"{args.database}: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")

    # Measure each layer
    failed = []
    for name, limit in LIMITS.items():
        layer = tech.findLayer(name)
        if layer is None:
            finish(False, f"technology has no layer {name}")
        try:
            result = layer_share(block, layer, core)
        except RuntimeError as error:
            finish(False, str(error))
        verdict = "ok" if result["count_share"] <= limit else "over"
        say(f"{name} {result['direction']}: {result['straps']} straps take {result['taken']} of "
            f"{result['tracks']} tracks, {result['count_share']:.2f}% (limit {limit:g}%), "
            f"{result['length_share']:.2f}% of track length, {result['skipped']} short pieces left out: {verdict}")
        if verdict != "ok":
            failed.append(f"{name} {result['count_share']:.2f}% > {limit:g}%")

    if failed:
        finish(False, "supply straps take too many tracks: " + ", ".join(failed))
    finish(True, "supply straps on M4 to M7 are within their track shares")


if __name__ == "__main__":
    main()
