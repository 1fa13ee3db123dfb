#!/usr/bin/env python3
# Timing model against flat timing

import argparse
import csv
import os
import re
import subprocess
import sys

NAME = "model-compare"
HERE = os.path.dirname(os.path.abspath(__file__))

# Whether a model figure above the flat one is optimistic
OPTIMISTIC_WHEN_HIGHER = {"input_setup": True, "input_hold": False, "output_max": False, "output_min": True}
MEASURES = {
    "input_setup": "input setup",
    "input_hold": "input hold",
    "output_max": "output max",
    "output_min": "output min",
}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def write_wrapper(netlist, path):
    """Write a top module with the block's ports around one instance of the model."""
    declarations = []
    names = []
    declaration = re.compile(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);")
    with open(netlist) as source:
        for line in source:
            match = declaration.match(line)
            if match:
                declarations.append(f" {match.group(1)} {match.group(2) or ''}{match.group(3)};")
                names.append(match.group(3))
            elif line.startswith(" wire ") or line.startswith("endmodule"):
                break
    if not names:
        fail(f"no port declarations in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as out:
        out.write(f"module alderney_ave_top ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f" alderney_ave u_model (\n    {connections});\nendmodule\n")
    say(f"wrote {path}: {len(names)} ports")


def write_model_constraints(sdc, path):
    """Copy a written SDC without the commands that name pins, cells or nets inside the block."""
    kept = dropped = 0
    command = ""
    with open(sdc) as source, open(path, "w") as out:
        for line in source:
            command += line
            if line.rstrip().endswith("\\"):
                continue
            inside = re.search(r"get_pins|get_cells|get_nets|-reference_pin|^current_design", command)
            port_delay = re.match(r"\s*set_(input|output)_delay", command)
            if inside or port_delay:
                dropped += 1
            else:
                out.write(command)
                kept += 1
            command = ""
    say(f"wrote {path}: {kept} commands kept, {dropped} left out (port delays and objects inside the block)")


def run_sta(side, args, work):
    """Run one OpenSTA session and return its CSV rows."""
    log_path = os.path.join(work, f"{side}_{args.corner}.log")
    env = dict(os.environ, VIEWS_DIR=args.views, VIEWS_CORNER=args.corner, VIEWS_LIBS=args.libs,
               COMPARE_SIDE=side, COMPARE_DIR=work)
    command = [args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(HERE, "model_compare.tcl")]
    say(f"{side}: {' '.join(command)} > {log_path}")
    with open(log_path, "w") as log:
        child = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in child.stdout:
            log.write(line)
            if line.startswith(f"{NAME}:"):
                print(line, end="", flush=True)
        code = child.wait()
    errors = [line for line in open(log_path) if re.match(r"(Error|\[ERROR)", line)]
    if code or errors:
        fail(f"{side} session ended with code {code}, {len(errors)} error lines, see {log_path}")
    csv_path = os.path.join(work, f"{side}_{args.corner}.csv")
    with open(csv_path) as source:
        return {(row["interface"], row["measure"]): row for row in csv.DictReader(source)}


def main():
    parser = argparse.ArgumentParser(description="Compare port timing of a timing model with flat timing")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corner", required=True, help="slow or fast")
    parser.add_argument("--libs", required=True, help="file listing the cell libraries of the corner")
    parser.add_argument("--out", required=True, help="folder for the sessions and the table")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.libs = os.path.abspath(args.libs)
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)

    # Wrapper and constraints for the model
    write_wrapper(os.path.join(args.views, "alderney_ave.v"), os.path.join(work, "alderney_ave_top.v"))
    write_model_constraints(os.path.join(args.views, "alderney_ave_func.sdc"), os.path.join(work, "model_func.sdc"))

    # Time the ports both ways
    flat = run_sta("flat", args, work)
    model = run_sta("model", args, work)

    # Write the differences
    rows = []
    for key, row in flat.items():
        if key not in model:
            fail(f"{key[0]} {key[1]} is timed flat but not through the model")
        flat_ps = float(row["ps"])
        model_ps = float(model[key]["ps"])
        difference = model_ps - flat_ps
        verdict = ""
        if abs(difference) > 0.5:
            verdict = "optimistic" if (difference > 0) == OPTIMISTIC_WHEN_HIGHER[key[1]] else "pessimistic"
        rows.append([key[0], row["clock"], MEASURES[key[1]], f"{flat_ps:.1f}", f"{model_ps:.1f}",
                     f"{difference:+.1f}", verdict, row["port"], model[key]["port"]])
    for key in model:
        if key not in flat:
            fail(f"{key[0]} {key[1]} is timed through the model but not flat")

    header = ["interface", "clock", "measure", "flat", "model", "model - flat", "model is", "flat port",
              "model port"]
    with open(os.path.join(work, f"model_compare_{args.corner}.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    text = [
        f"Timing model against flat timing, {args.corner} corner, func mode, in ps from the clock edge at the clock port",
        "Input setup and hold give the latest and the earliest arrival at an input that meets the check, output max",
        "and min the latest and earliest clock to output. Resets are left out, and scan_in has no path in func mode.",
        "",
    ]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header, ["-" * width for width in widths]] + rows]
    table = os.path.join(work, f"model_compare_{args.corner}.txt")
    with open(table, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text), flush=True)
    say(f"wrote {table}")


if __name__ == "__main__":
    main()
