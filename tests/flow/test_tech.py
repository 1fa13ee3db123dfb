#!/usr/bin/env python3
# Seven-layer technology test

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "flow" / "tech" / "make_tech.py"
CASES = ROOT / "tests" / "cases"
failures = 0


def run(*args):
    result = subprocess.run([sys.executable, str(GENERATOR), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def expect(condition, what):
    global failures
    print(f"test_tech: {'ok   ' if condition else 'FAIL '} {what}", flush=True)
    if not condition:
        failures += 1


with tempfile.TemporaryDirectory() as scratch:
    scratch = Path(scratch)

    # Build from the kit
    out = scratch / "good"
    code, log = run("--out", out)
    expect(code == 0, "platform builds from the kit")
    lef = (out / "lef" / "asap7_tech_m7.lef").read_text() if code == 0 else ""
    lyt = (out / "KLayout" / "asap7_m7.lyt").read_text() if code == 0 else ""
    rc = (out / "setRC.tcl").read_text() if code == 0 else ""
    expect("LAYER M7" in lef and "LAYER M8" not in lef and "VIA78" not in lef and "M8_M7" not in lef,
           "technology LEF ends at M7 without V7 or its vias")
    expect("'M7 : 70/0'" in lyt and "80/0" not in lyt and "75/0" not in lyt and "90/0" not in lyt,
           "layer map streams M7 and nothing above")
    expect("M7" in rc and "M8" not in rc and "V7" not in rc, "RC set-up ends at M7 and V6")

    # Refuse a source LEF without M7
    code, log = run("--out", scratch / "short", "--tech-lef", CASES / "tech_without_m7.lef")
    expect(code != 0 and "no routing layer M7" in log, "refuses a source LEF without M7")

    # Refuse output that still names M8
    code, log = run("--out", scratch / "named", "--tech-lef", CASES / "tech_m8_rule_on_m7.lef")
    expect(code != 0 and "still names M8" in log, "refuses a trimmed LEF that still names M8")

    # Refuse a GDS with a shape on M8
    import klayout.db as kdb
    layout = kdb.Layout()
    cell = layout.create_cell("stray_m8")
    cell.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 400, 400))
    stray = scratch / "stray_m8.gds"
    layout.write(str(stray))
    code, log = run("--check-gds", stray)
    expect(code != 0 and "on M8" in log, "finds a shape on M8 in a GDS")

print(f"test_tech: {failures} failures", flush=True)
sys.exit(1 if failures else 0)
