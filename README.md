# Alderney-AVE

Alderney-AVE is the batched atomic vector engine of a GPU-direct RDMA NIC.
It takes batches of up to 32 atomic operations (32- or 64-bit fetch-add,
32-bit compare-swap) from the host on a 256-bit stream, groups the elements
by destination node into packets of up to eight, sends them to the transport
engine, and returns the old values of each batch to the DMA write engine as
512-bit result lines. It is one flat level, `alderney_ave`, built on ASAP7
with a seven-layer metal stack (M1 to M7) at 1.1 GHz, with 17 SRAM macros.

![Routed layout of run 26](runs/img/run26_final_all.jpg)

## Status

The block is not signed off. Release 1.0 (commit fd8e04b, run 18) stays
the release. The latest build is run 26, the layout of the status path
mend, built in a clean clone with `make flow-grt FLOW_THREADS=12` at
commit 3c635f1, `make flow-gds FLOW_THREADS=12` at ff462a3, and `make
signoff FLOW_ECO=0 SIGNOFF_FLAGS=--record FLOW_THREADS=12
SIGNOFF_THREADS=14` (runs/run26_status.rst). Its ECO round stopped the
detailed routing session with signal 11, so its layout is the first
detailed route, which is what the stage gives with `FLOW_ECO=0`, now the
default. Its whole sign-off run ended in SIGNOFF FAIL: 21 checks pass,
among them bench, gatesim, equiv, mutants, coverage, drc, lvs, routing,
grid, ir (VDD 2.74%, VSS 2.57%) and power; slack and electrical fail as
the pending list says; sdc, exceptions and constrained ended in ERROR,
because their single-thread timing audits ran past the 60-minute
time-out, and clocks could not report for the same reason (the
configuration now sets `patience = 3`); and ir failed only because its
pending row, set from run 25, no longer holds.

