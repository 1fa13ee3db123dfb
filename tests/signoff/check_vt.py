#!/usr/bin/env python3
# Threshold-voltage mix

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

NAME = "check-vt"

# SLVT share limit from the specification's technology section, in percent
SLVT_LIMIT = 28.0

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "parameter", "localparam", "supply0", "supply1", "tri", "always", "initial", "generate", "endgenerate"}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_cells(path, top):
    """Count the cell masters of a structural netlist, hierarchy expanded from its top module."""
    text = strip_comments(open(path, errors="replace").read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        # Statements after the port list; an instance starts a statement.
        children = Counter()
        for statement in body.split(";")[1:]:
            found = INSTANCE.match(statement.strip())
            if found and found.group(1) not in KEYWORDS:
                children[found.group(1)] += 1
        modules[match.group(1)] = children
    if not modules:
        raise RuntimeError(f"{path} holds no module")
    if top is None:
        used = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top modules, name one with --top")
        top = tops[0]
    if top not in modules:
        raise RuntimeError(f"{path} has no module {top}")

    say(f"{path}: top module {top}, {len(modules)} modules")
    masters = Counter()

    def expand(name, times, depth):
        if depth > 64:
            raise RuntimeError(f"module {name} instantiates itself")
        for child, number in modules[name].items():
            if child in modules:
                expand(child, times * number, depth + 1)
            else:
                masters[child] += times * number

    expand(top, 1, 0)
    return masters


def database_cells(path, lefs):
    import layout_db

    _, block = layout_db.load(path, lefs)
    say(f"{path}: block {block.getName()}")
    masters = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        masters[name if not master.isBlock() else f"{name} (block)"] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT among the standard-cell instances")
    parser.add_argument("design", help="structural netlist (.v), .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    parser.add_argument("--top", help="top module of a netlist")
    args = parser.parse_args()

    # Read the instances
    try:
        if args.design.endswith(".v"):
            masters = netlist_cells(args.design, args.top)
        else:
            import layout_db
            layout_db.ensure_openroad(NAME)
            masters = database_cells(args.design, args.lef)
    except (OSError, RuntimeError) as error:
        finish(False, f"cannot read the design: {error}")

    # Sort them by flavor
    flavors = Counter()
    logic_flavors = Counter()
    others = Counter()
    for master, number in masters.items():
        match = CELL.search(master)
        if not match:
            others[master] += number
            continue
        flavors[FLAVORS[match.group(1)]] += number
        if not PHYSICAL.match(master):
            logic_flavors[FLAVORS[match.group(1)]] += number
    for master, number in sorted(others.items()):
        say(f"not a standard cell, left out: {number} x {master}")
    unknown = [master for master in others if not master.endswith("(block)") and not master.startswith("fakeram")]
    if unknown:
        finish(False, f"{len(unknown)} masters are neither ASAP7 cells nor macros: {', '.join(sorted(unknown)[:8])}")

    total = sum(flavors.values())
    logic_total = sum(logic_flavors.values())
    if total == 0 or logic_total == 0:
        finish(False, "no standard-cell instance found")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        say(f"{flavor:5s} {flavors[flavor]:8d} of {total} standard cells, {100.0 * flavors[flavor] / total:6.2f}%; "
            f"{logic_flavors[flavor]:8d} of {logic_total} without tap, filler and decap, "
            f"{100.0 * logic_flavors[flavor] / logic_total:6.2f}%")

    # Judge the larger share, so that late filler never hides SLVT logic
    share = max(100.0 * flavors["SLVT"] / total, 100.0 * logic_flavors["SLVT"] / logic_total)
    if share > SLVT_LIMIT:
        finish(False, f"SLVT takes {share:.2f}% of the standard cells, above {SLVT_LIMIT:g}%")
    finish(True, f"SLVT takes {share:.2f}% of the standard cells, within {SLVT_LIMIT:g}%")


if __name__ == "__main__":
    main()
