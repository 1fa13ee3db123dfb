Runs 23 and 24: new grid, port register step, and the ECO in the routing session
================================================================================

Both runs are one build from a clean clone. Synthesis and placement ran at
commit d3de6f8 (``make flow-cts FLOW_THREADS=8``), the first build with
the grid of the IR-drop branch (M5 straps 0.216 um, M6 VDD straps 0.544 um,
a VDD strap of its own for the bottom rows, one SRAM grid per macro) and a
buffer after each ``scan_out`` gate. The tree stage was then built again at
289a7cc, with the port register step, and global routing at cafc818; the
stage keys kept synthesis and placement, whose inputs did not change. The
build folder was then copied, and from there:

* run 23 is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=6
  SIGNOFF_THREADS=6`` at cafc818 (no ECO);
* run 24 is ``make signoff SIGNOFF_FLAGS=--record FLOW_ECO=1
  FLOW_THREADS=8 SIGNOFF_THREADS=8`` at cafc818, with the ECO round inside
  the detailed routing session.

Stage times at 8 threads: synthesis 4.3 minutes, floorplan 3.0, global
placement 19.2 (timing- and routability-driven), resizing and detailed
placement 5.0, tree 24.7, global routing 12.5.

Tree stage
----------

First build of the tree, at d3de6f8 (without the port register step):
setup repair ended at -29.2 ps and hold repair stopped with RSZ-0064 at
-81.0 ps, having spent its last 5,000 iterations on one endpoint,
``u_scatter.valid_sampled`` (the ``s_rsp_valid`` capture register). Its
hold path, read in OpenROAD on the tree's database with placement
parasitics:

.. code-block:: text

   603.1  u_sorter.entry[175]$_DFF_P_/CLK   reference register of the port budget
   658.0  u_scatter.valid_sampled$_DFF_P_/D  data (input1092, 3 loads)
   725.1  u_scatter.valid_sampled$_DFF_P_/CLK (clkbuf_leaf_479, 62.5 ps leaf)
   -81.0  slack (VIOLATED)

The port's input buffer also drives a path with 28 ps of setup slack, and
hold repair did not put cells in front of the register alone.

Second build, at 289a7cc: the port register step stopped the stage with
``key "slow" not known in dictionary``, because a candidate pin was the
input of a buffer placed earlier in the same pass and had no arrival yet.
Such a candidate now scores as unusable. Third build, at 289a7cc with that
fix: the port register step moved the core_clk port registers from -26.9 to
+44.3 ps of the mean (223 beyond 30 ps) to -22.0 to +44.9 ps (91 beyond
30 ps) at SS, and from -18.8..+35.6 to -17.2..+40.1 ps at FF. Clock
arrivals after the tree (placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Arrival
     - Mean
   * - core_clk gated registers (16,434)
     - 657.7 to 797.2 ps
     - 701.9 ps
   * - core_clk ungated registers (8,987)
     - 674.7 to 837.9 ps
     - 714.0 ps
   * - SRAMs (17)
     - 689.0 to 861.7 ps
     - 766.7 ps
   * - host_clk registers (2,583)
     - 222.9 to 267.4 ps
     - 254.5 and 250.8 ps

Setup repair ended at -23.2 ps (TNS -0.31 ns), and hold repair again stopped
at -76.7 ps on ``u_scatter.valid_sampled``. The step in front of global
routing (cafc818, ``flow/scripts/hold_mend.tcl``) now puts HB4xp67 cells in
front of each data pin still short of hold, one a round, where setup slack
is at least 60 ps. Tried on this tree's database it took
``valid_sampled`` to +3.6 ps with two cells. In run 23's global routing
stage, after the slew repair (122 slew and 13 capacitance misses, 343
buffers), it added 35 cells in three rounds: 32 in the first (led by
``valid_sampled`` at -76.7 ps, return bank 7's ``wd_in[50]`` at -36.9 ps
and ``u_result.skid[135]`` at -36.4 ps), two more on ``valid_sampled`` and
``skid[135]``, and one on ``wd_in[50]``. It left four endpoints of
``u_packetizer.answer_low`` at -1.6 to -1.9 ps, whose setup slack is 13.7
to 38.6 ps.

Global routing took 7.0 minutes in 6 rounds and ended without overflow, at
2,325,849 um (run 21: 9 rounds, 2,330,100 um). No antenna violation was
found after it.

Run 24: the ECO round in the routing session, stopped
------------------------------------------------------

The ECO hook (``flow/scripts/eco_drt.tcl``) was tried first on the flow's
small ``gcd`` example (asap7, about 440 cells), with the design's
constraints replaced by the example's and a hold margin of 30 ps so that
repair had work: after detailed routing converged, it extracted the
layout, repaired, legalized one added hold cell, removed the wires of the
two changed nets, routed them globally with ``global_route
-end_incremental`` and called the detailed router again, which converged
in 37 s to no violation. The router's second call routes every net again
(its first iteration counted 44 violations there, against 63 in the
first call), so on this design the ECO costs about one more detailed
route. Two earlier tries on ``gcd`` failed: with guides written afresh by
a plain ``global_route`` for the changed nets, and with no global route at
all, the second detailed route stopped with "pin not visited" on nets
that the repair had not touched.

On this design, run 24's first detailed route (8 threads, beside run 23 at
6) took 27 minutes for its first iteration (60,689 violations) and reached
70% of its second (28,564 violations) after 56 minutes, with 22.4 GB at
its peak. With both runs near 42 GB of the machine's 47 GB and its second
detailed route still to come, run 24 was stopped there, so that run 23
could finish its sign-off run within the working time. The ECO round has
therefore not run on this design, and ``FLOW_ECO`` stays 0 by default.

