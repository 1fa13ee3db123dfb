Run 4: scan stitching and fanout trees
======================================

Run 4 placed the RTL of run 3 again (``make flow-place``, 8 threads, 16
minutes from floorplan) with two new steps after global placement
(``flow/scripts/post_global_place.tcl``) and 40 scan ports in place of 32.

Scan chains
-----------

``flow/scripts/scan_stitch.tcl`` stitches the scan flops by location,
each clock on its own chains. 28,623 flops at 800 a chain need 36 chains,
more than the 32 ports of run 3, so the port count went to 40:

.. code-block:: text

   scan_stitch: 2583 host_clk flops in 4 chains, 26040 core_clk flops in 36 chains
   scan_stitch: 40 chains written to .../scan_chains.txt, 895 tie cells removed
   check: ok    chains hold every scan flop (28623 chained, 0 tied)
   check: ok    longest chain 724 of at most 800 flops

With the chains stitched, the slews of 1.1 to 1.5 ns on the tied scan
inputs of run 3 are gone.

Fanout trees
------------

``flow/scripts/fanout_trees.tcl`` replaced the scan enable tree of run 3
with a clustered tree (10, 40 and 160 um tiles) for every net of more
than 48 loads: 476 nets, 9,525 buffers, 179 s. The placed worst slack by
unit, from the same report script on both runs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 3 (ps)
     - Run 4 (ps)
   * - ``u_packetizer``
     - -1,204
     - -1,207
   * - ``u_scatter``
     - -641
     - -1,117
   * - ``u_return_banks``
     - -589
     - -1,036
   * - ``u_sorter``
     - -929
     - -945
   * - ``u_request_banks``
     - -1,107
     - -904
   * - ``u_batch_table``
     - -758
     - -870
   * - ``u_config``
     - -670
     - -743
   * - ``u_cdc_fifo``
     - -509
     - -589
   * - ``u_result``
     - -289
     - -270
   * - ``u_element_map``
     - -515
     - -189

The reset tree took the element map's reset path from a chain of 22
buffers to a tree of three levels. On nets of 50 to 100 loads inside a
unit, however, three levels cost more than the one or two buffers that
repair_design would have used, and the scatter's ready path crossed five
such trees:

.. code-block:: text

   2   109   251 ^ _142579_/Y (AND3x1_ASAP7_75t_L)
   7    80   331 ^ fanout_338_l3_0/Y (BUFx6f_ASAP7_75t_L)
  12    71   402 ^ fanout_338_l2_3/Y (BUFx6f_ASAP7_75t_L)
   4    37   438 ^ fanout_338_l1_2/Y (BUFx4f_ASAP7_75t_L)
            -1117   slack (VIOLATED)

The trees are now limited to nets of more than 400 loads (scan enable,
resets and the widest selects). Overall the run gave setup WNS -1,207 ps
and TNS -4,088 ns at SS, hold -19.3 ps at FF, and 148,693 instances after
repair_design.

Not run: timing repair, which comes after the clock tree.
