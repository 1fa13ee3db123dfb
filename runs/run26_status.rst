Run 26: status path mend, ECO extraction in a session of its own
=================================================================

Run 26 is the layout of the status path mend. It ran in a clean clone
under /var/cache with an empty build folder, all at 12 threads:
``make flow-grt FLOW_THREADS=12`` at commit 3c635f1 (the first start was
stopped in the floorplan and started again, to hold detailed routing
back for the ECO round's changes), then ``make flow-gds FLOW_THREADS=12``
at commit ff462a3, whose detailed routing stage stopped in the ECO round
(below). The build went on from the stage's first route with
``FLOW_ECO=0``, and ``make signoff FLOW_ECO=0 SIGNOFF_FLAGS=--record
FLOW_THREADS=12 SIGNOFF_THREADS=14`` ran the sign-off at commit 5f527ad.
The clone carried the bench's ``status_order`` entry in design.json from
the start, byte for byte as commit 315f7e6 committed it, so the stage keys
of the later commits matched. Synthesis, floorplan, placement, the tree and
global routing ran on the inputs of 3c635f1, and the first detailed route
on those of ff462a3. The commits after 5f527ad change the ECO round, which
run 26's layout does not use, and the records.

What the build has since run 25:

* the status path mend: the result's status gate takes the batch table's
  close checks beside the complete bits, and status word 2 counts both
  packet starts of a beat in the cycle of the transfer;
* the tree stage clears the don't-touch mark of the 40 ``scan_in`` port
  buffers around hold repair and sets it again after;
* the ECO round repairs to a setup margin of 12 ps and a hold margin of
  10 ps, and extracts the routed layout in a child OpenROAD session on a
  copy of the database; it ran up to its incremental global route and
  stopped there, so the layout is the first detailed route, without the
  round.

Extraction in the routing session
---------------------------------

Run 25's DRC markers and lost M2 stubs came from the ECO round's
extraction, not from its second route. ``extract_parasitics`` rewrites
the wires of every net (``odb::orderWires``) and drops the router's patch
shapes, which give V1 its 5 nm M2 end-cap. The round extracted the layout
before repair and again after the second route, and the stage then wrote
its database, so the damage covered the die. On a small design of the
installed flow (ASAP7 gcd, three threads), the deck's V1.M2.EN.2 rule
counted:

.. list-table::
   :header-rows: 1

   * - Database
     - V1.M2.EN.2
     - M2.S.6
     - M3.S.6
   * - First route
     - 0
     - 0
     - 0
   * - Second route in the same session, nothing changed
     - 0
     - 0
     - 0
   * - ECO round without extraction (19 hold buffers, 47 nets routed again)
     - 0
     - 0
     - 0
   * - First route after ``extract_parasitics`` alone
     - 319
     - 3
     - 16
   * - ECO round extracting in the session, as in run 25
     - 312
     - 2
     - 18
   * - ECO round extracting in a child session, as now
     - 0
     - 0
     - 0

The patch rectangles of that design went from 507 to 0 in the
extraction. The via masters did not change. The flow's final report
writes ``6_final.odb`` before it extracts, so it is not affected.

Stages
------

Stage times at 12 threads: Yosys 5.0 minutes, floorplan 1.4, power grid
0.5, global placement 14.0, resizing 1.9, detailed placement 3.1, tree
28.2, global routing stage 14.8.

Synthesis gives 123,618 cells with the 17 SRAM macros, 123,601 without
(run 25: 123,755 in sign-off's count).

The leaf step moved 9 sinks (clock gate copies 58 to 84 um from their
leaf buffers). The port register step left the core_clk port registers
within -24.6 to +29.4 ps of their mean at SS and -23.2 to +25.1 ps at FF;
host_clk's were within -35.1 to +21.7 ps at SS as built. Setup repair
after the tree ended at +1.0 ps. With the ``scan_in`` buffers free, hold
repair ran to its end (RSZ-0064 after 6,400 iterations, area +1.8%): from
-146.9 ps on 5,819 endpoints to -10.9 ps on
``u_packetizer.word_row[106]``/SI with 21 ps in all, and setup then read
-40.3 ps. The tree stage leaves 7,236 HB4xp67 hold cells.

In front of global routing, repair_design found 352 slew and 36
capacitance misses, and the hold cells step added 67 cells in 2 rounds
(run 25: 2,596 in 12). Global routing ended without overflow at
2,276,304 um (run 25: 2,324,555 um).

Detailed routing and the ECO round
----------------------------------

The first detailed route converged in 1 hour 5 minutes at 12 threads
(23.2 GB at its peak for the whole stage), at 1,941,457 um of wire and
1,797,622 vias:

.. code-block:: text

   iteration   0       1       2       3    4    5   6
   violations  47,219  12,880  10,817  988  108  16  0

The ECO round wrote the layout (``5_2_route_before_eco.odb``), extracted
it in a child session (5 minutes) and read, with the flow's constraints
and both corners loaded:

.. code-block:: text

   before: slow setup -41.9 ps (TNS -0.79 ns), hold -8.7 ps
   before: fast setup 169.1 ps (TNS 0.00 ns), hold -24.1 ps
   before: 122 slew and 0 capacitance violations
   after repair, changed nets estimated: slow setup 12.4 ps, hold 21.3 ps
   after repair, changed nets estimated: fast setup 169.1 ps, hold 10.0 ps
   909 cells added, 27 resized, 53 removed; 6 cells moved by legalization
   wires removed from 1,882 nets

The worst setup paths end at ``u_scatter.stage_data`` and the worst
slew (439 ps against 320 ps) is on the SE pin of a clock gate copy, on
the ``scan_en`` tree. The incremental global route of the changed nets
then ended the session with signal 11 inside the detailed router's pin
access (``drt::FlexPA::genInstAccessPoints``, from
``FlexGCWorker::Impl::initDesign``), 1 hour 19 minutes into the stage.
Run 25's round, which removed 2 cells where this one removed 53, passed
the same step. After the run, the ASAP7 gcd design of the installed flow
stopped the same way (same fault address, called from the global router's
update of pin access for changed cells) when its round removed 5 buffers
and added hold cells, and routed to no violation with either edit alone.
The detailed router keeps its pin access data after the first route, and
the update for the new cells read objects freed by the removal. Setup
repair in the round now keeps every buffer (``SKIP_BUFFER_REMOVAL``); the
round has not run on this block since.

The first route, written before the round, is the layout that the
stage gives with ``FLOW_ECO=0``. With 3 hours left before hand-in, the
build went on from it rather than routing again: the key of the detailed
routing stage was written for ``FLOW_ECO=0``, the first route was copied
to ``5_2_route.odb``, the fill step ran (``do-5_3_fillcell``), and ``make
flow-gds FLOW_ECO=0 FLOW_THREADS=12`` ran the final stage and the GDS.
The router is deterministic at a fixed thread count, so ``make flow-gds
FLOW_ECO=0 FLOW_THREADS=12`` in a clean build should give the same layout;
that was not checked by a second run.

Final stage and sign-off
------------------------

Fill took 0.5 minutes, the final report 15.3 and the GDS merge 0.7. Before
the sign-off run, read-only OpenROAD sessions on the final database, one a
corner and mode, with the flow's final SPEF and sign-off's mode
constraints, read setup -35.3 ps at SS, hold -16.1 ps at FF, 122 slew
misses at SS and 3 register clock pins at 86 to 89 ps at TT (two of
return bank 5's ``wdata`` registers and ``u_sorter.bank_wr_valid[1]``).
The pending list was set from them before the run: slack, electrical,
clocks, ir (run 25's reading, not measured for run 26), the hold cell
count and the four-state bench.

The sign-off run started at 19:55 UTC with 14 jobs:

.. code-block:: text

   PASS  lock, design, bench (16), coverage, size, structure, equiv (6),
         placement (4), mutants, gatesim (24), crossings (5), grid (7),
         drc (3), parasitics (3), macros (11), corners (11), lvs (7), rtl (6)
   OPEN  electrical  7 of 13 items passed
         slew/func/SS  122 pins over; worst u_batch_table.g_slot[33].
                       u_alloc_gate.u_icg_copy5/SE 0.4393 ns (at most 0.32)
         slew at TT and FF: 60 and 74 pins over; shift the same
   OPEN  slack  30 of 36 items passed
         setup/func/SS  -40.7 ps, s_rsp_data[451] to u_scatter.stage_data[451];
                        45 of 33,462 endpoints, 0.63 ns in all
         hold/func/TT   -0.5 ps, 1 endpoint
         hold/func/FF   -16.1 ps, u_packetizer.bank_rd_row[15] to
                        u_request_banks.g_bank[1] SRAM addr_in[7]; 71 endpoints
         hold/shift/SS  -7.8 ps, 3 endpoints
         hold/shift/TT  -12.9 ps, 19 endpoints
         hold/shift/FF  -21.8 ps, u_batch_table.g_slot[50].slot_tag[3] to
                        u_batch_table.g_slot[42].slot_tag[2]/SI; 137 endpoints

DRC passes on the 192 windows drawn (92,251 markers in the 14 rules that
stock blocks break too are not judged), and LVS passes, so the first route
carries none of run 25's V1.M2.EN.2 markers or lost stubs. Setup misses
on the ``s_rsp_data`` capture paths and hold on scan hops and SRAM inputs,
which the ECO round would have repaired on routed wires; the flow's own
reading of the same layout was -41.9 ps of setup and 122 slew misses
before the round.

``make -k checks`` on run 26's build, run beside the sign-off run,
passed every check: check-xprop on the synthesized and final netlists,
SLVT 6.65%, grid track shares, layers, utilization 42.78%, scan (40
chains, 771 shift cycles, 2,560 bits, none wrong).

The run ended at 21:52 UTC in SIGNOFF FAIL:

.. code-block:: text

   PASS  power (175.5 mW at TT, 110.5 mW in the SRAMs, estimate),
         routing (7: no open, short or rule violation, 1,941,460 um),
         goals (3), and those above
   FAIL  ir  2 of 3 items passed
         drop/VSS  2.57% (18 mV at return bank 5's SRAM)
         drop/VDD  2.74% (19.2 mV at return bank 2's SRAM)
         pending/* nothing fails under the pending row alderney_ave:ir:
                   remove the row
   ERROR sdc, exceptions, constrained
         run: openroad had not finished after 60 minutes
         (timing/func/SS/audit.log)
   OPEN  clocks  the same time-out, under its pending row
   SIGNOFF FAIL alderney_ave (not signed off): 21 passed; failed: ir, sdc,
         constrained, exceptions; open: slack, clocks, electrical

The ir row came from run 25's reading; run 26 meets the drop limit on
both rails, so the row was wrong and is removed. The timing audits that
sdc, exceptions and constrained read (one thread per mode at SS) were
still writing ``audit.tsv`` at 69,000 lines a mode when the 60-minute
time-out ended them, so those checks and clocks have no figures for run
26. The sign-off configuration now sets ``patience = 3``, and a run of
those checks alone with it (``--only lock,sdc,exceptions,constrained,clocks
-j 4``) was started at 21:42 UTC on the same build; it had not ended at
hand-in. The ``--record`` figures are in runs/signoff.csv (setup -40.7
ps, hold -21.8 ps, 123,601 synthesized cells, 175.5 mW).
