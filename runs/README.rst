Alderney-AVE runs
=================

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics and an ideal clock, hold at
the fast corner. Figures that rest on the SRAMs' typical-only view are
estimates. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 2026-12-22
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,700
     - :doc:`run1_synthesis`
   * - 2
     - 2026-12-22
     - Bench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`run2_function`
   * - 3
     - 2026-12-22
     - Detailed placement
     - -1,204
     - -4,214
     - -23.5
     - not run
     - not run
     - 35,472 (synthesis)
     - :doc:`run3_placement`
   * - 4
     - 2026-12-23
     - Detailed placement
     - -1,207
     - -4,088
     - -19.3
     - not run
     - not run
     - 35,472 (synthesis)
     - :doc:`run4_placement`
   * - 5
     - 2026-12-23
     - Clock tree, stopped in hold repair
     - -1,243
     - -
     - -321
     - not run
     - not run
     - -
     - :doc:`run5_clock_tree`
   * - 6
     - 2026-12-23
     - Detailed placement
     - -677
     - -679
     - -19.2
     - not run
     - not run
     - 36,409 (synthesis)
     - :doc:`run6_placement`
   * - 7
     - 2026-12-23
     - Clock tree, stopped by the buffer bound
     - -175
     - -
     - -115
     - not run
     - not run
     - -
     - :doc:`run7_clock_tree`
   * - 8
     - 2026-12-23
     - Placement and setup repair, ideal clocks
     - -116
     - -12.4
     - -19.6
     - not run
     - not run
     - 36,608 (synthesis)
     - :doc:`run8_placement`
   * - 9
     - 2026-12-23
     - Placement and setup repair, ideal clocks
     - -5.6
     - -0.018
     - -19.3
     - not run
     - not run
     - 36,688 (synthesis)
     - :doc:`run9_placement`
   * - 10
     - 2026-12-23
     - Global routing after the tree and repair
     - -292
     - -63.9
     - -110
     - 0
     - not run
     - 26,241 (after the tree)
     - :doc:`run10_clock_tree`
   * - 11
     - 2026-12-23
     - Global routing after the tree and repair
     - -240 (placement parasitics)
     - -1.3 (placement parasitics)
     - -92 (placement parasitics)
     - 0
     - not run
     - -
     - :doc:`run11_clock_tree`
   * - 12
     - 2026-12-23
     - GDS, whole sign-off run started
     - not read
     - not read
     - not read
     - 0 (run 11)
     - 35,107 (router)
     - 85,785 (fill included)
     - :doc:`run12_route`
   * - 13
     - 2026-12-23
     - Whole flow and sign-off from a clean checkout
     - -198 (extracted)
     - -110.4 (extracted)
     - -79.4 (extracted; -88.2 at SS)
     - 0
     - 28,557 (sign-off routing check)
     - 26,346 (standard cells)
     - :doc:`run13_signoff`
   * - 14
     - 2026-12-24
     - Placement of a trial RTL, stopped in the tree stage
     - -375 (ideal clocks)
     - -97.1 (ideal clocks)
     - -
     - not run
     - not run
     - -
     - :doc:`run13_signoff`
   * - 15
     - 2026-12-24
     - Detailed routing to convergence, fill and GDS (8 builders, new floorplan and tree)
     - +0.07 (global routing, in the stopped global route with repair)
     - 0.0 (same)
     - -1.9 (placement parasitics, after the tree)
     - 0
     - 4 (detailed router, after 64 iterations)
     - 20,359 (placed standard cells)
     - :doc:`run15_closure`, :doc:`run15_views`
   * - 16
     - 2026-12-24
     - Quick placement with the rebuilt grid (trial)
     - -
     - -
     - -
     - not run
     - not run
     - 21,706 (placed standard cells)
     - :doc:`run15_closure`
   * - 17
     - 2026-12-24
     - Global routing, stopped with overflow (release build, first attempt)
     - +1.5 (placement parasitics, after the tree)
     - 0.0 (same)
     - -96.8 (same, hold repair stopped)
     - 98 gcells
     - not run
     - -
     - :doc:`run17_release`
   * - 18
     - 2026-12-24
     - Whole sign-off run on the routed layout (release 1.0)
     - -139
     - -1.69
     - -58 (FF, func); -66 (SS, shift)
     - 0
     - 0
     - 22,625 (sign-off cell area)
     - :doc:`run17_release`
   * - 19
     - 2026-12-24
     - ECO stage on run 18's layout, stopped in setup repair (GRT-0228)
     - -139.5 before, -29.0 when it stopped (flow constraints)
     - -
     - -
     - -
     - not run
     - -
     - :doc:`run17_release`
   * - 20
     - 2026-12-24
     - Global routing, stopped with overflow (next build, first attempt)
     - -97.2 (placement parasitics, after the tree)
     - -3.07 (same)
     - +5.0 (same)
     - about 2,500 gcells
     - not run
     - -
     - :doc:`run20_hold`
   * - 21
     - 2026-12-24
     - Whole sign-off run on the routed layout (HB hold cells)
     - -85.7 (SS, func; 51 endpoints)
     - -1.09
     - -34.8 (FF, func); -27.4 (SS, shift)
     - 0
     - 0
     - 22,213 (sign-off cell area)
     - :doc:`run20_hold`
   * - 22
     - 2026-12-24
     - ECO round on run 18's layout, stopped in detailed routing
     - -139.5 before, +1.0 after repair (flow constraints, changed nets estimated)
     - -26.43 before, 0.00 after (same)
     - -57.9 before, +5.0 after (FF, same)
     - 0 (changed nets only)
     - not converged, stopped
     - -
     - :doc:`run20_hold`
   * - 23
     - 2026-12-24
     - Routed and finished; sign-off run not ended at hand-in (grid failed: scan_out buffers unpowered)
     - -23.2 (placement parasitics, after the tree)
     - -0.31 (same)
     - -1.9 (same, after the hold cells before global routing)
     - 0 (6 rounds)
     - 0 (detailed routing)
     - -
     - :doc:`run23_eco`
   * - 24
     - 2026-12-24
     - Run 23's build with the ECO round in the routing session; stopped in detailed routing before the ECO
     - -
     - -
     - -
     - 0 (run 23's global route)
     - 28,564 at 70% of iteration 1, stopped
     - -
     - :doc:`run23_eco`
   * - 25
     - 2026-12-25
     - Routed with the ECO round and finished; sign-off run not ended at hand-in (drc and lvs failed on the ECO round's second route, slack open)
     - -9.8 (sign-off, routed and extracted)
     - -0.01 (same)
     - -3.8 (same, shift at FF)
     - 0 (global routing)
     - 0 (detailed routing, both passes); sign-off DRC 42,551 markers
     - -
     - :doc:`run25_eco`
   * - 26
     - 2026-12-25
     - Routed (first route; the ECO round stopped with signal 11) and finished; whole sign-off run
     - -40.7 (sign-off, routed and extracted)
     - -0.63 (same)
     - -21.8 (same, shift at FF)
     - 0 (global routing)
     - 0 (detailed routing); sign-off DRC and LVS pass
     - -
     - :doc:`run26_status`

Run 3 has 131,735 cells after synthesis, run 6 131,359, run 8 131,641
and run 9 132,597, all in a core of 591.8 by 148.0 um (die 596.2 by 152.3 um). The
hold figures of runs 5 and 7 are the worst endpoint when hold repair was
stopped; run 7's setup figure has propagated clocks, the others ideal
clocks. Run 10's figures have propagated clocks and global routing
parasitics; its cell area is that of the placed standard cells after
the tree and hold repair (174,433 instances, taps included).

Run 12's DRC figure is the detailed router's count after its third
iteration. Its timing was measured by the final report and the sign-off
run, whose results were lost with the machine before they were read.

Run 13's figures come from the whole sign-off run on the routed layout,
with extracted parasitics and propagated clocks. Its cell area is that of
the placed standard cells, without the macros and fill.

The RTL was frozen after run 10, at the RTL of runs 9 and 10, with the die
of 596.16 by 152.28 um and the core of 591.84 by 147.96 um from
(2.16, 2.16) um, as the README states.

Run 15 has 123,772 cells after synthesis at 8 builders in the same outline.
Its setup figure is the repair's own at global routing, its hold figure the
one after the tree with placement parasitics. Run 16 is a quick placement
(``FLOW_QUICK_PLACE=1``) of the same commit with the rebuilt power grid,
made to measure the grid's drop on the new floorplan.

Run 17 is a ``make signoff`` from a clean clone of commit e4f62a5 with an
empty build folder. Run 18 continues it from its tree in a clean clone of
commit fd8e04b, with the stages up to the tree taken from run 17's build
folder, whose keys matched. Its figures are the sign-off run's, with
extracted parasitics and propagated clocks. Run 19 ran the ECO stage of
commit 2150127 on a copy of run 18's build folder.

Run 25 is a ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
whose stages all ran on the inputs of commit de00387, the clone following
later commits with ``git pull`` (runs/run25_eco.rst says which stage ran at
which commit). Its figures are those of the sign-off checks that had ended
at hand-in. The DRC figure is the judged markers in the 192 windows that
sign-off drew.

Run 26 is the layout of the status path mend, from a clean clone with an
empty build folder. Its detailed routing stage stopped in the ECO round, so
its layout is the stage's first route, finished with ``FLOW_ECO=0``
(runs/run26_status.rst says how). Its figures are the whole sign-off
run's.
