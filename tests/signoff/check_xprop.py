#!/usr/bin/env python3
# Four-state control outputs after reset

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import sim_models  # noqa: E402

NAME = "check-xprop"
BENCH = os.path.join(HERE, "xprop_tb.sv")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def compile_design(label, sources, out_dir, extra_flags=()):
    """Compile the bench and sources with Icarus; return the image or None."""
    image = os.path.join(out_dir, f"{label}.vvp")
    command = ["iverilog", "-g2012", *extra_flags, "-o", image, "-s", "xprop_tb", BENCH, *sources]
    say(f"{label}: compiling {len(sources)} files with {' '.join(command[:2 + len(extra_flags)])}")
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"{label}: iverilog did not run ({error})")
        return None
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line and "constant selects in always_*" not in line]
    with open(os.path.join(out_dir, f"{label}.compile.log"), "w") as log:
        log.write("\n".join(messages) + "\n")
    if result.returncode != 0:
        for line in messages[:20]:
            say(f"{label}: {line}")
        return None
    return image


def simulate(label, image, out_dir, timeout):
    command = ["vvp", "-n", image]
    say(f"{label}: running {' '.join(command)}")
    log_path = os.path.join(out_dir, f"{label}.log")
    state = {"verdict": None, "corrupted": 0}

    def on_line(line):
        if line.startswith("warning: ce_in"):
            state["corrupted"] += 1
            if state["corrupted"] <= 5:
                say(f"{label}: SRAM model: {line[9:]}")
        elif line.startswith("xprop:"):
            say(f"{label}: {line[7:]}")
        elif line.strip() in ("XPROP PASS", "XPROP FAIL"):
            state["verdict"] = line.strip() == "XPROP PASS"

    try:
        finished = sim_models.run_streaming(command, log_path, timeout, on_line, cwd=out_dir)
    except OSError as error:
        say(f"{label}: vvp did not run ({error})")
        return False
    if state["corrupted"]:
        say(f"{label}: SRAM model: {state['corrupted']} accesses with an unknown write enable or write address")
    if not finished:
        say(f"{label}: simulation passed its time-out of {timeout} s")
        return False
    if state["verdict"] is None:
        say(f"{label}: the bench ended without a verdict, see {log_path}")
        return False
    return state["verdict"]


def main():
    parser = argparse.ArgumentParser(description="No unknown control output after reset, in Icarus from an all-X start")
    parser.add_argument("--rtl", action="store_true", help="run the RTL named in design.json")
    parser.add_argument("--netlist", action="append", default=[], help="run a gate-level netlist of alderney_ave")
    parser.add_argument("--top", default="alderney_ave", help="top module of the netlists")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "xprop"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    if not args.rtl and not args.netlist:
        finish(False, "nothing to run: give --rtl, --netlist FILE or both")
    os.makedirs(args.out, exist_ok=True)
    try:
        macros = sim_models.macro_models(os.path.join(args.out, "models"))
    except (OSError, RuntimeError) as error:
        finish(False, f"cannot prepare the SRAM models: {error}")
    results = {}

    # RTL as design.json lists it
    if args.rtl:
        try:
            design = json.load(open(args.design))
            sources = [os.path.join(ROOT, path) for path in design["files"]]
        except (OSError, ValueError, KeyError) as error:
            finish(False, f"cannot read {args.design}: {error}")
        # Icarus cannot compile concurrent assertions; they are the bench's concern, not this check's.
        say("rtl: concurrent assertions are left out (-gsupported-assertions)")
        image = compile_design("rtl", sources + macros, args.out, ("-gsupported-assertions",))
        if image is None:
            say("rtl: Icarus cannot read the SystemVerilog RTL, so the RTL is not checked")
            results["rtl"] = False
        else:
            results["rtl"] = simulate("rtl", image, args.out, args.timeout)

    # Netlists with the kit's cell models
    if args.netlist:
        try:
            cells = sim_models.cell_models(os.path.join(args.out, "models", "cells"))
        except (OSError, RuntimeError) as error:
            finish(False, f"cannot prepare the cell models: {error}")
    for index, netlist in enumerate(args.netlist):
        label = f"netlist{index}" if len(args.netlist) > 1 else "netlist"
        if not os.path.isfile(netlist):
            say(f"{label}: no such netlist {netlist}")
            results[label] = False
            continue
        say(f"{label}: {netlist}")
        image = compile_design(label, [netlist, *cells, *macros], args.out, (f"-DXPROP_TOP={args.top}",))
        results[label] = image is not None and simulate(label, image, args.out, args.timeout)

    for label, passed in results.items():
        say(f"{label}: {'clean' if passed else 'failed'}")
    failed = [label for label, passed in results.items() if not passed]
    if failed:
        finish(False, f"unknown control outputs or runs that could not finish: {', '.join(failed)}")
    finish(True, f"every control output is 0 or 1 after reset in {', '.join(results)}")


if __name__ == "__main__":
    main()
