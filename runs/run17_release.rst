Runs 17 and 18: the release build
==================================

Run 17 was started as the release build: one ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=12 SIGNOFF_THREADS=12`` in a clean
clone of commit e4f62a5 with an empty build folder. It carried every fix
of the closure work that run 15 had not routed: the clock tree on the
platform's wire estimate with leaves of 16 registers within 20 um and gate
copies for 10 um tiles, the power grid rebuilt for IR drop, and the
return banks 0.48 um apart. It stopped in global routing with overflow.

Run 18 is the same build continued from run 17's clock tree. A second
clean clone, of commit fd8e04b, was given a copy of run 17's build folder
without its routing files, and the same ``make signoff`` command. The
stage keys of synthesis to the tree were unchanged, so make reused them
and redid global routing, detailed routing, the final stage, the GDS and
the sign-off run. Commit fd8e04b is release 1.0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads)
     - Run 15 (min, 8 threads)
     - Runs 17 and 18 (min)
   * - Synthesis
     - 1.9
     - 2.0
   * - Floorplan
     - 1.2
     - 1.1
   * - Placement
     - 12.2
     - 11.8 (global placement 9.0)
   * - Clock tree and repair
     - 19.2 (two passes)
     - 11.6
   * - Global routing
     - stopped after 151 with repair, 35.9 without
     - 45.4, failed with overflow (run 17); 17.5 (run 18)
   * - Detailed routing
     - 41.6 (14 threads)
     - 34.9
   * - Fill, final report and GDS
     - 12
     - 12.3
   * - Sign-off run and own checks
     - -
     - 87.8 (sign-off 86.1, beside the release run and the views)

Clock tree (run 17)
-------------------

.. list-table:: Clock arrivals at SS after the tree, placement parasitics (ps)
   :header-rows: 1

   * - Registers
     - 1% to 99%
     - Mean
   * - ``core_clk`` gated (16,434)
     - 644.9 to 771.2
     - 692.2
   * - ``core_clk`` ungated (8,987)
     - 662.3 to 771.3
     - 693.5
   * - ``host_clk`` gated (2,256)
     - 232.2 to 265.8
     - 249.4
   * - ``host_clk`` ungated (327)
     - 249.8 to 275.0
     - 262.3
   * - SRAM clock pins (17)
     - 679.2 to 795.2
     - 737.5

The gated and ungated ``core_clk`` registers now meet without a delay
buffer (mean 692.2 against 693.5 ps). Setup repair after the tree took
the worst path from -311.7 to +1.5 ps. Hold repair found 5,339 failing
endpoints and stopped with ``RSZ-0064`` at -96.8 ps. Its last line gives
882 buffers, but that counts the last pass only: the tree's database holds
14,825 hold buffers by name (run 15: 9,684), counted after run 20
(runs/run20_hold.rst):

.. code-block:: text

   [INFO RSZ-0046] Found 5339 endpoints with hold violations.
       final |       0 |     882 |            0 |    +2.7% | -96.779 | -12222.300 | u_cdc_fifo.rd_beat[47]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Read again in OpenSTA on the tree's database with placement parasitics,
473 endpoints still fail hold, 5.97 ns in all. The three worst are the
first flops of chains 4 to 6, reached from their ``scan_in`` ports:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: u_cdc_fifo.rd_beat[47]$_DFF_P_
                         592.1  592.1   clock network delay (propagated)
        1    2.9   18.4   26.8  623.8 v hold37975/Y (BUFx2_ASAP7_75t_L)
                         757.2  757.2   clock network delay (propagated)
                               -96.9   slack (VIOLATED)

The port budgets count from the mean arrival, and the reorder after the
tree starts each chain on its latest leaf, so the head flop is clocked
up to 100 ps after the port's data. The next misses (u_sorter
``bank_wr_data`` at -46 ps and u_scatter ``stage_data`` at -34 ps) have
452 and 171 ps of setup slack at their endpoints, so setup did not stop
the repair there. Their drivers also feed setup-critical paths, and the
resizer delays a driver's net, not one load. Both kinds want a delay on
the failing load alone (``insert_buffer -load_pins``), which the ECO
stage on the routed design is to do. The reorder now starts each chain on
its earliest-clocked flop (commit c9bcbc1), untested until the next tree.

Global routing
--------------

Run 17's global route ended its 30 rounds with 98 overflowing gcells and
stopped the build (``GRT-0116``). Eighty-one of them lay at x = 400 to
440 um along the south edge, mostly on M4 and M6, where the ``s_rsp_``
bus enters and the scatter sits:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1936030        912281           47.12%             1 /  0 / 39
   M5             2070872        716327           34.59%             1 /  1 / 13
   M6             1558562        488119           31.32%             1 /  0 / 28
   Total          9568190       3712256           38.80%             4 /  4 / 98
   [ERROR GRT-0116] Global routing finished with congestion.

