#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import sim_models  # noqa: E402

NAME = "check-scan"
SHIFT_PERIOD_PS = 10000
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def read_chains(path):
    """Chain file: one line per chain, 'SCAN_IN SCAN_OUT FLOP FLOP ...' from scan-in to scan-out."""
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not words[0].startswith("scan_in") or not words[1].startswith("scan_out"):
            raise RuntimeError(f"{path}:{number}: expected 'scan_in[N] scan_out[N] FLOP ...'")
        chains.append({"line": number, "in": words[0], "out": words[1], "flops": [plain(word) for word in words[2:]]})
    if not chains:
        raise RuntimeError(f"{path} lists no chain")

    # Each port and flop at most once
    seen = {}
    for chain in chains:
        for name in [chain["in"], chain["out"], *chain["flops"]]:
            if name in seen:
                raise RuntimeError(f"{path}:{chain['line']}: {name} is also on line {seen[name]}")
            seen[name] = chain["line"]
    return chains


def plain(name):
    """Instance name without Verilog escapes, as netlists and databases may spell it either way."""
    return name.replace("\\", "")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path, top):
    """Return the top module's ports and its instances by name with their masters."""
    text = strip_comments(open(path, errors="replace").read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise RuntimeError(f"{path} has no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*[;,]", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    instances = {}
    spellings = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            instances[plain(name)] = master
            spellings[plain(name)] = name.lstrip("\\")
    if not ports:
        raise RuntimeError(f"{path}: module {top} declares no ports")
    return ports, instances, spellings


def port_bit(name, ports):
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
    if not match or match.group(1) not in ports:
        raise RuntimeError(f"{name} is not a port of the top module")
    base, bit = match.group(1), int(match.group(2) or 0)
    if bit >= ports[base][1]:
        raise RuntimeError(f"{name} is outside the port's width of {ports[base][1]}")
    return base, bit


def write_bench(path, top, ports, chains, spellings, clocks, scan_enable, pattern_length, seed):
    generator = random.Random(seed)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + pattern_length
    lines = ["// Scan shift testbench, written by tests/signoff/check_scan.py", "",
             "`timescale 1ps/1ps", "", "module scan_tb;"]

    # Port signals; inputs other than clocks and scan enable sit at their idle level
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        idle = "1'b1" if name == scan_enable or name.endswith("rst_n") else "1'b0"
        start = f" = {{{width}{{{idle}}}}}" if direction == "input" else ""
        lines.append(f"  {kind} {vector}{name}{start};")
    lines.append(f"  {top} dut (.*);")
    lines.append("")

    # Patterns, one bit per shift cycle
    for index, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits[::-1]};")
    lines.append("")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("")
    lines.append("  task automatic expect_bit(input int chain, input int cycle, input logic seen, input logic wanted);")
    lines.append("    checked++;")
    lines.append("    if (seen !== wanted) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 20) $display(\"scan: chain %0d shift %0d scan_out %b, expected %b\", chain, cycle, seen, wanted);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  int misplaced = 0;")
    lines.append("")
    lines.append("  task automatic misplaced_flop(input int chain, input int stage);")
    lines.append("    misplaced++;")
    lines.append("    if (misplaced <= 20) $display(\"scan: chain %0d flop %0d of the chain file holds the wrong bit\", chain, stage);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      if (cycle % 256 == 0) $display(\"scan: shift %0d of {cycles}\", cycle);")

    # Drive scan-in in the low phase, check scan-out just before the rising edge
    for index, chain in enumerate(chains):
        base, bit = port_bit(chain["in"], ports)
        target = f"{base}[{bit}]" if ports[base][1] > 1 else base
        lines.append(f"      {target} = PATTERN_{index}[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_PS // 2 - 100};")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        base, bit = port_bit(chain["out"], ports)
        source = f"{base}[{bit}]" if ports[base][1] > 1 else base
        # Each SDFH stage stores its scan input and drives QN, so the pattern comes out inverted per stage.
        flip = "~" if length % 2 else ""
        lines.append(f"      if (cycle >= {length} && cycle < {length + pattern_length}) "
                     f"expect_bit({index}, cycle, {source}, {flip}PATTERN_{index}[cycle - {length}]);")
    lines.append("      #100;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_PS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("")

    # Every flop in the order that the chain file gives: stage k holds the bit shifted in k + 1 edges ago
    lines.append("    misplaced = 0;")
    for index, chain in enumerate(chains):
        for stage, name in enumerate(chain["flops"]):
            flip = "~" if (stage + 1) % 2 else ""
            lines.append(f"    if (dut.\\{spellings[name]} .QN !== {flip}PATTERN_{index}[{cycles - 1 - stage}]) "
                         f"misplaced_flop({index}, {stage});")
    lines.append(f"    $display(\"scan: %0d flops do not hold the bit of their place in the chain file\", misplaced);")
    lines.append("    errors += misplaced;")
    lines.append("    end_of_run();")
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic end_of_run;")
    lines.append(f"    $display(\"scan: {len(chains)} chains, {cycles} shift cycles, %0d bits checked, %0d wrong\", checked, errors);")
    lines.append("    if (errors == 0 && checked > 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="scan-stitched netlist, or an .odb to write one from")
    parser.add_argument("chains", help="chain file: 'scan_in[N] scan_out[N] FLOP ...' per line, scan-in side first")
    parser.add_argument("--top", default="alderney_ave")
    parser.add_argument("--clock", action="append", help="clock port, toggled in shift (default: every *clk input)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--pattern", type=int, default=64, help="bits checked at each scan-out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    # Write the netlist of a database first
    if args.netlist.endswith(".odb"):
        os.makedirs(args.out, exist_ok=True)
        netlist = os.path.join(args.out, "from_database.v")
        script = os.path.join(args.out, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(args.netlist)}}}\nwrite_verilog {{{netlist}}}\n")
        say(f"writing {netlist} from {args.netlist}")
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                    text=True, capture_output=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            finish(False, f"openroad did not write the netlist ({error})")
        if result.returncode != 0 or not os.path.isfile(netlist):
            for line in (result.stdout + result.stderr).splitlines()[-10:]:
                say(line)
            finish(False, f"openroad could not write a netlist from {args.netlist}")
        args.netlist = netlist

    # Read the chains and the netlist
    try:
        chains = read_chains(args.chains)
        ports, instances, spellings = read_netlist(args.netlist, args.top)
    except (OSError, RuntimeError) as error:
        finish(False, f"cannot read the inputs: {error}")
    say(f"{args.netlist}: top {args.top}, {len(instances)} instances, {len(ports)} ports")
    lengths = [len(chain["flops"]) for chain in chains]
    say(f"{args.chains}: {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")

    # Compare the chain file with the netlist's flops
    problems = []
    scan_flops = {name for name, master in instances.items() if SCAN_FLOP.match(master)}
    plain_flops = [name for name, master in instances.items() if PLAIN_FLOP.match(master)]
    for chain in chains:
        for name in chain["flops"]:
            if name not in instances:
                problems.append(f"line {chain['line']}: no instance {name}")
            elif name not in scan_flops:
                problems.append(f"line {chain['line']}: {name} is a {instances[name]}, not a scan flop")
        try:
            port_bit(chain["in"], ports)
            port_bit(chain["out"], ports)
        except RuntimeError as error:
            problems.append(f"line {chain['line']}: {error}")
    listed = {name for chain in chains for name in chain["flops"]}
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    say(f"netlist has {len(scan_flops)} scan flops and {len(plain_flops)} flops without scan")
    for problem in problems[:10]:
        say(problem)
    if problems:
        finish(False, f"the chain file does not match the netlist ({len(problems)} problems)")
    if args.scan_enable not in ports:
        finish(False, f"no scan enable port {args.scan_enable}")
    clocks = args.clock or [name for name, (direction, _) in ports.items() if direction == "input" and name.endswith("clk")]
    if not clocks or any(clock not in ports for clock in clocks):
        finish(False, f"clock ports {clocks} not found")
    say(f"shifting with {', '.join(clocks)} at {SHIFT_PERIOD_PS / 1000:g} ns, {args.scan_enable} high")

    # Build and run
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scan_tb.sv")
    write_bench(bench, args.top, ports, chains, spellings, clocks, args.scan_enable, args.pattern, args.seed)
    try:
        models = sim_models.cell_models(os.path.join(args.out, "models", "cells"))
        models += sim_models.macro_models(os.path.join(args.out, "models"))
    except (OSError, RuntimeError) as error:
        finish(False, f"cannot prepare the models: {error}")
    image = os.path.join(args.out, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", bench, args.netlist, *models]
    say(f"compiling with {' '.join(command[:2])}")
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"iverilog did not run ({error})")
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "ifnone with an edge-sensitive path" not in line]
        for line in messages[:20]:
            say(line)
        finish(False, "Icarus cannot compile the netlist and bench")
    say(f"running vvp -n {image}")
    state = {"verdict": None}

    # Name each failing chain by its ports, and each misplaced flop by its name
    def on_line(line):
        found = re.match(r"scan: chain (\d+) (.*)", line)
        if found:
            chain = chains[int(found.group(1))]
            detail = found.group(2)
            stage = re.match(r"flop (\d+) of the chain file", detail)
            if stage:
                detail = f"stage {stage.group(1)}, {chain['flops'][int(stage.group(1))]}, holds the wrong bit"
            say(f"{chain['in']} to {chain['out']} ({len(chain['flops'])} flops): {detail}")
        elif line.startswith("scan:"):
            say(line[6:])
        elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
            state["verdict"] = line.strip() == "SCAN PASS"

    try:
        finished = sim_models.run_streaming(["vvp", "-n", image], os.path.join(args.out, "scan.log"),
                                            args.timeout, on_line, cwd=args.out)
    except OSError as error:
        finish(False, f"vvp did not run ({error})")
    if not finished:
        finish(False, f"simulation passed its time-out of {args.timeout} s")
    verdict = state["verdict"]
    if verdict is None:
        finish(False, "the bench ended without a verdict, see scan.log")
    if not verdict:
        finish(False, "the chains do not shift as the chain file describes")
    finish(True, f"{len(chains)} chains shift {args.pattern} bits each from scan-in to scan-out")


if __name__ == "__main__":
    main()
