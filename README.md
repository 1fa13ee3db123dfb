# Alderney-AVE

Alderney-AVE is the batched atomic vector engine of a GPU-direct RDMA NIC.
It takes batches of up to 32 atomic operations (32- or 64-bit fetch-add,
32-bit compare-swap) from the host on a 256-bit stream, groups the elements
by destination node into packets of up to eight, sends them to the transport
engine, and returns the old values of each batch to the DMA write engine as
512-bit result lines. It is one flat level, `alderney_ave`, built on ASAP7
with a seven-layer metal stack (M1 to M7) at 1.1 GHz, with 17 SRAM macros.

![Routed layout of run 23](runs/img/run23_final_all.jpg)

## Status

The block is not signed off. Release 1.0 (commit fd8e04b, run 18) stays
the release. The latest whole sign-off run is run 21: `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 20e9f1c, continued from
run 20's placement (runs/run20_hold.rst, runs/signoff.csv). It ended in
SIGNOFF OPEN: 24 checks passed, and the four that failed (ir, slack, clocks,
electrical) are on the pending list. The layout routed clean (no routing,
DRC or LVS finding). Its misses:

| Miss | Limit | Run 21 (20e9f1c) | Run 23 (cafc818, partial) | Cause |
| --- | --- | --- | --- | --- |
| Setup at SS | no violation | -85.7 ps, 51 endpoints (TNS -1.09 ns) | -29.4 ps, 58 endpoints (0.41 ns) | Repair ends before routing; routed wires are slower than the estimate. The ECO round on routed wires (`FLOW_ECO=1`) has not yet run on this design |
| Hold, func (SS, TT, FF) | no violation | -10.7, -12.5, -34.8 ps (332 endpoints at FF) | pass, -3.5, -16.4 ps (136 endpoints at FF, SRAM data inputs) | No hold repair on routed wires |
| Hold, shift (SS, TT, FF) | no violation | -27.4, -24.8, -34.8 ps | -34.5, -33.1, -36.2 ps | Scan hops between leaves of the tree, no repair on routed wires |
| Slew | 320 ps | 382 pins at SS, worst 596 ps | 483 pins at SS, worst 404 ps; 128 at FF on `scan_en` to clock gates | No slew repair on routed wires |
| Port buffers | a buffer on every digital port | 40 `scan_out` ports | `scan_in[8]` | Run 21: chains stitched after the flow buffers the ports (now a BUFx2 after each gate); run 23: not yet read |
| Supply pins on their nets (grid) | all | pass | 80 pins of the 40 `scan_out` buffers | Don't-touch buffers skipped by `global_connect`; tied at creation since ff7d41c, not yet judged |
| Clock pin slew | at most 60 ps | 112.7 ps at TT on 4 of 28,004 pins | not yet reported | One leaf of the tree |
| Static drop, VDD | 3% | 3.84% (26.9 mV at return bank 2) | not counted (unpowered buffers) | Run 21: thin M5 and M6 VDD straps; run 23 has the grid sized from the rails' maps |

Run 23 is the next build: `make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=6 SIGNOFF_THREADS=6` on a clean clone of commit cafc818
(runs/run23_eco.rst). Its tree ended at -23.2 ps of setup (placement
parasitics); the hold cells before global routing left four endpoints at
-1.6 to -1.9 ps. Global routing ended without overflow after 6 rounds, and
detailed routing converged to no violation in 2 hours 4 minutes at 6
threads.
`make -k checks` on its build passed every check (check-xprop on the
synthesized and final netlists, SLVT 6.63%, grid track shares, layers,
utilization 42.78%, scan: 40 chains, 771 shift cycles, no wrong bit). Its
sign-off run had not ended at hand-in. Of the checks it had finished,
lock, design, bench, coverage, size, structure, equiv, placement,
crossings, lvs, gatesim, mutants, parasitics, corners, macros and power
passed. Against run 21, setup at SS went from -85.7 to -29.4 ps (58
endpoints, 0.41 ns in all), hold in func from -34.8 to -16.4 ps at FF (136
endpoints; SS passes, TT -3.5 ps), and hold in shift is -34.5, -33.1 and
-36.2 ps at SS, TT and FF; slew misses rose to 483 pins at SS (worst 404
ps, against 596) and 110 and 128 at TT and FF, where the worst are clock
gates' SE pins on `scan_en`; port_buffers now fails on one port only,
`scan_in[8]`, whose cause has not been read yet. The drop could not be
counted, and grid failed, for one cause: the 80 supply
pins of the 40 new `scan_out` buffers were on no net, since the buffers
are marked don't-touch and the flow's later `global_connect` passes over
such cells. Commit ff7d41c ties their supply pins when they are made; no
sign-off run has judged that yet, so run 23 ends in SIGNOFF FAIL whatever
its remaining checks give. The layout pictures of its final stage are
runs/img/run23_final_*.jpg.

Since run 21, the build has the power grid planned from the drop maps
(wider M5 and M6 VDD straps, a VDD strap for the bottom rows, one SRAM grid
per macro), a buffer after each `scan_out` gate, a step after the tree
that moves the core_clk port registers toward the registers' mean arrival
(`flow/scripts/port_skew.tcl`), and hold cells for the endpoints that hold
repair leaves short (`flow/scripts/hold_mend.tcl`). Run 24 is the same
build with the ECO round in the detailed routing session (`FLOW_ECO=1`):
it was stopped in its first detailed route, to leave the machine's
cores and memory to run 23, so the ECO round has run to the end only on
the flow's small `gcd` example, and `FLOW_ECO` stays 0 by default.

## Release 1.0

Release 1.0 is commit fd8e04b, built by run 18 (runs/run17_release.rst).
Its whole sign-off run ended in SIGNOFF FAIL, and `signoff run
signoff/alderney_ave.toml --release` on the same layout failed too. The
layout routes clean (no routing violation, DRC marker of the judged rules,
short or open). It misses setup (-139 ps at SS), hold (-58 ps at FF in
func, -66 ps in shift), slew (732 pins), port register skew (76.0 ps),
clock pin slew (106.8 ps on 2 pins) and the VDD drop (3.85%); the table
below gives its figures beside the later builds'.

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

Each figure comes from the whole sign-off run of the build named at the
column's head, unless the source column names a project check or a stage.
Release 1.0 is run 18 at commit fd8e04b (continued from run 17's tree,
runs/run17_release.rst); run 21 is commit 20e9f1c (runs/run20_hold.rst).
The project checks of run 21 are `make -k checks` on its build.

| Target | Limit | Release 1.0 (run 18) | Run 21 | Source |
| --- | --- | --- | --- | --- |
| Host cycles per batch, sustained | at most 16.0 | 16.000 | 16.000 | sign-off bench, `+test=workload` |
| Host cycles per batch, worst destination mix | at most 16.0 | 16.000 | 16.000 | sign-off bench, `+test=worstmix` |
| Response to first result line | at most 9 core cycles | 9 | 9 | sign-off bench, `+test=latency` |
| Mutants caught | 85% and 70% (control) | 29 of 30 and 17 of 20 | 29 of 30 and 17 of 20 | sign-off mutants |
| RTL coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Gate-level simulation, equivalence | pass | pass | pass | sign-off gatesim, equiv |
| Setup at SS, routed and extracted | no violation | -139 ps, 66 endpoints | -85.7 ps, 51 endpoints | sign-off slack |
| Hold at SS, TT and FF, func | no violation | -29, -48 and -58 ps | -10.7, -12.5 and -34.8 ps | sign-off slack |
| Hold at SS, TT and FF, shift | no violation | -66, -60 and -59 ps | -27.4, -24.8 and -34.8 ps | sign-off slack |
| Slew | 320 ps | 732 pins over at SS, worst 614 ps | 382 pins over at SS, worst 596 ps | sign-off electrical |
| Port buffers | a buffer on every digital port | pass | 40 `scan_out` ports without | sign-off electrical |
| Port register skew, core_clk | within 45.45 ps of the mean | 76.0 ps at SS, 164 of 2,213 registers over | 39.9 ps | sign-off clocks |
| Clock pin slew | at most 60 ps | 106.8 ps at TT on 2 pins | 112.7 ps at TT on 4 pins | sign-off clocks |
| Static IR drop | 3% per rail | 3.85% VDD, 2.90% VSS | 3.84% VDD, VSS within | sign-off ir |
| Routing | no violation, short or open | none | none | sign-off routing |
| DRC (judged rules), LVS shorts and opens | none | none | none | sign-off drc, lvs |
| Die area | at most 90,784 um2 | 90,783 um2 | 90,783 um2 | sign-off goals |
| Power, workload window | none given | 178.3 mW, 110.5 mW in the SRAMs (estimate) | 175.9 mW, 110.5 mW in the SRAMs (estimate) | sign-off power |
| Instances | 123,772 planned | 123,755 after synthesis | 123,755 after synthesis | sign-off size |
| Utilization at floorplan | at most 48% | 42.78% | 42.78% | `make check-util` |
| SLVT share | at most 28% | 6.33% | 6.70% | `make check-vt` |
| Grid track shares | M7 25%, M4 to M6 10% | pass | pass | `make check-grid` |
| Four-state check after reset | no unknown control output, `scan_out` 0 | `scan_out` unknown | pass | `make check-xprop` |
| Scan chains | at most about 800 flops | 40 chains of 645 to 707 | 40 chains, 771 shifts, no wrong bit | `make check-scan` |
| Hold cells after the tree | a few thousand | 14,825 buffers (run 17's tree) | 6,316 (6,275 HB4xp67) | tree stage, counted in the database |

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
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist with its chain list, SPEF, SDC |
| `make views-load` | The views read back in OpenROAD and OpenSTA, as the top level reads them |
| `make views-compare` | Port timing of each timing model against flat timing |
| `make signoff` | The whole flow, the whole sign-off run on the final layout and the own checks |
| `make bench` | The top-level testbench through `signoff` |
| `make mutants` | The testbench and the mutant check |
| `make check-model` | The reference model's self-test |
| `make checks` | The project's own checks on the built database |
| `make ci` | What continuous integration runs |

The detailed routing stage ends with one ECO round inside its session
(`flow/scripts/eco_drt.tcl`, sourced by the flow after detailed routing has
converged; `FLOW_ECO=0` leaves it out). It keeps the layout as first routed
(`5_2_route_before_eco.odb`), extracts it, reads the flow constraints with
the tree's clocks, and repairs slew, capacitance, setup and hold, with
Steiner estimates on the nets it changes and the extracted parasitics on
every other net. Hold cells then go in front of any data pin still short
(`flow/scripts/hold_mend.tcl`, also run before global routing). Only the
added and resized cells are legalized; the wires of every net whose pins
changed or moved are removed, the incremental global router routes those
nets, and the detailed router runs again in the same session. The log
(`5_2_route.log`, lines starting with `eco:`) gives the worst slacks, slew
misses and routing violations before and after. The detailed router's
second call routes every net again, so the round costs about one more
detailed route. It is on by default since run 23's routed layout missed
hold by 36 ps on a scan hop that the flow's own constraints also show on
the final parasitics (runs/run23_eco.rst).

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
