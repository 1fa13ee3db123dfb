# Alderney-AVE

Alderney-AVE is the batched atomic vector engine of a GPU-direct RDMA NIC.
It takes batches of up to 32 atomic operations (32- or 64-bit fetch-add,
32-bit compare-swap) from the host on a 256-bit stream, groups the elements
by destination node into packets of up to eight, sends them to the transport
engine, and returns the old values of each batch to the DMA write engine as
512-bit result lines. It is one flat level, `alderney_ave`, built on ASAP7
with a seven-layer metal stack (M1 to M7) at 1.1 GHz, with 17 SRAM macros.

![Routed layout of run 15](runs/img/run15_final_all.jpg)

The design is not signed off. Run 13 built it from a clean checkout
through routing, fill and GDS, and the whole sign-off run in both modes
ended in SIGNOFF FAIL (runs/run13_signoff.rst). Every miss is listed in
`signoff/pending`.

Run 15 is the first run of the closure work on those misses
(runs/run15_closure.rst). It builds 8 packet builders in place of 15,
with the reset fixes that make the four-state check pass on the
synthesized netlist, on a floorplan planned again for the frozen outline.
One clock tree now holds the gated and ungated registers at the same mean
arrival, and hold repair after the tree ends within its bound with 9,684
buffers, against 23,495 at the bound in run 13. Setup is repaired on every
failing endpoint after the tree and again after global routing, which
routes without overflow. Detailed routing now runs to convergence: run 15
routed in 42 minutes to four violations, all where the two return banks
of a column abut, which the floorplan now separates. The
power grid was rebuilt from run 13's drop split by layer, and a quick
placement with it (run 16) reads 3.97% and 3.02% at a flat activity,
against 3%. No sign-off run has read run 15 yet, so the table below still
gives run 13's sign-off figures where run 15 has none.

## RTL freeze

The RTL is frozen at the commit "Sorter: work out the beat step from
registered state and gate it late with go", the RTL of runs 9 and 10.
The outline that the 48% utilization of the first synthesis gave at 4:1
(`make flow-outline`, runs/run1_synthesis.rst) stays as it is:

| Outline | Lower left (um) | Upper right (um) | Size (um) |
| --- | --- | --- | --- |
| Die | 0, 0 | 596.160, 152.280 | 596.16 by 152.28 |
| Core | 2.160, 2.160 | 594.000, 150.120 | 591.84 by 147.96 |

