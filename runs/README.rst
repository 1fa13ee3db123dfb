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

Run 3 has 131,735 cells after synthesis and run 6 has 131,359, both in
a core of 591.8 by 148.0 um (die 596.2 by 152.3 um). Run 5's hold figure
is the worst endpoint after 20 minutes of hold repair.