| Miss | Limit | Run 25 (de00387, with the ECO round, partial) | Run 26 (whole sign-off) | Cause |
| --- | --- | --- | --- | --- |
| Setup at SS | no violation | -9.8 ps, 1 endpoint | -40.7 ps, 45 endpoints (0.63 ns), `s_rsp_data[451]` to `u_scatter.stage_data[451]` | No repair on routed wires: the first route as it stands |
| Hold, func | no violation | -1.6 ps at FF, 8 endpoints | -16.1 ps at FF (71 endpoints, SRAM `addr_in` of request bank 1), -0.5 ps at TT | Same |
| Hold, shift | no violation | -3.8 ps at FF, 11 endpoints | -21.8 ps at FF (137 endpoints, scan hops between batch table slots), -12.9 ps at TT, -7.8 ps at SS | Same |
| Slew | 320 ps | pass | 122 pins over at SS, worst 439 ps, on SE pins of clock gate copies (`scan_en` tree) | Same; repair before routing met a 20% margin on estimated wires |
| Clock pin slew | at most 60 ps at TT | about 94 ps on 7 pins (flow's extraction) | not reported by sign-off (audit time-out); 86 to 89 ps on 3 pins in the flow's extraction | Leaves spread wider than the leaf step sees: it moves only sinks more than 50 um from their buffer |
| DRC (judged rules), LVS | none | 42,502 V1.M2.EN.2 markers, 21 M2 stubs lost from the GDS | pass (drc 3 of 3, lvs 7 of 7) | Run 25's came from extraction inside the routing session, which rewrites every net's wires; the ECO round now extracts in a child session, and run 26 has no round |

Run 26 brings the status path mend to the layout: the bench, with its new
`status_order` run, gate-level simulation and equivalence pass on its
netlists. Without the ECO round its layout keeps the misses that repair
before routing could not see on estimated wires. The cause of run 25's
DRC and LVS failures was found and mended, and the cause of run 26's stop
was shown on a small test design and mended, but the round has not yet
run on this block with either mend. The layout pictures of run 26's final
stage are runs/img/run26_final_*.jpg.

What is open and what comes next:

* Run the ECO round again (`FLOW_ECO=1`): it now extracts in a child
  session and keeps every buffer in setup repair. Judge it on the routed
  database in a session of its own if the same-session route stops again.
* Clocks: a leaf step that splits wide leaves, not only far sinks.
* sdc, exceptions, constrained and clocks: run again with `patience = 3`
  (run 26's audits did not end in 60 minutes).
* ir passes in run 26 with little margin (VDD 2.74% against 3%).
* Hold cells: 7,303 HB4xp67 after global routing in run 26, against the
  few thousand aimed at.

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
failing test, named in its commit. Three such changes followed: the
resets that the four-state check asked for (commit "Four-state check:
reset the ingress beat count ..."), 8 packet builders in place of 15, the
count nearest the requirements' estimate of about 50,000 instances
(commit "Eight packet builders in place of 15 ..."), and the status path
mend that the bench's `status_order` run fails without (commit "Status
path: the status line waits for closes under check ..."). The outline is
a locked goal (`die_area_um2`) and does not change.

## Targets and results

Each figure comes from the whole sign-off run of the build named at the
column's head, unless the source column names a project check or a stage.
Release 1.0 is run 18 at commit fd8e04b (continued from run 17's tree,
runs/run17_release.rst); run 26 is the first route of commit ff462a3,
signed off at 5f527ad (runs/run26_status.rst). The project checks of run
26 are `make -k checks` on its build.

| Target | Limit | Release 1.0 (run 18) | Run 26 | Source |
| --- | --- | --- | --- | --- |
| Host cycles per batch, sustained | at most 16.0 | 16.000 | 16.000 | sign-off bench, `+test=workload` |
| Host cycles per batch, worst destination mix | at most 16.0 | 16.000 | 16.000 | sign-off bench, `+test=worstmix` |
| Response to first result line | at most 9 core cycles | 9 | 9 | sign-off bench, `+test=latency` |
| Mutants caught | 85% and 70% (control) | 29 of 30 and 17 of 20 | 28 of 30 and 17 of 20 | sign-off mutants |
| RTL coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Gate-level simulation, equivalence | pass | pass | pass | sign-off gatesim, equiv |
| Setup at SS, routed and extracted | no violation | -139 ps, 66 endpoints | -40.7 ps, 45 endpoints | sign-off slack |
| Hold at SS, TT and FF, func | no violation | -29, -48 and -58 ps | met, -0.5 and -16.1 ps | sign-off slack |
| Hold at SS, TT and FF, shift | no violation | -66, -60 and -59 ps | -7.8, -12.9 and -21.8 ps | sign-off slack |
| Slew | 320 ps | 732 pins over at SS, worst 614 ps | 122 pins over at SS, worst 439 ps | sign-off electrical |
| Port buffers | a buffer on every digital port | pass | pass | sign-off electrical |
| Port register skew, core_clk | within 45.45 ps of the mean | 76.0 ps at SS, 164 of 2,213 registers over | not reported (audit time-out); -24.6 to +29.4 ps at SS after the tree | sign-off clocks |
| Clock pin slew | at most 60 ps | 106.8 ps at TT on 2 pins | not reported (audit time-out); 86 to 89 ps on 3 pins, flow's extraction | sign-off clocks |
| Static IR drop | 3% per rail | 3.85% VDD, 2.90% VSS | 2.74% VDD, 2.57% VSS | sign-off ir |
| Routing | no violation, short or open | none | none | sign-off routing |
| DRC (judged rules), LVS shorts and opens | none | none | none | sign-off drc, lvs |
| Die area | at most 90,784 um2 | 90,783 um2 | 90,783 um2 | sign-off goals |
| Power, workload window | none given | 178.3 mW, 110.5 mW in the SRAMs (estimate) | 175.5 mW, 110.5 mW in the SRAMs (estimate) | sign-off power |
| Instances | about 50,000 before scan (estimate); 100,000 cells (sign-off setting), 150,000 at most (sign-off bar) | 123,755 after synthesis, a miss of the estimate and the setting, within the bar | 123,601 after synthesis, a miss of the estimate and the setting, within the bar | sign-off size |
| Utilization at floorplan | at most 48% | 42.78% | 42.78% | `make check-util` |
| SLVT share | at most 28% | 6.33% | 6.65% | `make check-vt` |
| Grid track shares | M7 25%, M4 to M6 10% | pass | pass | `make check-grid` |
| Four-state check after reset | no unknown control output, `scan_out` 0 | `scan_out` unknown | pass | `make check-xprop` |
| Scan chains | at most about 800 flops | 40 chains of 645 to 707 | 40 chains, 771 shifts, no wrong bit | `make check-scan` |
| Hold cells after the tree | a few thousand | 14,825 buffers (run 17's tree) | 7,236 HB4xp67 | tree stage, counted in the database |

The instance count misses the requirements' estimate and the sign-off
setting because the estimate leaves out the wide state that the rate
needs (specification, Sizing). Run numbers refer to the table in
[runs/README.rst](runs/README.rst).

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

With `FLOW_ECO=1` the detailed routing stage ends with one ECO round
inside its session (`flow/scripts/eco_drt.tcl`, sourced by the flow after
detailed routing has converged). It keeps the layout as first routed
(`5_2_route_before_eco.odb`), extracts it in a child OpenROAD session on a
copy of the database, reads the flow constraints with the tree's clocks,
and repairs slew, capacitance, setup (12 ps margin) and hold (10 ps
margin), with Steiner estimates on the nets it changes and the extracted
parasitics on every other net. Hold cells then go in front of any data pin
still short (`flow/scripts/hold_mend.tcl`, also run before global
routing). Only the added and resized cells are legalized; the wires of
every net whose pins changed or moved are removed, the incremental global
router routes those nets, and the detailed router runs again in the same
session. The log (`5_2_route.log`, lines starting with `eco:`) gives the
worst slacks, slew misses and routing violations before and after.

The round is off by default. In run 26 its incremental global route ended
the session with signal 11 in the detailed router's pin access, after
repair had removed 53 cells, so run 26's layout is the first route
(runs/run26_status.rst). Setup repair in the round now keeps every buffer,
which avoided the same stop on a small test design; the round has not run
on this block since. The round last ran to its end at commit de00387
(run 25), where it still extracted inside the routing session and so left
the V1 enclosure markers of that run.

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
