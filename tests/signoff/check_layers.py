#!/usr/bin/env python3
# Nothing above M7

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

NAME = "check-layers"

# Layers that the seven-layer stack removes; V9 and Pad sit above M9 and go with it
REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def read_layer_map(path):
    """Return {name: [(layer, datatype), ...]} from a KLayout technology file."""
    text = open(path).read()
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        entries.setdefault(name, []).append((int(layer), int(datatype)))
    for name, layer, datatype in re.findall(r"<symbols>\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*</symbols>", text):
        entries.setdefault(name, []).append((int(layer), int(datatype)))
    return entries


def check_gds(path, map_path):
    import klayout.db as kdb

    # GDS layer numbers of the removed layers
    entries = read_layer_map(map_path)
    names = {}
    removed_numbers = {}
    for name, pairs in entries.items():
        base = name.split(".")[0]
        for layer, datatype in pairs:
            names.setdefault((layer, datatype), name)
            if base in REMOVED:
                removed_numbers.setdefault(layer, base)
    missing = [name for name in REMOVED if name != "Pad" and name not in removed_numbers.values()]
    if missing:
        raise RuntimeError(f"layer map {map_path} has no entry for {', '.join(missing)}")
    say("removed layers in " + map_path + ": "
        + ", ".join(f"{name} {number}/*" for number, name in sorted(removed_numbers.items())))

    # Count shapes on every layer, cell by cell
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"{path}: {layout.cells()} cells, top {', '.join(tops)}, dbu {layout.dbu:g} um")
    found = 0
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                     layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = 0
        cells = Counter()
        for cell in layout.each_cell():
            number = cell.shapes(index).size()
            if number:
                shapes += number
                cells[cell.name] += number
        if not shapes:
            continue
        label = names.get((info.layer, info.datatype), "not in the map")
        if info.layer in removed_numbers:
            found += shapes
            where = ", ".join(f"{name} ({number})" for name, number in cells.most_common(5))
            say(f"{info.layer}/{info.datatype} {label}: {shapes} shapes, on a removed layer, in {where}")
        else:
            say(f"{info.layer}/{info.datatype} {label}: {shapes} shapes")
    return found


def check_database(path, lefs):
    """Run inside OpenROAD: count what the database holds on the removed layers, exit 1 if anything."""
    import odb
    import layout_db

    database, block = layout_db.load(path, lefs)
    tech = database.getTech()
    present = [name for name in REMOVED if tech.findLayer(name) is not None]
    say(f"odb {path}: block {block.getName()}")
    if not present:
        say(f"odb technology has none of {', '.join(REMOVED)}")
        sys.exit(0)
    say(f"odb technology still has {', '.join(present)}")

    def removed(layer):
        return layer is not None and layer.getName() in REMOVED

    def via_removed(via):
        return via is not None and any(removed(box.getTechLayer()) for box in via.getBoxes())

    counts = Counter()

    # Pins, obstructions and fill of the block
    for term in block.getBTerms():
        for pin in term.getBPins():
            counts["pins"] += sum(removed(box.getTechLayer()) for box in pin.getBoxes())
    for obstruction in block.getObstructions():
        counts["obstructions"] += removed(obstruction.getBBox().getTechLayer())
    for fill in block.getFills():
        counts["fill"] += removed(fill.getTechLayer())

    # Special wires and vias
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    counts["special vias"] += via_removed(box.getTechVia() or box.getBlockVia())
                else:
                    counts["special wires"] += removed(box.getTechLayer())

    # Routed wires and vias
    decoder = odb.dbWireDecoder()
    segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in segments:
                counts["wires"] += removed(decoder.getLayer())
            elif step == odb.dbWireDecoder.TECH_VIA:
                counts["vias"] += via_removed(decoder.getTechVia())
            elif step == odb.dbWireDecoder.VIA:
                counts["vias"] += via_removed(decoder.getVia())
            step = decoder.next()

    # Pins and obstructions of the masters in use
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        hits = sum(removed(box.getTechLayer()) for box in master.getObstructions())
        for term in master.getMTerms():
            for pin in term.getMPins():
                hits += sum(removed(box.getTechLayer()) for box in pin.getGeometry())
        if hits:
            counts[f"shapes of {master.getName()}"] += hits

    for what, number in sorted(counts.items()):
        say(f"odb {what} on removed layers: {number}")
    sys.exit(1 if sum(counts.values()) else 0)


def main():
    parser = argparse.ArgumentParser(description="No shape on V7, M8, V8, M9 or above in a GDS and a database")
    parser.add_argument("--gds", help="GDS (or GDS text) to read with KLayout")
    parser.add_argument("--odb", help=".odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology file of the kit, which still maps the removed layers")
    parser.add_argument("--inside-openroad", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.inside_openroad:
        check_database(args.odb, args.lef)
    if not args.gds and not args.odb:
        finish(False, "nothing to check: give --gds, --odb or both")

    problems = []

    # GDS through KLayout
    if args.gds:
        try:
            import klayout.db  # noqa: F401
        except ImportError:
            python = os.environ.get("PYTHON_EXE")
            if python and os.path.realpath(python) != os.path.realpath(sys.executable):
                say(f"no klayout module here, running under {python}")
                os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])
            finish(False, "no klayout module in this Python; set PYTHON_EXE to one that has it")
        try:
            shapes = check_gds(args.gds, args.layer_map)
        except (OSError, RuntimeError) as error:
            finish(False, f"cannot check the GDS: {error}")
        if shapes:
            problems.append(f"{shapes} GDS shapes")

    # Database in a child OpenROAD
    if args.odb:
        command = ["openroad", "-python", "-no_splash", "-no_init", "-exit", "-threads", "4",
                   os.path.abspath(__file__), "--inside-openroad", "--odb", args.odb]
        for lef in args.lef:
            command += ["--lef", lef]
        try:
            result = subprocess.run(command, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            finish(False, f"cannot start openroad ({error})")
        print(result.stdout, end="", flush=True)
        if result.returncode == 1 and f"{NAME}: odb " in result.stdout and "Traceback" not in result.stdout:
            problems.append("database objects")
        elif result.returncode != 0:
            finish(False, f"openroad ended with code {result.returncode} while reading {args.odb}")

    if problems:
        finish(False, "shapes above M7: " + ", ".join(problems))
    finish(True, "no shape on V7, M8, V8, M9, V9 or Pad")


if __name__ == "__main__":
    main()
