# Alderney-AVE

Alderney-AVE is the batched atomic vector engine of a GPU-direct RDMA NIC.
It takes batches of up to 32 atomic operations (32- or 64-bit fetch-add,
32-bit compare-swap) from the host on a 256-bit stream, groups the elements
by destination node into packets of up to eight, sends them to the transport
engine, and returns the old values of each batch to the DMA write engine as
512-bit result lines. It is one flat level, `alderney_ave`, built on ASAP7
with a seven-layer metal stack (M1 to M7) at 1.1 GHz, with 17 SRAM macros.

![Routed layout of release 1.0 (run 18)](runs/img/run18_final_small.jpg)

## Release 1.0

Release 1.0 is commit fd8e04b, built by run 18 (runs/run17_release.rst).
It is not signed off. Its whole sign-off run (`make signoff
SIGNOFF_FLAGS=--record`, figures in runs/signoff.csv) ended in SIGNOFF
FAIL, and `signoff run signoff/alderney_ave.toml --release` on the same
layout failed too. The layout routes clean: no routing violation, short
or open, no DRC marker of the judged rules, no short or open in the traced
layout. What keeps the block from sign-off is timing on routed wires, the
port registers' clock skew, slew and the drop on VDD:

| Miss | Limit | Release 1.0 (run 18) | Cause |
| --- | --- | --- | --- |
| Setup at SS | no violation | -139 ps, 66 endpoints | No repair on routed wires. The ECO stage that is to do it stopped on this layout (run 19). |
| Hold, func (SS, TT, FF) | no violation | -29, -48, -58 ps, 400 endpoints at FF | `s_rsp_` capture registers clocked after the mean arrival that the port budgets count from |
| Hold, shift at SS | no violation | -66 ps from `scan_in[4]` | Chains started on their latest leaf. The reorder now starts each on its earliest flop (after the release). |
| Slew at SS | 320 ps | 732 pins, worst 614 ps | No slew repair on routed wires |
| Port register skew, core_clk | 45.45 ps | 76.0 ps, 164 of 2,213 registers | The tree balances all registers to one mean and does not place port registers |
| Clock pin slew at TT | 60 ps | 106.8 ps on 2 pins | Two leaves of the tree |
| Static drop, VDD | 3% | 3.85% at return bank 2 (VSS 2.90% passes) | The grid's M5 and the feed pitch around the return banks |

Four more checks of that run failed only on pending rows under
which nothing failed any more (routing, DRC, LVS and record), and
crossings failed on two registers that synthesis shares between the FIFO
pointers' binary and Gray MSBs. The configuration now lists them, and the
crossings check passes on run 18's layout with it. The project's own
four-state check fails on the release's `scan_out`, which is unknown after
reset. Each `scan_out` is now gated by `scan_en`, after the release.
`signoff/pending` lists each miss with its figure.

Later commits hold work for the next build, none of it yet in a routed
run: the `scan_out` gates, the chain heads, the crossings entry and the
ECO stage (off by default, `FLOW_ECO=1`).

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

Every figure below comes from run 18, the build of release 1.0 at commit
fd8e04b, from its whole sign-off run unless the run column names a
project check. Run 18 continued run 17 from its clock tree
(runs/run17_release.rst).

| Target | Limit | Release 1.0 | Source |
| --- | --- | --- | --- |
| Host cycles per batch, sustained | at most 16.0 | 16.000 | sign-off bench, `+test=workload` |
| Host cycles per batch, worst destination mix | at most 16.0 | 16.000 | sign-off bench, `+test=worstmix` |
| Response to first result line | at most 9 core cycles | 9 | sign-off bench, `+test=latency` |
| Mutants caught | 85% and 70% (control) | 29 of 30 and 17 of 20 | sign-off mutants |
| RTL coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Gate-level simulation, equivalence | pass | pass (22 and 6 items) | sign-off gatesim, equiv |
| Setup at SS, routed and extracted | no violation | -139 ps, 66 endpoints | sign-off slack |
| Hold at SS, TT and FF, func | no violation | -29, -48 and -58 ps | sign-off slack |
| Hold at SS, TT and FF, shift | no violation | -66, -60 and -59 ps | sign-off slack |
| Slew | 320 ps | 732 pins over at SS, worst 614 ps | sign-off electrical |
| Port register skew, core_clk | within 45.45 ps of the mean | 76.0 ps at SS, 164 of 2,213 registers over | sign-off clocks |
| Clock pin slew | at most 60 ps | 106.8 ps at TT on 2 pins | sign-off clocks |
| Static IR drop | 3% per rail | 3.85% VDD, 2.90% VSS | sign-off ir |
| Routing | no violation, short or open | none | sign-off routing |
| DRC (judged rules), LVS shorts and opens | none | none | sign-off drc, lvs |
| Die area | at most 90,784 um2 | 90,783 um2 | sign-off goals |
| Power, workload window | none given | 178.3 mW, 110.5 mW of it in the SRAMs (estimate) | sign-off power |
| Instances | 123,772 planned | 123,755 after synthesis | sign-off size |
| Utilization at floorplan | at most 48% | 42.78% | `make check-util` |
| SLVT share | at most 28% | 6.33% | `make check-vt` |
| Grid track shares | M7 25%, M4 to M6 10% | pass | `make check-grid` |
| Four-state check after reset | no unknown control output, `scan_out` 0 | control outputs known, `scan_out` unknown | `make check-xprop` |
| Scan chains | at most about 800 flops | 40 chains of 645 to 707 | `make check-scan` |
| Hold buffers after the tree | a few thousand | 882, repair stopped with 473 endpoints left | run 17 tree stage |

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

Between detailed routing and the final stage, `make flow-gds FLOW_ECO=1`
runs one ECO round on the routed layout. It is off by default, since it
has not yet routed a repaired layout: on run 18's layout it stopped in
setup repair with `GRT-0228` from the incremental global route. `flow/scripts/eco.tcl` extracts the layout
at both corners, repairs slew, capacitance, setup and hold, legalizes only
the added and resized cells, and removes the wires of every net whose pins
changed or moved and of the nets that detailed routing left violations on.
`flow/scripts/eco_route.tcl` routes those nets again in a session of its
own, places the fill cells and extracts the layout again. Both logs
(`5_4_eco_repair.log` and `5_5_eco_route.log`) give the worst slacks and the
violation counts before and after. Note that the detailed router still works
over the whole layout when only a few thousand nets change: on run 15's
layout its first iteration passed 13.5 GB within three minutes at two
threads.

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
