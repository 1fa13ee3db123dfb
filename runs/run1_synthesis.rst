Run 1: first synthesis at full size
===================================

The first flat synthesis of the complete RTL, with 15 builders, gave far
more cells than the planned 50,000 instances:

.. code-block:: text

   137785 3.77E+04 cells
    31370 9.15E+03   DFFHQNx1_ASAP7_75t_L
   14k BUFx2 (4053 L + 9939 SL)

.. list-table:: Flops by unit (named registers)
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_packetizer``
     - 11,229
   * - ``u_sorter``
     - 5,641
   * - ``u_batch_table``
     - 4,423
   * - ``u_scatter``
     - 2,865
   * - ``u_cdc_fifo``
     - 2,569
   * - ``u_request_banks``
     - 1,340
   * - ``u_result``
     - 1,148
   * - ``u_return_banks``
     - 1,112
   * - ``u_config``
     - 665
   * - ``u_ingress``
     - 306

The plan's estimate left out the wide state that the rate needs: the
flush queue snapshots of all builders (about 4,000 flops), the packet
assembly buffers (4,096), the output and skid registers of the two
512-bit links (about 2,300), the staging of response beats, and the
64-slot batch table (4,400). The builder count moves the size by about
1,100 cells a builder, so no setting from 8 to 15 comes near 50,000. The
builder count stays at 15, the largest the throughput budget allows, and
the planned size is corrected to the synthesized count instead of cutting
logic.

Two RTL changes followed from this run. The packetizer's four 8-word
assembly buffers became a ring of 16 half beats, which took the
packetizer from about 80,000 to 45,000 generic cells and met the worst
mix. The batch table and the configuration snapshot gained clock gates in
place of hold multiplexers (16,924 to 13,370 mapped cells for the table).

Synthesis time was also decided here. With the register arrays read as
memories, Yosys stopped in ``opt_mem_priority`` for over 12 minutes; they
are now read as flops (``--no-implicit-memories``). ABC's area script with
no adder map took 267 s against 489 s for the speed script, and is used.
The core outline follows the synthesized area at 48%: 591.8 by 148.0 um.
