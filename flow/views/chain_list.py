#!/usr/bin/env python3
# Scan chain list of the netlist view

import argparse
import re
import sys

NAME = "views-chains"
CHAINS = 40
# Chains 0 to 3 shift on host_clk, the rest on core_clk (flow/scripts/scan_stitch.tcl)
HOST_CHAINS = 4


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def netlist_names(path):
    """Return the instance names and the scan port widths of a flat Verilog netlist."""
    instances = set()
    widths = {}
    instance = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(")
    port = re.compile(r"^ (input|output) \[(\d+):0\] (scan_in|scan_out);")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                instances.add(match.group(2).lstrip("\\"))
                continue
            match = port.match(line)
            if match:
                widths[match.group(3)] = int(match.group(2)) + 1
    return instances, widths


def main():
    parser = argparse.ArgumentParser(description="Copy the flow's scan chain list for the netlist view")
    parser.add_argument("chains", help="scan_chains.txt of the flow")
    parser.add_argument("netlist", help="netlist view the chains must match")
    parser.add_argument("out", help="chain list to write")
    args = parser.parse_args()

    # Read the flow's list
    try:
        lines = open(args.chains).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    comments = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    chains = [line.split() for line in body]
    say(f"{args.chains}: {len(chains)} chains, {sum(len(chain) - 2 for chain in chains)} flops")
    if len(chains) != CHAINS:
        fail(f"{len(chains)} chains, expected {CHAINS}")

    # Match ports and flops against the netlist
    instances, widths = netlist_names(args.netlist)
    say(f"{args.netlist}: {len(instances)} instances, scan_in {widths.get('scan_in', 0)} bits, "
        f"scan_out {widths.get('scan_out', 0)} bits")
    if widths.get("scan_in") != CHAINS or widths.get("scan_out") != CHAINS:
        fail(f"the netlist has no {CHAINS}-bit scan_in and scan_out")
    missing = []
    for index, chain in enumerate(chains):
        if chain[:2] != [f"scan_in[{index}]", f"scan_out[{index}]"]:
            fail(f"line {index} of the chains starts with {' '.join(chain[:2])}, expected chain {index}")
        if len(chain) < 3:
            fail(f"chain {index} has no flops")
        missing += [flop for flop in chain[2:] if flop.replace("\\", "") not in instances]
    if missing:
        fail(f"{len(missing)} flops of the chain list are not in the netlist, first {missing[0]}")

    # Write the header table, then the flow's list as it is
    header = [
        "# Scan chains of alderney_ave.v",
        "# Shift with scan_en high and both clocks at 10 ns. Each chain runs from its scan_in",
        "# bit to its scan_out bit and shifts on one clock only. The scan flop's output inverts,",
        "# so every flop of a chain inverts the bit that passes it. Flop names are written as",
        "# in Tcl, with the brackets escaped.",
        "#",
        "# chain  scan in       scan out      shift clock  flops",
    ]
    for index, chain in enumerate(chains):
        clock = "host_clk" if index < HOST_CHAINS else "core_clk"
        header.append(f"# {index:5d}  {chain[0]:<12s}  {chain[1]:<12s}  {clock:<11s}  {len(chain) - 2:5d}")
    header.append("#")
    with open(args.out, "w") as out:
        out.write("\n".join(header + comments + body) + "\n")
    say(f"PASS wrote {args.out}: chains 0 to {HOST_CHAINS - 1} on host_clk, "
        f"{HOST_CHAINS} to {CHAINS - 1} on core_clk, every flop found in the netlist")


if __name__ == "__main__":
    main()
