Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases (S1 to S4) was
worked later from the plan and the requirements. The floorplan was
planned again for the frozen outline at 8 builders and reviewed from the
requirements and the new plan alone, before its first run (F1 to F5).
The misses of the first whole run (run 13) were then read from its
records and pictures (C1 to C8), and each is closed by the run it names
or stays open in ``signoff/pending``. Each row gives the
failing case against the plan, its severity, the fix now in the
specification, and the testbench run or timing check that covers it.
Runs are named by their ``+test=`` argument in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One single-port element map with a write per packet sent and a read
       per response: 28 accesses in 17.6 cycles for random traffic, which
       caps the rate at 63%.
     - High
     - One access per packet. A returning tag goes to the next waiting
       packet, whose entry is written in the access that reads the old one.
       A packet takes a pool tag only in a cycle without a response.
     - ``workload`` (rate), ``banks`` (paired access returns the old entry
       and stores the new one)
   * - R2
     - With 16 builders the worst mix makes 18 packets, so 18 response
       beats in 17.6 cycles.
     - High
     - ``N_BUILDERS`` at most 15, where the worst mix makes 17 packets.
     - ``worstmix``
   * - R3
     - Each macro read counted as two cycles instead of three edges, so
       ``m_res_valid`` rose in cycle 9 or 10, and a completing packet with
       elements 0, 8, 16 and 24 in one bank added three more.
     - High
     - Tag drives the map address register, completion tracked per line,
       lowest element of each bank written first. Planned at 8 cycles.
     - ``latency`` (prints the latency figure, includes the stride-8 case)
   * - R4
     - A registered ``m_pkt_ready`` lets the packetizer present a beat only
       every second cycle (88% of the rate).
     - High
     - Ready drives only the pointers of a two-entry output FIFO (packet
       link) or the load of an output register behind a skid register
       (result link), which the packer sees as registers.
     - ``workload`` with ready high, ``backpressure`` with ready toggling
   * - R5
     - A host reset alone cleared the tag pool while responses were in
       flight; a core reset alone let the ingress take the tail of a batch
       as a new one.
     - High
     - Per-domain resets as specified, truncated batches marked kind 1,
       discard to the next ``tlast`` after a core reset, 16-beat cut, empty
       batches, unknown tags dropped, each counted.
     - ``reset_host``, ``reset_core``, ``reset_both``, ``malformed``
   * - R6
     - If staged writes win over line reads, a cycle with all eight return
       banks free comes about 12% of the time and lines wait 32 cycles a
       batch.
     - Medium
     - A line read takes all eight banks in its cycle, writes wait.
     - ``workload``, ``backpressure`` (result link held and released)
   * - R7
     - A trunk fed from the west spreads the port registers by 145 to
       180 ps against 45 ps.
     - High
     - Matched trunk to a root in the middle of the strip.
     - Port-register skew script after the clock tree, and the sign-off
       clock check (not in simulation)
   * - R8
     - About -35 ps of hold on each of 1,834 macro inputs at the fast
       corner, 5,500 to 9,200 hold buffers if repaired blindly.
     - Medium
     - Macro clock pins joined above the register leaves, so macros are
       clocked about 40 ps early; remaining buffers budgeted in the
       channels.
     - Hold at FF on the macro inputs after placement, sign-off slack
       (not in simulation)
   * - S1
     - After a core reset with the stream idle at a batch boundary, the
       ingress discarded the whole next batch, so the host waited forever.
     - High
     - A host-domain flag records whether the stream is inside a packet;
       only then is the rest discarded.
     - ``reset_core`` (reset at a boundary, then a full batch)
   * - S2
     - A batch whose last response returned before it closed (a full
       packet sent at the limit, then a last beat with no valid element,
       or a host reset) never completed, and 64 such batches hung the
       engine.
     - High
     - Completion is also checked when the batch closes, once per batch
       even when both events fall in one cycle.
     - ``malformed``
   * - S3
     - Output stages loaded only while ready was high, so a receiver that
       waits for valid before raising ready deadlocked the link.
     - High
     - Load enable is ready OR a registered empty flag, one gate at the
       root of the buffer tree.
     - ``backpressure`` (ready raised only after valid)
   * - S4
     - With one crossbar lane per response lane, the worst mix at 15
       builders needs 17 steering cycles plus line reads, 20 to 21 core
       cycles a batch against 17.6.
     - High
     - The scatter selects any staged lane for any bank, so several
       single-element responses are steered in one cycle.
     - ``worstmix``
   * - F1
     - The plan said cells and macros fill 48% of the core, while the
       35,364 um2 that the plan then gave for the logic and the 18,258 um2
       of macros fill 61%.
     - High
     - The 35,364 um2 was the synthesis tool's own total. The cells of the
       synthesis report at their Liberty areas, with the scan flops, come to
       19,519 um2, and with the macros to 43% of the frozen core. The plan
       now gives these figures and their script. The outline stays, since
       it is fixed.
     - ``check-util`` on the floorplan of run 15
   * - F2
     - The west block holds 6% of the logic in 10% of the free area, while
       the request and response sections are near 54%.
     - Medium
     - The sorter, which reads the FIFO and writes every request bank, is
       expected to spread into the west block. Fence it there if the
       placement of run 15 leaves the block empty.
     - Placement picture and unit spread of run 15
   * - F3
     - The request channel's 532 signals need 22.9 um, not 22 um, once the
       grid's share of M5 is counted.
     - Low
     - Figure corrected. The 32 um channel keeps 9 um for logic.
     - Global routing of run 15
   * - F4
     - The clock tree section still gave the port registers a span of 70 to
       470 um. The ``m_res_`` pins now reach x = 590 um, so a tree fed from
       the west would spread them by 170 to 210 ps.
     - Low
     - Span and spread restated. The root stays near the middle of the
       strip.
     - Sign-off clock check (port skew) of the next whole run
   * - F5
     - The logic band is 62.88 um, not 64 um, and the east channels are
       39.69 um. The 4:1 ratio holds for the core, not the die.
     - Low
     - Figures corrected.
     - ``flow-check`` on the placement of run 15
   * - C1
     - ``N_BUILDERS`` stayed at 15 (132,597 cells) although 8 comes nearest
       the requirements' estimate of about 50,000 instances.
     - Medium
     - 8 builders, a change after freeze. Bench, mutants and coverage pass
       at 8, with the worst mix of seven single-element destinations and one
       of 25, and batches with more destinations than builders stay correct.
       At 8 builders synthesis still misses the estimate and the sign-off
       setting of 100,000 cells, within the sign-off bar (specification,
       Sizing).
     - Run 15 (synthesis), ``worstmix``, ``signoff --only
       lock,design,bench,mutants,coverage``; sign-off of run 18 (closed)
   * - C2
     - ``check-xprop`` failed: ``u_ingress.beat_count`` had no reset, and the
       result kind and last line were loaded before first written.
     - High
     - Both reset. The FIFO's write pointer keeps its reset as the last
       gate. The four-state bench also checks ``scan_out`` after reset.
     - ``check-xprop`` on run 15's synthesized netlist. On run 18's final
       netlist only ``scan_out`` was unknown; each is now gated by
       ``scan_en``, and ``check-xprop`` passes on run 21's final netlist
       (closed)
   * - C3
     - The macro row ended at x = 450 um in a 592 um core, leaving the east
       70 um empty and crowding the response logic.
     - High
     - Floorplan planned again (F1 to F5 above): the macro columns span the
       strip, and each section is sized from its units' logic.
     - Placement of run 15; routing of run 18 (closed)
   * - C4
     - Register arrivals spread over 120 ps behind five delay buffers, and
       hold repair stopped at its bound after 23,495 buffers.
     - High
     - Gates sized and driving their registers, delay buffers ahead of the
       register tree, SRAMs on buffers of their own, hold margin 5 ps.
       Hold repair now ends within its bound, with 9,684 buffers in run 15,
       more than the few thousand aimed at. Run 17's tree, on the platform's
       wire estimate with leaves of 16 registers, carried 14,825 hold
       buffers (counted in its database) and left 473 endpoints. Run 21
       frees the HB hold cells for hold repair and ends at +3.9 ps with
       6,316 hold cells, most of them for the ``s_rsp_data`` capture
       registers, which the tree clocks after the port registers' mean.
       Port register skew was 76 ps in run 18 and 39.9 ps (within its
       limit) in run 21; clock pin slew missed on 4 pins in run 21. Run
       23's tree adds the port register step (core_clk port registers
       within -22.0 to +44.9 ps of the mean at SS) and hold cells for the
       endpoints that hold repair leaves short (35 before global routing).
       Run 25 hangs clock sinks more than 50 um from their leaf buffer on a
       nearer leaf (8 moved), which took the gate copies off the slow leaf;
       its slowest clock pins (about 94 ps at TT, flow's extraction) are 7
       registers on a leaf of 16 spread over 47 um. Its tree stage's hold
       repair stopped early on the scan_in port buffers' don't-touch mark
       (RSZ-3009), and the final netlist holds 6,030 HB4xp67 and 78 BUFx2
       hold cells. Run 26's tree stage clears that mark around hold repair,
       which then runs to its end (-146.9 to -10.9 ps, 7,236 HB4xp67
       cells). The finding stays open on the hold cell count and the clock
       pin slew (3 pins at 86 to 89 ps at TT in run 26, flow's extraction).
     - Tree stage of runs 15, 17, 21, 23, 25 and 26; sign-off clocks check
       of runs 18, 21, 25 and 26 (open)
   * - C5
     - Detailed routing stopped after iteration 1 by setting.
     - High
     - Detailed routing runs to convergence, with cell padding and less of
       M2 and M3 for the global router. Run 15 converged to four M4 spacing
       violations at the abutted return banks, which now stand 0.48 um
       apart. Run 18 routed in 35 minutes to no violation, and its
       sign-off routing, DRC and LVS checks find nothing.
     - Detailed routing and sign-off of run 18 (closed)
   * - C6
     - Setup was repaired on 5% of the failing endpoints, once after the
       tree, and no slew repair followed the scan reorder.
     - High
     - Full repair after the tree and again after global routing, where
       ``repair_design`` runs in a session of its own. The global router's
       repair loop then cost over two hours and is off since run 18, whose
       slew repair runs before routing. The ECO stage on the routed
       database repairs run 18's layout with Steiner estimates for the
       changed nets (setup -139.5 to +1.0 ps, 737 slew misses to 82,
       estimated), but detailed routing of the changed nets in a fresh
       session did not converge. The ECO round now runs inside the
       detailed routing session, on by default since run 25, with a slew
       and capacitance margin of 20% on every repair_design of the flow.
       In run 25 the round took the routed layout from -88.1 ps of setup,
       -28.1 ps of hold and 248 slew misses (flow's extraction) to 0 slew
       misses and hold met, and the second detailed route converged to no
       violation in 32 minutes; setup came out at -9.8 ps on a core path
       (flow's extraction), since the round repairs on estimates for the
       nets it changes and the router's second pass routes every net again.
       Sign-off reads -9.8 ps of setup at SS and -3.8 ps of hold at FF in
       run 25, but the second route's wires break V1.M2.EN.2 (42,502 markers
       in the windows drawn) and leave 21 M2 stubs that the GDS loses, so the
       round costs the layout its DRC and LVS (runs/run25_eco.rst). The
       cause is the round's extraction inside the routing session, which
       rewrites every net's wires and drops the router's patch shapes, as a
       small test design showed; the round now extracts in a child session.
       In run 26 the round's incremental global route stopped the session
       with signal 11 after repair had removed 53 buffers, so the round is
       off by default, setup repair in it keeps every buffer, and run 26's
       layout is the first route, with 122 slew misses and setup at
       -35.3 ps at SS (flow's extraction) (runs/run26_status.rst). The
       finding stays open until a round on routed wires leaves no miss.
     - Tree stage of run 15; sign-off of runs 18, 21, 25 and 26; ECO of
       runs 19, 22, 24, 25 and 26 (open)
   * - C7
     - Drop of 6.96% and 6.69% against 3%, hottest below the lowest feed row
       and at an SRAM.
     - High
     - Grid rebuilt from the drop split by layer (wider, denser M6, more fed
       M7 straps, feed rows on M6 straps of their own net). Run 18 reads
       3.85% on VDD and 2.90% on VSS at the workload, and run 21 3.84% on
       VDD. Run 23 has the grid sized from the rails' maps (M5 straps 0.216
       um, M6 VDD straps 0.544 um, a VDD strap for the bottom rows, one SRAM
       grid per macro).
       Run 23's sign-off could not count its drop (the unpowered scan_out
       buffers that failed its grid check); on a copy of its final database with
       those 80 supply pins tied by hand, sign-off's ir check reads 2.73% on
       VDD and 2.58% on VSS (runs/run23_eco.rst). That is a reading of a
       patched copy, not a sign-off run. Run 25's sign-off VSS solve reads
       4.24% (29.7 mV) on the bottom row at x = 406 um, under the ``s_rsp_``
       capture logic and its hold cells; the bottom rows have a VDD strap of
       their own and no VSS one. Run 26, on the same grid with the hold
       cells placed by the tree stage's hold repair, reads 2.74% on VDD
       and 2.57% on VSS in its whole sign-off run.
     - Sign-off IR check of runs 18, 21 and 26; ir check on run 23's
       patched database; VSS solve of run 25 (closed)
   * - C8
     - ``check-util`` had no bound, so it could not fail.
     - Low
     - Bound at 48%, the utilization that sized the outline.
     - ``checks-selftest`` (util) and ``check-util``
