Port register clocks after the tree
===================================

Sign-off allows every register on a port path 5% of the period around the
mean clock arrival of all registers of its clock, which is 45.45 ps for
``core_clk``. In func mode these are the registers that an input port
reaches through logic or that reach an output port, and the scan chain
ends behind the ``scan_out`` gates (2,213 of them in run 18). The tree
builder balances only the mean, so each port register lands wherever its
leaf falls. Run 18 missed the check at SS by 76.0 ps on 164 registers.

Cause in run 18
---------------

Read with placement parasitics, 162 of those 164 registers are only +5 to
+24 ps late. They sit behind 16 copies of ``u_scatter.u_input_gate`` at
x 394 to 419 um and y 3 to 15 um, where the ``s_rsp_`` bus enters and M4
and M6 are congested. Their level 6 net
``clknet_6_56_0_core_clk_root`` was routed up to y 45 um and back, so its
wire grew from 13.5 fF estimated to 36.9 fF extracted:

.. list-table:: ``u_scatter.stage_data[354]`` at SS, run 18's tree (ps)
   :header-rows: 1

   * - Point
     - Placement parasitics
     - Extracted
   * - ``clkbuf_leaf_456_core_clk_root/A``
     - 577.4
     - 554.7
   * - Wire from ``clkbuf_6_56_0``
     - 25.9
     - 68.2
   * - Register clock pin
     - 659.0
     - 654.1
   * - Mean of all registers
     - 642.9
     - 578.2

With extracted parasitics the ungated port registers came out 7.5 ps
earlier against the mean on average (standard deviation 5.7 ps). A step after the tree sees only the
placement figures, so it cannot remove this detour. The detour must be
checked on the routed layout.

The step
--------

``flow/scripts/port_skew.tcl`` runs in ``post_cts.tcl`` after the SRAM
clock buffers and their detailed placement, before the constraints are
read again for the scan reorder and timing repair. It measures the
arrival of every ``core_clk`` register midway between early and late at
SS and FF. It then takes the port registers whose arrival is more than
25 ps from the mean at either corner. A group is moved by its own clock
pins, or by its gate's clock pin when every register behind that gate is
a port register. The step predicts each move from the arrivals on the
nets within 15 um and takes the one that ends nearest the mean:

* Re-hang the pins on another net of the same kind (register leaf or gate
  leaf) with room under the builder's fanout and span.
* Hang the pins on a buffer of their own, fed from a nearby net whose
  arrival suits. The buffer has the same cell as the leaf buffer. A group
  that fills its net moves its leaf buffer's input instead.
* When nothing nearby does better, delay an early group behind the
  smallest buffer of the tree builder's list (``BUFx4_ASAP7_75t_L``).

A new buffer's delay depends on its load, so up to three passes are made,
and in a later pass a new buffer's input moves again whenever its
registers are more than 10 ps off. The builder's limits are read from the
tree as built: at most 16 loads on a register leaf, 5 on a gate leaf and
21 on a branch, with nine in ten leaves within 33.4, 21.7 and 61.2 um.
``host_clk`` is only reported, since its budget is 50 ps.

Run on run 20's placement
-------------------------

The tree stage of commit 20e9f1c with the step ran on run 20's placement at
2 threads (23.5 min, peak 3.3 GB). The comparison is the same stage
without the step at 8 threads (15.9 min). The step added 4 buffers and
took about 3 minutes in a session of its own at 2 threads:

.. code-block:: text

   port_skew: core_clk slow, pass 1: 2181 port registers of 25421, mean 647.9 ps, -26.6 to 39.0 ps from it, 12 beyond 30 ps, 0 beyond 45.45 ps
   port_skew: core_clk: 11 registers (11 clock pins) on clknet_leaf_568_core_clk_root_regs, late 39.0 ps, on a leaf of their own from clknet_7_3__leaf_core_clk_root, expected within 8.5 ps
   port_skew: core_clk: 11 registers (11 clock pins) on port_skew_leaf_2, early 20.7 ps, buffer fed from clknet_leaf_882_core_clk_root, expected within 5.8 ps
   port_skew: core_clk: 12 registers on clknet_leaf_393_core_clk_root stay late (25.8 ps), no net within reach does better
   port_skew: core_clk slow, pass 3: 2181 port registers of 25421, mean 647.9 ps, -24.8 to 25.8 ps from it, 0 beyond 30 ps, 0 beyond 45.45 ps

The late leaf ``clknet_leaf_568`` is driven from (91, 6) um by a parent at
(50, 30) um, and its registers spread over 24 um. Its 11
``u_packetizer.entry_beat`` registers now have a leaf of their own.

.. list-table:: Tree stage, placement parasitics (ps from the mean)
   :header-rows: 1

   * - Figure
     - Without the step
     - With the step
   * - Port registers at SS (2,181)
     - -26.6 to +39.0, 12 beyond 30
     - -24.8 to +25.8, 0 beyond 30
   * - Port registers at FF
     - -22.9 to +36.6, 12 beyond 30
     - -22.9 to +23.7, 0 beyond 30
   * - With the chain ends at SS (2,217)
     - -37.0 to +39.0, 31 beyond 30
     - -37.0 to +25.8, 19 beyond 30
   * - Beyond 45.45 ps, SS and FF
     - 0
     - 0
   * - All registers at SS
     - -37.0 to +102.5, deviation 18.2
     - -37.0 to +102.5, deviation 18.2
   * - Worst clock pin slew at TT
     - 113.8, 9 pins over 60
     - 113.8, 9 pins over 60
   * - Hold buffers (instances)
     - 6,316
     - 6,281
   * - Setup after repair (WNS, TNS)
     - -25.9, -258.9
     - -25.3, -240.4
   * - Hold after repair
     - +3.9
     - +4.4

Only 21 other registers moved by more than 2 ps at SS (at most 5.5 ps),
and none of them moved away from the mean. The 9 slow clock pins were
there before the step. Two registers hang on the branch net
``clknet_6_6_0_core_clk_root_regs`` (113.8 ps), one on
``clknet_1_1__leaf_host_clk_regs``, and six gates on gate leaves that span
more than 90 um. The hold repair's own count (1,181 with the step, none
printed without it) does not match the 6,240 HB cells in the database, so
the table counts the instances whose names begin with ``hold``.

Open items
----------

* The chain ends that the scan reorder picks after the step lie on each
  chain's earliest leaf, at -37.0 to -7.2 ps at SS. They count as port
  registers in func mode. They are within 45.45 ps but beyond 30 ps.
* The 12 registers of ``u_result.u_output_gate.u_icg_copy13`` stay at
  +25.8 ps, since no net within reach is earlier.
* The stage was not routed or signed off, so the routed spread is not
  measured. The south edge detour of run 18 can come back with any tree.