Run 23: routing and the final stage
-----------------------------------

Detailed routing at 6 threads (beside run 24 at 8 threads until that was
stopped) converged in 2 hours 4 minutes, with 22.2 GB at its peak:

.. code-block:: text

   iteration   0       1       2      3    4    5   6 (guides tiles)
   violations  60,689  13,791  12,047 996  137  16  0

Fill cells, metal fill, the final report (12.6 minutes; its extraction and
the flow's own drop analysis, fed over every top strap, read 7.75 mV at
worst on VDD, which says little next to sign-off's feed points) and the GDS
followed. The pictures of the final report are runs/img/run23_final_all.jpg,
run23_final_congestion.jpg, run23_final_ir_drop.jpg and
run23_final_worst_path.jpg.

Sign-off (run 23, partial)
--------------------------

The sign-off run started at 23:42 UTC and had not ended when this record
was written (00:15 UTC), so run 21 stays the latest whole sign-off run.
Checks finished by then:

.. code-block:: text

   PASS  lock, design, bench (15 items), coverage, size, structure,
         equiv (6), placement (4), crossings (5), lvs (7),
         gatesim (22), mutants (2)
   FAIL  grid  6 of 7 items passed
         fail pins: 80 supply pins are on no net of their kind (global_connect
         ties cells that were added late): scan_out_buffer_8/VDD,
         scan_out_buffer_8/VSS, scan_out_buffer_1/VDD, ... and 75 more

By 00:17 UTC these had also ended (figures of sign-off's extraction, one
corner at a time):

.. code-block:: text

   PASS  parasitics, corners (11), macros (11), power (4)
   OPEN  slack  30 of 36 items passed
         setup/func/SS  -29.4 ps, u_scatter.entry_head[142] to
                        u_return_banks.g_bank[1].wdata[62]; 58 endpoints, 0.415 ns
         hold/func/TT   -3.5 ps, return bank 4 wdata[5] to its wd_in[5]; 3 endpoints
         hold/func/FF   -16.4 ps, same path; 136 endpoints, 0.469 ns
         hold/shift     -34.5, -33.1, -36.2 ps at SS, TT, FF,
                        u_sorter.desc[32] to u_packetizer.g_queue[2].desc_q[30]/SI
   OPEN  electrical  6 of 13 items passed
         slew  483 pins at SS (worst 404 ps at place25416/A), 110 at TT and 128
               at FF (worst 390 and 404 ps at clock gates' SE pins,
               u_packetizer.g_word[24].u_word_gate.u_icg_copy20/SE)
         port_buffers  scan_in[8] meets logic with no buffer
   OPEN  ir  error run: the current of scan_out_buffer_8 and 39 more cannot be
             counted, since their supply pins are on no supply net

Against run 21, setup improved from -85.7 to -29.4 ps and hold in func from
-34.8 to -16.4 ps at FF; hold in shift stays near -35 ps; slew misses rose
from 382 to 483 pins at SS while the worst fell from 596 to 404 ps. The
slow SE pins at TT and FF are on the ``scan_en`` tree to the clock gates.
Why ``scan_in[8]`` has lost its input buffer has not been read yet.

Read on the final database, ``scan_out_buffer_1`` is marked don't-touch
and its VDD and VSS pins have no net, while the AND gate beside it is tied
to VDD and VSS: the flow's later ``global_connect`` passes over
don't-touch cells. A buffer made in the same way, with its supply pins
connected before the mark, kept them. Commit ff7d41c ties the supply pins
when the buffers are made. Read in OpenROAD on the quick placement of a
CI run of ff7d41c, all 40 buffers have their VDD and VSS pins on the VDD
and VSS nets. This has not been judged by a sign-off run.

``make -k checks`` on a copy of run 23's build (8.5 minutes) passed every
check: check-xprop on the synthesized and final netlists (700 core and 637
host cycles, no unknown control value), SLVT 6.63% of the standard cells
without taps, fill and decap (9,396 of 141,620), grid track shares (M5
9.31%), layers, utilization 42.78%, and scan (40 chains, 771 shift cycles,
2,560 bits, none wrong). The final netlist holds 7,320 HB4xp67 hold cells
and 101 BUFx2 hold buffers (run 21: 6,275 and 41).

Run 23 read again on its final database (2026-12-25)
----------------------------------------------------

Read in OpenROAD on run 23's ``6_final.odb`` before run 25 was started:

* ``scan_in[8]``: the scan inputs are unconnected in the synthesized
  netlist, so the flow's port buffering passes over them. In the final
  netlist 39 of them drive a hold or wire buffer that repair happened to
  put there (``scan_in[0]`` an HB4xp67, ``scan_in[20]`` a BUFx16f), and
  ``scan_in[8]`` drives its chain's first SI pin directly. Since ec608f2
  the stitch puts a BUFx2 of its own after each ``scan_in`` port.
* Hold in shift, read with the flow's own constraints (``6_final.sdc``),
  the final SPEF and the FF libraries: -36.18 ps on ``u_sorter.desc[32]``
  to ``u_packetizer.g_queue[2].desc_q[30]/SI``, the figure sign-off gives
  (TNS -0.64 ns). The flow saw the hop met on placement parasitics before
  routing; the capture clock comes through a clock gate copy on a slow
  leaf (below). So the miss arises from the routed wires, and only repair
  on routed wires can see it: the ECO round is on by default since fb697da.
* Clock pin slew at TT (sign-off's limit 60 ps): 6 pins over 60 ps and 8
  over 50 ps. The worst three, 108 ps, are the clock pins of three gate
  copies on ``clknet_leaf_252_core_clk_root``, whose BUFx8 at x = 163 um
  also drove a fourth copy at x = 91 um (30.5 fF of wire). Since 91f6501 a
  step after the tree (``flow/scripts/leaf_outliers.tcl``) hangs each sink
  more than 50 um from its leaf buffer on the nearest leaf of the same
  tree; on run 23's tree it moves 7 sinks, among them that fourth copy.
* ``scan_en`` slew at the clock gates' SE pins: the net that feeds
  ``u_packetizer.g_word[24].u_word_gate.u_icg_copy20/SE`` is driven by a
  BUFx8 (``wire29196``) and has 98 loads, clock gate copies over x = 136
  to 176 um, nine levels below the port. The gate copies join the tree's
  leaf nets after the fanout trees are built, and repair before routing
  judged them on estimated wires. Since fb697da every repair_design of the
  flow runs with a slew and capacitance margin of 20%.

Static drop of run 23's grid, measured with the scan_out buffers' 80 supply
pins tied by hand on a copy of the final database (``signoff run
signoff/alderney_ave.toml --only ir,grid -j 2`` in a clean clone of
cafc818 with the patched database; grid passed, 7 of 7 items; the ir check
took 28.5 minutes):

.. code-block:: text

   drop/VDD  2.7347 % (at most 3), 19.1 mV at u_return_banks.g_bank[2].u_ram.u_macro
   drop/VSS  2.5777 % (at most 3), 18 mV at u_return_banks.g_bank[5].u_ram.u_macro

The ir check failed only its pending item, since the pending list of
cafc818 still held the ir row. This is a reading of a patched copy, not a
sign-off of run 23.
