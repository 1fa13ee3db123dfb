Run 11: gate enables buffered again after the gate copies
=========================================================

Run 10's worst setup paths ended at clock gate copy enables, whose nets
had gained up to 35 copies each after placement's ``repair_design``:

.. code-block:: text

   wire9006/A                                              320.00 1477.72 -1157.72 (VIOLATED)
   u_scatter.g_entry[0].u_entry_gate.u_icg_copy12/ENA      320.00 1470.82 -1150.82 (VIOLATED)
   u_scatter.g_entry[0].u_entry_gate.u_icg_copy12/ENA (ICGx1_ASAP7_75t_L)  1183  1383  -200 (VIOLATED)

Run 11 (commits "Clock tree stage: buffer the gate enables again ..."
and "Clock tree stage: no repair_design after the scan reorder ...")
runs ``repair_design`` after the gate copies, before the tree. It took
run 10's placed database through the clock tree stage with ``make
flow-grt``, 7 threads, beside run 10's detailed routing. The scan chain
list it started from was run 10's reordered one, copied with the build
folder, so the reorder kept the chains' leaf order (6,112 leaf changes
before and after).

A first attempt also ran ``repair_design`` after the scan reorder. It
crashed there (signal 11 in ``RepairDesign::repairDriver``), after the
reorder had removed 163 dead buffers by odb, and that call was taken out.

.. code-block:: text

   [INFO RSZ-0034] Found 138 slew violations.
   [INFO RSZ-0036] Found 13 capacitance violations.
       final |     +0.1% |      29 |     380 |           138 |         0

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 10
     - Run 11
   * - Setup WNS after the tree, before repair (ps)
     - -293.6
     - -172.0
   * - Setup WNS / TNS after repair (ps / ns)
     - -240.3 / -17.1
     - -240.3 / -1.31
   * - Hold WNS / TNS after repair (ps / ns)
     - -92.3 / -13.5
     - -92.3 / -13.5
   * - Hold buffers (bound 15%)
     - 23,271
     - 23,336
   * - Stage time (min)
     - 61
     - 50

The worst setup endpoint in both is a scan input
(``u_scatter.entry_data[2694]/SI``, -240 ps), timed only because the flow's
constraints leave ``scan_en`` free; setup TNS fell from -17.1 to -1.3 ns.
Hold is unchanged, since it comes from the tree's spread, not from the
enables.

Global routing ended without overflow again (16.7 minutes of routing,
wirelength 2,269,267 um against run 10's 2,251,202 um). Timing at global
routing was not read for this run.

Run 10's detailed routing
-------------------------

Run 10's detailed routing ran beside run 11 (8 threads, 24 GB) and was
stopped by hand in its third pass, to leave the machine to the
integration run. Its first pass took 67 minutes and ended with 93,176
violations, the second 76 minutes with 36,256, and the third stood at
36,587 when it was stopped at 40%. No
routed database was written.
