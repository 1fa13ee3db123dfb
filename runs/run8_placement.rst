Run 8: placement after the second RTL round, with setup repair
==============================================================

Run 8 placed the RTL of the second round of timing changes
(``make flow-cts``, 6 threads; 131,641 cells and 36,608 um2 after
synthesis, 144,408 instances after repair_design) and then repaired setup
with ideal clocks in the new first step of the clock tree stage
(``flow/scripts/pre_cts.tcl``, at most 3000 iterations, 21 minutes).

Before repair, setup WNS was -690 ps and TNS -538 ns at SS. Only the
sorter's beat step was worse than -260 ps:

.. list-table:: Worst placed slack by unit before repair (ps)
   :header-rows: 1

   * - Unit
     - Run 6
     - Run 8
   * - ``u_sorter``
     - -677
     - -690
   * - ``u_packetizer``
     - -645
     - -258
   * - ``u_config``
     - -234
     - -195
   * - ``u_scatter``
     - -168
     - -92
   * - ``u_batch_table``
     - -75
     - -82
   * - ``u_result``
     - -92
     - -43

The sorter's path runs from ``beat_q_valid`` through 17 gates, several
with a fanout of 10 to 24, to ``head_cut``, ``need_slot``,
``head_valid0`` and ``head_first``. Repair sized 1,596 instances (1,410
of them to SLVT) and added 121 buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 2187 endpoints with setup violations.
       final |  10 | 1596 | 121 | 9 | 39 | +0.0% | -114.334 | -60946.2 | -11394.2 | 461 | u_sorter.need_slot$_SDFF_PP0_/D
   pre_cts: placed timing after repair, ideal clocks
   worst slack max -116.23
   tns max -12395.71

Placed timing after repair is -116 ps against the goal of -45 ps. Of
the 2,187 failing endpoints 461 still fail, the worst of them in the
sorter's step decision. Which units the other failing endpoints belong to
was not read, since the stage was stopped before it wrote a database. The clock
tree stage was stopped after this figure, since its tree still spreads
as in run 5. Hold at FF before the tree was -19.6 ps on return bank write
data. The placed database before repair has 7.78% SLVT cells
(``check_vt.py``, limit 28%); the 1,410 swaps of the repair would add
about one point, but that database was not written.
