#!/usr/bin/env python3
# Placed design check against planted faults

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "tests" / "flow" / "check_placed.tcl"
FAULTS = ROOT / "tests" / "cases" / "placed_faults.tcl"
PLACED = Path(os.environ.get("CHECK_DB", ROOT / "build/alderney_ave/results/asap7/alderney_ave/base/3_place.odb"))

# Each planted fault and the check that must fail on it
EXPECTED = [
    "macros upright (R0 or MY)",
    "pins on their edges and layers by prefix",
    "no standard cell within 1 um of a macro",
    "no flop without scan",
    "every scan_out port is driven by an AND with scan_en",
    "partial placement blockages in the 9 pin channels",
    "element map and return columns face east",
    "M7 supply straps take",
]


def run_check(database):
    env = dict(os.environ, CHECK_DB=str(database))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CHECK)],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    if not PLACED.is_file():
        print(f"test_check_placed: FAIL  no placed database at {PLACED}")
        return 1

    print(f"test_check_placed: clean run on {PLACED}", flush=True)
    code, log = run_check(PLACED)
    clean = code == 0 and "check: 0 failures" in log
    print(f"test_check_placed: {'ok   ' if clean else 'FAIL '} placed design passes", flush=True)
    if not clean:
        print(log)
        failures += 1

    with tempfile.TemporaryDirectory() as scratch:
        faulty = Path(scratch) / "faulty.odb"
        env = dict(os.environ, FAULT_IN=str(PLACED), FAULT_OUT=str(faulty))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(FAULTS)],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not faulty.is_file():
            print(result.stdout + result.stderr)
            print("test_check_placed: FAIL  faults could not be planted")
            return 1
        code, log = run_check(faulty)
        failed = [line for line in log.splitlines() if line.startswith("check: FAIL")]
        expect = code != 0
        print(f"test_check_placed: {'ok   ' if expect else 'FAIL '} faulty design fails ({len(failed)} checks)", flush=True)
        failures += 0 if expect else 1
        for what in EXPECTED:
            seen = any(what in line for line in failed)
            print(f"test_check_placed: {'ok   ' if seen else 'FAIL '} caught: {what}", flush=True)
            failures += 0 if seen else 1

    print(f"test_check_placed: {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