Run 15 had routed the same logic without overflow, with 171 overflowing
gcells after five rounds against run 17's 752. The grid rebuilt for IR
drop takes M6 along each core edge (a VSS strap at y = 2.9 um) and two more
M7 straps beside each fed one, and the global router still planned only
75% of M4 to M6. Run 18 therefore gives the global router 0.15 on M4
and M6 and 0.20 on M5 and M7 in place of 0.25 and 0.30, keeping M2 and
M3 at 0.65 and 0.40 for pin access.

Run 18 also routes without the repair loop of the global router. Its
incremental reroute after the repair had not ended after 90 minutes in
run 15, which no working session can afford, and the slew and
capacitance repair that the scan reorder needs now runs just before
routing in a session of its own. It mended 149 slew and 4 capacitance
misses with 330 buffers in 69 s. The route then converged after 15
rounds (174, 33 and 4 overflowing gcells after rounds 5, 10 and 15) with
no overflow and 2,397,501 um of wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              791327        406942           51.43%             0 /  0 /  0
   M3             1927896        980066           50.84%             0 /  0 /  0
   M4             2158053        870463           40.34%             0 /  0 /  0
   M5             2106776        622145           29.53%             0 /  0 /  0
   M6             1783494        535702           30.04%             0 /  0 /  0
   M7             1503238        118308            7.87%             0 /  0 /  0

Setup and hold after routing are therefore what the repair after the
tree left, read on routed wires.

Detailed routing
----------------

Detailed routing converged to no violation in 34.9 minutes at 12 threads
(peak 22.4 GB), the first clean route of the design:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Run 15
     - 60,345
     - 13,571
     - 11,676
     - 882
     - 90
     - 6
     - 4
     - 4
     - 4 (to iteration 63)
   * - Run 18
     - 63,100
     - 14,835
     - 13,084
     - 895
     - 81
     - 11
     - 10
     - 10
     - 0

The four M4 spacing violations of run 15 at the abutted return banks are
gone with the 0.48 um gap.

.. image:: img/run18_final_all.jpg

Sign-off
--------

The sign-off run of run 18 (``make signoff SIGNOFF_FLAGS=--record``,
12 threads) ended in SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL alderney_ave (not signed off): 19 passed; failed: crossings, routing, drc, lvs, record;
   open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS and record failed only on their pending rows, since
nothing failed under them any more: no routing violation, short or open
among 150,885 nets, no marker of the judged rules in the DRC deck's 192
windows, no short or open in the traced layout, and 21 figures written to
runs/signoff.csv. Those rows are gone. Crossings failed on two registers
that synthesis shares between the FIFO pointers' binary and Gray MSBs
(``u_cdc_fifo.wr_pointer[3]`` and ``rd_pointer[3]``), which the
configuration now lists with the Gray synchronizer entry. ``signoff run
--only crossings`` on run 18's layout with that configuration passes (5 of
5). The lock check was N/A because the clone had no lock folder beside it.
``signoff lock`` in the working checkout passes. The run took 86 minutes
with the release run and the views beside it.

.. list-table:: Misses of run 18 (sign-off figures)
   :header-rows: 1

   * - Check
     - Run 13
     - Run 18
   * - Setup at SS
     - -198 ps, 1,751 endpoints
     - -139 ps, 66 endpoints (1.69 ns)
   * - Hold in func, SS / TT / FF
     - -88 / -73 / -79 ps
     - -29 / -48 / -58 ps, 400 endpoints at FF
   * - Hold in shift at SS
     - -
     - -66 ps, ``scan_in[4]`` to its chain's first flop
   * - Slew at SS
     - 3,314 pins, worst 1.33 ns
     - 732 pins, worst 614 ps (limit 320 ps)
   * - Port register skew, core_clk at SS
     - 52.7 ps, 11 registers
     - 76.0 ps, 164 of 2,213 registers (limit 45.45 ps)
   * - Clock pin slew at TT
     - 210 ps, 218 pins
     - 106.8 ps, 2 pins (limit 60 ps)
   * - Static drop, VDD / VSS
     - 6.96% / 6.69%
     - 3.85% / 2.90% (limit 3%)
   * - Detailed routing
     - 28,557 markers, 2,391 shorts
     - none
   * - DRC (judged rules) and LVS shorts
     - 1,644 markers, 1,576 shorts
     - 0 and 0