A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit. Two such changes followed: the resets
that the four-state check asked for (commit "Four-state check: reset the
ingress beat count ..."), and 8 packet builders in place of 15, the count
nearest the planned size (commit "Eight packet builders in place of 15
..."). The outline is a locked goal (`die_area_um2`) and does not change.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Host cycles per batch, sustained | at most 16.0 | 16.000 | run 15 RTL (`signoff --only bench`, `+test=workload`) |
| Host cycles per batch, worst destination mix | at most 16.0 | 16.000 | run 15 RTL (`signoff --only bench`, `+test=worstmix`) |
| Response to first result line | at most 9 core cycles | 9 | run 15 RTL (`signoff --only bench`, `+test=latency`) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | run 15 RTL (`signoff --only mutants`) |
| RTL coverage | 90% lines and branches | 100% and 100% | run 15 RTL (`signoff --only coverage`) |
| Core clock, setup at SS, extracted | no violation | -198 ps, 1,751 endpoints | run 13 |
| Core clock, setup at SS, global routing | no violation | +0.07 ps after repair | run 15 |
| Hold at SS, TT and FF, both modes, extracted | no violation | -88, -73 and -79 ps | run 13 |
| Hold buffers after the tree | a few thousand | 9,684, repair within its bound | run 15 |
| Four-state check after reset | no unknown control output, `scan_out` 0 | synthesized netlist passes; final netlist: control outputs known, `scan_out` unknown | run 15 (`make check-xprop`) |
| Core clock, routed layout, OpenSTA with the flow's extraction (estimate) | no violation | setup -183 ps at SS, hold -62 ps at SS and -98 ps at FF | run 15 |
| Utilization at floorplan | at most 48% | 42.78% | run 15 (`make check-util`) |
| Instances | 123,772 planned (the synthesized count at 8 builders) | 123,772 after synthesis | run 15 |
| Scan chains | at most about 800 flops | 40 chains, longest 707 | run 15 (`make flow-check`) |
| SLVT share | at most 28% | 6.67% of 140,249 cells without taps, fill and decap | run 15 (`make check-vt`) |
| Grid track shares | M7 25%, M4 to M6 10% | M7 24.7%, M6 8.8%, M5 6.5%, M4 0% | run 16 (`make flow-check`) |
| Port register skew, core_clk | within 45.45 ps of the mean | 52.7 ps at SS, 11 of 2,247 registers over | run 13 |
| Clock pin slew | at most 60 ps | 210 ps at TT, 218 pins over | run 13 |
| Global routing overflow | none | 0 | run 15 |
| Detailed routing | no violation | 28,557 markers, 2,391 shorts | run 13 |
| Detailed routing, router count | no violation | 4 (M4 spacing at abutted return banks), no short | run 15 |
| Static IR drop | 3% per rail | 6.96% VDD, 6.69% VSS (sign-off); 3.97% and 3.02% at a flat activity of 0.1 with the rebuilt grid | run 13; run 16 |
| Power, workload window | none given | 182 mW, 111 mW of it in the SRAMs (estimate) | run 13 |

Run numbers refer to the table in [runs/README.rst](runs/README.rst). Run 13
ran at commit 815a29e. Run 15 synthesized and placed at commit ee04056 with
the request-pin change of commit 4b092c9, and built its tree and global
routing at the content of commit a6b456a. Its detailed routing, fill and GDS
ran from a second global route of that tree without the repair stage
(`SKIP_INCREMENTAL_REPAIR=1` on the command line). Run 16 placed at commit 6fc8adf.
The function figures of run 15 come from the RTL of commit 80e9ba2.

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
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist with its chain list, SPEF, SDC |
| `make views-load` | The views read back in OpenROAD and OpenSTA, as the top level reads them |
| `make views-compare` | Port timing of each timing model against flat timing |
| `make signoff` | The whole flow, the whole sign-off run on the final layout and the own checks |
| `make bench` | The top-level testbench through `signoff` |
| `make mutants` | The testbench and the mutant check |
| `make check-model` | The reference model's self-test |
| `make checks` | The project's own checks on the built database |
| `make ci` | What continuous integration runs |

Between detailed routing and the final stage, `make flow-gds` runs one
ECO round on the routed layout. `flow/scripts/eco.tcl` extracts the layout
at both corners, repairs slew, capacitance, setup and hold, legalizes only
the added and resized cells, and removes the wires of every net whose pins
changed or moved and of the nets that detailed routing left violations on.
`flow/scripts/eco_route.tcl` routes those nets again in a session of its
own, places the fill cells and extracts the layout again. Both logs
(`5_4_eco_repair.log` and `5_5_eco_route.log`) give the worst slacks and the
violation counts before and after. Note that the detailed router still works
over the whole layout when only a few thousand nets change: on run 15's
layout its first iteration passed 13.5 GB within three minutes at two
threads. Set `FLOW_ECO=0` to pass the routed layout to the final stage as it
is.

The test command is `make ci`. It runs the function checks of `signoff`
(lock, design, bench, mutants, coverage), the reference model and the
project's own tests with their bad inputs, and, beside them, the flow
through placement, the placed-design check and `signoff run --early` on the
placed database. CI places without the timing- and routability-driven
loops of global placement (`FLOW_QUICK_PLACE=1`). Global placement took
1 minute without them in run 16 and 9 with them in run 15; `make` and
`make signoff` keep them.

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
