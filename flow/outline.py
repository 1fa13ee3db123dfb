#!/usr/bin/env python3
# Core outline from the first synthesis

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.48
ASPECT = 4.0
ROW = 0.27
SITE = 0.054
MARGIN = 2.16


def liberty_areas(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    return {name: float(area) for name, area in
            re.findall(r"cell\s*\(\s*(\S+?)\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", text)}


def main():
    parser = argparse.ArgumentParser(description="Size the core from a Yosys cell report.")
    parser.add_argument("stat", type=Path, help="synth_stat.txt of the first synthesis")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    args = parser.parse_args()

    text = args.stat.read_text()
    counts = {name: int(count) for count, name in
              re.findall(r"^\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+|fakeram_\w+)\s*$", text, re.MULTILINE)}
    if not counts:
        print(f"outline: ERROR: no cell counts in {args.stat}", file=sys.stderr)
        return 1
    areas = {}
    for lib in sorted((args.kit / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        areas.update(liberty_areas(lib))
    # Macros count by their LEF outline, which is larger than their Liberty area
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", (args.kit / "lef" / f"{macro}.lef").read_text())
        areas[macro] = float(size.group(1)) * float(size.group(2))

    cells = macros = scan = 0.0
    flops = 0
    for name, count in counts.items():
        if name not in areas:
            print(f"outline: ERROR: no area for {name}", file=sys.stderr)
            return 1
        if name.startswith("fakeram"):
            macros += count * areas[name]
            continue
        cells += count * areas[name]
        match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            twin = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
            scan += count * (areas[twin] - areas[name])
            flops += count

    core = (cells + scan + macros) / UTILIZATION
    height = math.ceil(math.sqrt(core / ASPECT) / ROW) * ROW
    width = math.ceil(ASPECT * height / SITE) * SITE
    print(f"outline: cells {cells:.1f} um2, scan swap of {flops} flops adds {scan:.1f} um2, macros {macros:.1f} um2")
    print(f"outline: core {width:.3f} x {height:.3f} um ({width * height:.0f} um2), "
          f"utilization {100 * (cells + scan + macros) / (width * height):.1f}%")
    print(f"export CORE_AREA = {MARGIN:g} {MARGIN:g} {MARGIN + width:.3f} {MARGIN + height:.3f}")
    print(f"export DIE_AREA = 0 0 {2 * MARGIN + width:.3f} {2 * MARGIN + height:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
