# Simulation models for netlists and macros

import glob
import os
import re
import subprocess
import threading

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")
FLAVORS = ("R", "L", "SL", "SRAM")
MACROS = ("fakeram_256x128", "fakeram_256x64")


def macro_models(out_dir, names=MACROS):
    """Write run-time copies of the kit's fakeram models that Icarus reads and that write plainly."""
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for name in names:
        source = os.path.join(KIT_VERILOG, f"{name}.v")
        text = open(source).read()

        # The kit's model ORs a write into the old word; a written word must be the data alone.
        fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == text:
            raise RuntimeError(f"{source} no longer has the OR write that this copy corrects")

        # A read at an unknown address returns X but leaves the array alone, as a real read does.
        relaxed = fixed.replace("((^we_in === 1'bx) || (^addr_in === 1'bx))",
                                "((^we_in === 1'bx) || (we_in !== 1'b0 && ^addr_in === 1'bx))")
        if relaxed == fixed:
            raise RuntimeError(f"{source} no longer has the corruption condition that this copy narrows")
        fixed = re.sub(r'in fakeram_\w+"', 'in %m"', relaxed)

        # Icarus stops at the model's specify block, which holds only zero timing checks.
        fixed = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", fixed, flags=re.S | re.M)
        target = os.path.join(out_dir, f"{name}.v")
        with open(target, "w") as handle:
            handle.write(f"// Run-time copy of {source}: plain writes, array kept on reads, no timing checks\n")
            handle.write(fixed)
        files.append(target)
    return files


def cell_models(out_dir):
    """Write the kit's ASAP7 cell models once for each threshold flavor, flip-flop outputs 10 ps late."""
    os.makedirs(out_dir, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(KIT_VERILOG, "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(KIT_VERILOG, "stdcell", "empty.v"))
    if len(sources) < 6:
        raise RuntimeError(f"ASAP7 cell models missing under {KIT_VERILOG}/stdcell")
    files = []
    for source in sources:
        text = open(source).read()

        # Delay flip-flop outputs, so that flops behind zero-delay clock buffers never race their data.
        def late_output(match):
            return re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) (\1,", match.group(0))
        text = re.sub(r"\bmodule\s+(?:DFF|SDF)\w*.*?\bendmodule\b", late_output, text, flags=re.S)

        for flavor in FLAVORS:
            body = text
            if flavor != "R":
                body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)
                # Keep the UDPs in the RVT copy alone, guards included.
                body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M)
                body = re.sub(r"^`define _udp_def_\w+\s*$", "", body, flags=re.M)
            name = os.path.basename(source).replace("RVT", flavor).replace("empty", f"empty_{flavor}")
            target = os.path.join(out_dir, name)
            with open(target, "w") as handle:
                handle.write(f"// Run-time copy of {source} for flavor {flavor}\n")
                handle.write(body)
            files.append(target)
    return files


def run_streaming(command, log_path, timeout, on_line, cwd=None):
    """Run a simulator, log every line and pass it on as it comes; return False on a time-out."""
    child = subprocess.Popen(command, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=cwd)
    timer = threading.Timer(timeout, child.kill)
    timer.start()
    try:
        with open(log_path, "w") as log:
            for line in child.stdout:
                log.write(line)
                on_line(line.rstrip("\n"))
        child.wait()
    finally:
        timer.cancel()
    return child.returncode != -9
