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

Second pass without repair
--------------------------

To reach routing, run 6's placement was taken through the tree stage again
with ``FLOW_REPAIR=0`` (tree built, no timing repair; 8 minutes, worst
setup -736.5 ps and hold -132.8 ps with propagated clocks) and into global
routing, with no repair there either (``SKIP_INCREMENTAL_REPAIR = 1``).
Pin access took 749 s. Global routing ran all 30 extra iterations and
stopped with 106 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1210925        431830           35.66%             1 /  0 /  5
   M4             1937876        681327           35.16%             1 /  0 / 24
   M6             1588331        456990           28.77%             1 /  0 / 76
   Total         10520265       3100687           29.47%             3 /  1 / 106
   [ERROR GRT-0116] Global routing finished with congestion.

The average use is 29%, but all 88 congested regions in the report lie
between x = 400 and 440 um, on horizontal layers, where the return bank
read data (``u_return_banks.g_bank[6].rdata``) and the scatter's writes
(``ret_wr_data``) cross the pin channel of the last return bank columns.
That channel is the next floorplan fix. Detailed routing, fill and GDS
were not reached.
