Run 7: clock tree with repair, stopped by the buffer bound
==========================================================

Run 7 took run 6's placement into the clock tree stage with the SRAM
clocks hung on the register leaf nearest to each macro. Hung one level
higher, as in run 5, they had been clocked up to 350 ps before the
registers that take their data. With the leaves, the worst hold before
repair was -132.8 ps instead of -353.6 ps:

.. code-block:: text

   post_cts: u_return_banks.g_bank\[0\].u_ram.u_macro clocked from clknet_leaf_73_core_clk_regs, 18.973 um from its driver
   Clock core_clk
    322.60 setup skew
   worst slack max -736.53
   worst slack min -132.82

Setup repair of the worst 5% of the endpoints took 40 minutes and left
-175 ps (from -737 ps). Hold repair was bounded with
``-max_buffer_percent 10``. It stalled at -115 ps on scan shift paths and
stopped the stage when it reached the bound:

.. code-block:: text

   [INFO RSZ-0032] Inserted 14736 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: cts.tcl, 90 RSZ-0060

No database was written. The bound was removed from
``flow/scripts/post_cts.tcl``, and ``FLOW_REPAIR=0`` was added to build
the tree and route without repair while the tree's spread is open.