Setup misses sit on the scatter-to-return-bank paths, and func hold on
the ``s_rsp_`` inputs into the scatter's staging registers, whose clocks
arrive after the mean that the port budgets count from. The same cause
gives the port register skew. The tree balances every register to one
mean arrival and leaves each port register where its leaf falls, so the
scatter's capture registers arrive up to 76 ps late. Nothing repaired
timing on routed wires. The VDD drop peaks at return bank 2, the same
macro as in run 13, at 26.9 mV.

.. image:: img/run18_final_ir_drop.jpg

The sign-off power is 178.3 mW over the workload window. The mutants,
gate-level simulation, equivalence, grid, macros, power, corners, SDC,
constraints and exceptions checks all pass.

Own checks
----------

``make -k checks`` ran after the sign-off run. check-vt (SLVT 6.33%),
check-grid, check-layers and check-util (42.78% against 48%) pass.
check-xprop fails on the final netlist, on ``scan_out`` only, as in run
15, since the chains end on flops without reset. Each ``scan_out`` is now
an AND of its chain's last flop and ``scan_en`` (commit 8c6374f, after the
release), which passes check-xprop on a quick-placement netlist after the
tree. check-scan shifts the 40 chains of run 18 (64 bits each, pass).

Release bars
------------

``signoff run signoff/alderney_ave.toml --release -j 3`` ran on run 18's
layout beside the sign-off run. With the release bars an open item fails,
so it ends in SIGNOFF FAIL on the same misses, with the open rows now
counted as failures:

.. code-block:: text

   SIGNOFF FAIL alderney_ave (not signed off): 19 passed; failed: crossings, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Views
-----

``make views views-load views-compare FLOW_THREADS=2`` wrote every view
from run 18's final database in 23 minutes and read each back:

.. code-block:: text

   views-load: LEF alderney_ave BLOCK, 596.16 by 152.28 um, 2137 pins, 11 obstructions
   views-load: Liberty alderney_ave_slow/alderney_ave, 2137 pins, as in the LEF
   views-load: Liberty alderney_ave_fast/alderney_ave, 2137 pins, as in the LEF
   views-load: netlist alderney_ave, 148756 instances, 2135 ports

OpenSTA on the netlist with the views' SPEF reads setup -139.5 ps at SS in
func, as sign-off does. Its hold figures differ from sign-off's (-28.3 ps
at SS and -57.3 ps at FF in func, -0.9 ps at SS and -30.3 ps at FF in
shift), since it reads the views' own extraction and constraints.

.. list-table:: Timing model minus flat timing, run 18 (ps; positive setup and output min, negative hold, mean optimistic)
   :header-rows: 1

   * - Interface
     - Input setup SS / FF
     - Input hold SS / FF
     - Output max SS / FF
     - Output min SS / FF
   * - ``s_req_``
     - +17.3 / +12.1
     - -15.6 / -6.9
     - +19.7 / +11.5
     - +25.6 / +15.7
   * - ``m_pkt_``
     - +38.5 / +25.5
     - -38.3 / -22.3
     - +23.0 / +12.0
     - +78.8 / +42.0
   * - ``s_rsp_``
     - +35.3 / +22.2
     - -43.3 / -25.5
     - +21.9 / +11.0
     - +42.9 / +25.1
   * - ``m_res_``
     - +38.0 / +25.2
     - -40.0 / -23.5
     - +17.8 / +11.8
     - +42.3 / +24.3

ECO round (run 19)
------------------

The ECO stage of commit 2150127 was run on a copy of run 18's build at 10
threads (``make signoff``, clean clone of that commit). Extraction at both
corners read the same figures as sign-off (setup -139.5 ps at SS, 737 slew
misses). repair_design mended 136 slew misses with 214 buffers, and setup
repair had reached -29.0 ps when the incremental global route stopped the
stage:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (735, 191) usage=65535 limit=3300
   Error: eco.tcl, 96 GRT-0228

A usage of 65535 is a counter that went below zero, so the incremental
router removed more usage than it had counted on that edge.

A second round on the same copy set the global route stage's layer
adjustments (M4 and M6 0.15, M5 and M7 0.20) and took the non-default
rule off the 22 clock nets that carry one. It stopped at the same edge
with the same error, so neither difference between the sessions is the
cause. In that round the router warned three times during setup repair
that a net's guides did not cover its driver's output pin (GRT-0304, two
hold buffers and one placement buffer), so those nets' routes were only
partly restored from the guides, which is the likelier cause. No repaired layout was routed, and release 1.0 is run 18's layout.
