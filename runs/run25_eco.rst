Run 25: the ECO round on routed wires, scan_in buffers, slew margin, clock leaf outliers
=========================================================================================

Run 25 is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12
SIGNOFF_THREADS=12`` in a clean clone under /var/cache, with an empty build
folder. It was started at fb697da and continued in the same clone after
each later commit, with ``git pull`` and the same command; the stage keys
kept every stage whose inputs had not changed:

* synthesis ran at fb697da (3.0 minutes for Yosys; its inputs are the same
  at every later commit);
* the floorplan ran at 91f6501 (2.4 minutes), after the clock leaf step
  was added;
* placement, the tree and global routing ran at ec608f2 (the stitch's port
  buffers in one procedure);
* detailed routing with the ECO round, fill, the final stage and sign-off
  ran at de00387 (the ECO round clears the don't-touch mark of the scan_in
  port buffers before hold repair).

So every stage ran on the inputs that de00387 holds, and the later commits
change records only. What the build has since run 23:

* a BUFx2 after each ``scan_in`` port at the stitch, don't-touch like the
  ``scan_out`` buffers (run 23: port_buffers failed on ``scan_in[8]``);
* a slew and capacitance margin of 20% on every repair_design of the flow
  (run 23: 483 slew misses on routed wires, worst 404 ps);
* the ECO round inside the detailed routing session, on by default;
* after the tree, each clock sink more than 50 um from its leaf buffer
  hangs on the nearest leaf of the same tree (``flow/scripts/leaf_outliers.tcl``;
  run 23: 108 ps of clock pin slew at TT on three gate copies).

Stage times at 12 threads: synthesis 3.0 minutes, floorplan 2.4, global
placement 14.3 (timing- and routability-driven), resizing 1.6, detailed
placement 2.1, tree 20.3, global routing stage 16.0.

Tree stage
----------

The step for clock leaf outliers moved 8 sinks: five clock gates from
``clknet_leaf_224_core_clk_root`` (115 to 118 um from its buffer), gates
on leaves 221 and 279 (84 and 86 um), and three registers (51 to 53 um).
Setup repair after the tree ended at +1.1 ps (run 23: -23.2 ps). The port
register step left the core_clk port registers within -24.4 to +22.6 ps of
their mean at SS (run 23: -22.0 to +44.9 ps) and -14.6 to +23.3 ps at FF;
host_clk's were within -25.6 to +8.3 ps as built.

Hold repair stopped early, at iteration 1,180 with -89.8 ps left (TNS -46
ns, 5,106 endpoints at its start):

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[4]'.
   post_cts: hold repair stopped at its bound: RSZ-3009

The new ``scan_in`` buffer is the port's only load and is marked
don't-touch, so the resizer found no load to put a hold buffer in front
of. The stage catches a stop of hold repair and goes on (the message says
"at its bound" whatever the cause). This is a fault of the stitch, to be
fixed there: ``scan_in`` buffers need not be don't-touch, since only
buffer removal could take them out and repair adds buffers on those paths.
Changing the stitch would have rebuilt placement and the tree, about 45
minutes, so run 25 went on and the ECO round clears the mark instead.

Global routing
--------------

In front of global routing, repair_design fixed 341 slew and 36
capacitance misses with 1,023 buffers (20% margin), and the hold cells
step (``hold_mend``) then took the 12 rounds it is given: 2,596 HB4xp67
cells, from -89.9 ps on ``u_sorter.bank_wr_data[237]`` down to endpoints
at -2.8 ps, up to 200 endpoints a round. It ended on its round limit, not
on a clean hold. Global routing took 10.1 minutes and ended without
overflow after its extra rounds, at 2,324,555 um (run 23: 2,325,849 um).

Detailed routing and the ECO round
----------------------------------

The first detailed route converged in 1 hour 22 minutes at 12 threads,
with 22.7 GB at its peak:

.. code-block:: text

   iteration   0       1       2       3      4   5  6  7  8
   violations  60,801  14,568  12,455  1,043  85  6  2  2  0

The ECO round then (``eco:`` lines of ``5_2_route.log``; the flow's own
extraction and constraints, both corners in one session):

.. code-block:: text

   before: slow setup -88.1 ps (TNS -5.48 ns), hold -28.1 ps
   before: fast setup 151.2 ps (TNS 0.00 ns), hold -26.7 ps
   before: 248 slew and 0 capacitance violations
   repair_design, then 12 setup endpoints, then 1,719 hold endpoints
   after repair, changed nets estimated: slow setup 0.8 ps, hold 13.4 ps
   after repair, changed nets estimated: fast setup 187.9 ps, hold 5.0 ps
   after repair, changed nets estimated: 0 slew and 0 capacitance violations
   1072 cells added, 11 resized, 2 removed; 2 cells moved by legalization
   wires removed from 2,106 nets, routed again by the incremental global router

The extraction took 6 minutes and the figures 2; repair took under 5
minutes. The don't-touch mark came off the 40 ``scan_in`` buffers before
hold repair, which then ran to its end; the hold cells step after it found
nothing short. Setup at -88.1 ps before the round came from slew on the
routed wires: repair_design alone left 12 endpoints for setup repair.

The second detailed route converged in 32 minutes:

.. code-block:: text

   iteration   0      1    2   3  4
   violations  7,780  273  97  2  0

The whole detailed routing stage (both routes, the round and its two
extractions) took 2 hours 10 minutes; fill, the final report (19.1
minutes) and the GDS followed.

