# Alderney-AVE

Alderney-AVE is the batched atomic vector engine of a GPU-direct RDMA NIC.
It takes batches of up to 32 atomic operations (32- or 64-bit fetch-add,
32-bit compare-swap) from the host on a 256-bit stream, groups the elements
by destination node into packets of up to eight, sends them to the transport
engine, and returns the old values of each batch to the DMA write engine as
512-bit result lines. It is one flat level, `alderney_ave`, built on ASAP7
with a seven-layer metal stack (M1 to M7) at 1.1 GHz, with 17 SRAM macros.

![Placed layout](runs/img/place.png)

The design is not signed off. The flow reaches a placed database whose
setup timing at the slow corner, after repair with ideal clocks, is
-5.6 ps, within the goal of 5% of the period (runs/run9_placement.rst).
Global routing without repair left 106 overflows in one pin channel
(runs/run7_clock_tree.rst). The clock
tree stage runs, but its tree spreads the register clocks over about
370 ps, which hold repair could not absorb (runs/run5_clock_tree.rst and
runs/run7_clock_tree.rst).
Routing, GDS and the full sign-off run follow. Open items are listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Host cycles per batch, sustained | at most 16.0 | 16.000 | bench `+test=workload` (run 9 RTL) |
| Host cycles per batch, worst destination mix | at most 16.0 | 16.000 | bench `+test=worstmix` (run 9 RTL) |
| Response to first result line | at most 9 core cycles | 9 | bench `+test=latency` (run 9 RTL) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants (run 9 RTL, bench of this commit) |
| RTL coverage | 90% lines and branches | 100% and 100% | signoff coverage (run 9 RTL) |
| Core clock, setup at SS after placement and repair | WNS no worse than -45 ps | -5.6 ps (7 endpoints, TNS -18 ps) | run 9 |
| Instances after synthesis | about 50,000 planned | 132,597 | run 9 |
| Scan chains | at most about 800 flops | 40 chains, longest 763 | run 6 (`make flow-check`) |
| SLVT share | at most 28% | 7.89% after setup repair | run 9 (`check_vt.py`) |
| Grid track shares | M7 25%, M4 to M6 10% | M7 17.6%, M6 7.8%, M5 6.5%, M4 0% | run 4 (`make flow-check`) |
| Hold at FF on macro inputs, before the tree | estimate | -19.3 ps | run 9 |
| Clock skew, core_clk, after the tree | port registers within 30 ps | 372 ps over all registers | run 5 |
| Static IR drop | 3% per rail | not run yet | |
| Setup and hold, both modes, extracted | no violation | not run yet | |

Run numbers refer to the table in [runs/README.rst](runs/README.rst).

## Building

You need the tools that this project calls but does not contain:
OpenROAD-flow-scripts (`FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, Python 3, and `signoff`, the sign-off command that
judges the design. Only a run of `signoff` that ends in SIGNOFF PASS counts
as signed off.

| Command | What it does |
| --- | --- |
| `make` | Technology, synthesis, floorplan and placement, into `build/alderney_ave` |
| `make flow-gds` | Clock tree, routing, fill and GDS after placement |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | The whole sign-off run on the final layout |
| `make bench` | The top-level testbench through `signoff` |
| `make mutants` | The testbench and the mutant check |
| `make check-model` | The reference model's self-test |
| `make checks` | The project's own checks on the built database |
| `make ci` | What continuous integration runs |

The test command is `make ci`. It runs the function checks of `signoff`
(lock, design, bench, mutants, coverage), the reference model and the
project's own tests with their bad inputs, and, beside them, the flow
through placement, the placed-design check and `signoff run --early` on the
placed database.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model |
| `doc/` | Specification, interface, integration notes, design review, test plan |
| `flow/` | Technology generator, constraints, ORFS configuration and hooks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `tests/` | The project's own checks and their inputs |
| `runs/` | Run table and records |
