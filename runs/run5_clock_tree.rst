Run 5: first clock tree, stopped in hold repair
===============================================

Run 5 took run 4's placement into the clock tree stage with the project's
hooks: the SRAM clock pins are taken off the clock before the tree is
built (``flow/scripts/pre_cts.tcl``) and joined to it afterwards one level
above the register leaves (``flow/scripts/post_cts.tcl``), and the
constraints are read again with propagated clocks before repair. This
trial repaired hold only.

The tree took 76 s. Its spread was far beyond what repair can absorb:

.. code-block:: text

   Clock core_clk
    316.02         network latency u_scatter.entry_data[829]$_DFF_P_/CLK
            688.34 network latency u_request_banks.g_bank[1].wdata[81]$_DFF_P_/CLK
            372.32 skew
   worst slack min -353.64

Hold repair then ran for 20 minutes. It inserted 14,566 buffers and
took hold TNS from -344 ns to -172 ns, while the worst endpoint stayed at
-321 ps on a scan shift path:

.. code-block:: text

   8290 |  0 | 14566 | 0 | +2.6% | -321.033 | -171703.219 | u_request_banks.g_bank[7].read_word[101]$_SDFF_PN0_/SI

The run was stopped there, since it was not converging. The tree
builder's own report shows the cause. It treats the 271 clock gates as
macro sinks and builds them a tree of their own, with clusters of four
and long wires, then pads the register tree with delay buffers to match:

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 1593
   [INFO CTS-0101]  Average sink wire length 587.39 um
   [INFO CTS-0036]  inserted 327 delay buffers

``-balance_levels`` is obsolete in this release (``CTS-0132``) and
changed nothing. Splitting every clock gate into copies of at most 48
registers in a 20 um tile, in a trial script that was not kept, took
the skew only from 372 to 342 ps, because the copies still sit on the
separate gate tree.

Later trials on the same placement, each building the tree alone and
reading the spread, did not close it either: clock gate copies with
``-no_insertion_delay`` (one tree for gates and registers) gave 368 ps,
and ``-macro_clustering_size 24 -macro_clustering_max_diameter 40`` gave
360 ps. The clock path of the latest register in the first of these
shows where the time goes:

.. code-block:: text

   47    47 ^ core_clk (in)
   80   199 ^ clkbuf_0_core_clk/Y (BUFx8_ASAP7_75t_L)
   ...        six levels of BUFx12f and one of BUFx8
   61   489 ^ clkbuf_leaf_202_core_clk/Y (BUFx8_ASAP7_75t_L)
   23   512 ^ u_scatter.g_stage[2].u_data_gate.u_icg_clone9/GCLK (ICGx1_ASAP7_75t_L)
   30   543 ^ clkbuf_0_u_scatter.g_stage[2].u_data_gate.u_icg_clone9/Y (BUFx8_ASAP7_75t_L)
   36   579 ^ clkbuf_2_0__f_u_scatter.g_stage[2].u_data_gate.u_icg_clone9/Y (BUFx8_ASAP7_75t_L)

The wire from the west clock pin to the root takes 150 ps, the register
tree has nine levels, and every gated register sits three stages deeper
than a free one. The planned trunk to a root in the middle of the strip,
and gates that drive their registers without a subtree of their own, are
the next steps for the tree.