Pending list and the sign-off run
---------------------------------

The make command was stopped when it reached the sign-off run (04:35 UTC),
and the pending list was set from the final database first: read-only
OpenROAD sessions, one a corner, with the flow's final SPEF and
constraints (``6_final.sdc``) gave setup -64.1 ps at SS on the flow's own
bound from ``scan_en`` to the clock gates (a flow constraint; sign-off
holds ``scan_en`` by case analysis in both modes) and -9.8 ps on
``u_sorter.bank_wr_data[54]``, hold +3.4, +0.5 and -3.8 ps at SS, TT and
FF, no slew or capacitance miss, and 7 register clock pins near 94 ps at
TT, all on ``clknet_leaf_182_core_clk_root_regs`` (16 registers of return
banks 3 and 5 over x = 465 to 513 um, the far seven 21 to 34 um from the
BUFx8). So the list kept slack and clocks and lost electrical, grid and ir
(ir on the strength of run 23's patched reading, 2.73%). The same command
then ran again from the same build (every stage up to date) and went
straight to the sign-off run, at 04:36 UTC.

``make -k checks`` on run 25's build, run beside the sign-off run, passed
every check: check-xprop on the synthesized and final netlists (700 core
and 637 host cycles, no unknown control value), SLVT 6.74%, grid track
shares, layers, utilization 42.78%, scan (40 chains, 771 shift cycles,
2,560 bits, none wrong).

Sign-off figures (one corner at a time, sign-off's extraction):

.. code-block:: text

   PASS  lock, design, bench (15), coverage, size, structure, placement (4),
         equiv (6), mutants, gatesim (22), crossings (5), grid (7),
         power (4), macros (11), parasitics (3), electrical (13),
         corners (11), rtl (6)
   OPEN  slack  33 of 36 items passed
         setup/func/SS  -9.781 ps, u_sorter.head_select[1] to
                        u_sorter.bank_wr_data[54]; 1 of 33,624 endpoints
         hold/func/FF   -1.602 ps, u_sorter.builder_dest[119] to
                        u_sorter.g_snapshot[2].dest_q[119]; 8 endpoints, 6.06 ps in all
         hold/shift/FF  -3.805 ps, u_packetizer.entry_beat[686] to
                        u_packetizer.g_word[24].word_q[100]/SI; 11 endpoints, 12.3 ps in all
   FAIL  lvs  6 of 7 items passed
         gds/wires  21 wires, vias or pins of the database are missing from
                    the GDS: on M2 at 262.194 4.437 um, 559.734 7.515 um, ...
   FAIL  drc  2 of 8 items passed
         gds/wires  the same 21 wires
         V1.M2.EN.2 42,502 (enclosure of V1 by M2 on one side, 5 nm)
         M2.S.6 32, M3.S.6 13, V1.S.3 3, M2.S.2 1
         (192 of the die's 960 windows drawn; rules that stock blocks
         break too are not judged)

The 21 missing wires are M2 stubs that the second route ends a few nm
past a via with no end extension, such as ``( 262200 4437 ) ( 262197 * 0 )``
on net ``_005136_``; KLayout warned of 28 such wires ("short-edged begin
or end segments") when it streamed the DEF, against none for run 23's DEF.
Streamed again with KLayout's joined-paths reading, the warnings went, but
sign-off's lvs (``signoff run --only lvs`` on a copy of the build with that
GDS) still found the same 21 wires missing, so the option was not kept.
On one clip of 15 by 15 um at (445, 45) um, the sign-off deck finds 637
V1.M2.EN.2 markers on run 25's GDS (the same with either reading) and 6 on
run 23's, and both DEFs use the same via definitions and as many wire ends
without extension. The first route of run 25, kept as
``5_2_route_before_eco.odb``, was written as DEF and streamed the same way
(its upper vias VIA56 and VIA67 were not found by the stream, with a
warning each, so only the lower layers of that GDS are complete): on the
same clip the deck finds 2 V1.M2.EN.2 markers there, and KLayout gave no
short-segment warning. So the markers and the lost stubs come with the ECO
round. Their cause, found after this run, is the round's extraction inside
the routing session, which rewrites every net's wires and drops the
router's patch shapes; the first route was written before it
(runs/run26_status.rst).

The VSS solve of sign-off's ir check (``build/signoff/alderney_ave/ir/VSS.log``,
finished at 05:24 UTC) reads a worst drop of 29.7 mV, 4.24% against the 3%
limit, at x = 406 um on the bottom row (y = 5.4 um), under the ``s_rsp_``
capture logic; the drop above 25 mV lies within x = 380 to 440 um, y = 0
to 20 um. Run 23's patched copy read 2.58% on VSS with its worst at return
bank 5. The bottom rows have a VDD strap of their own (C7) and no VSS one,
and run 25 puts more cells there (2,596 hold cells before global routing,
the 20% slew margin). The ir check's own verdict and the VDD solve had not
come at hand-in.

At hand-in (06:15 UTC, 99 minutes into the sign-off run), clocks, routing,
ir, sdc, constrained, exceptions, levels, goals, faults and record had not
reported; two timing audits (func and shift at SS, one thread each, their
audit.tsv at 8 and 9 MB and growing) had been running for 51 minutes. Why
they take so much longer than in run 21, whose whole sign-off run took
about 40 minutes, has not been read. The run cannot end in SIGNOFF PASS
or OPEN, since drc and lvs failed without a pending row; the pending list
now carries them, ir and slack with these figures.
