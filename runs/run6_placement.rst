Run 6: placement after the RTL timing changes
=============================================

Between runs 4 and 6 the long paths found in runs 3 and 4 were cut in
the RTL of every unit (commit "Shorten the long paths of every unit").
The main changes, each against the report line that called for it:

.. list-table::
   :header-rows: 1

   * - Path in run 3 or 4
     - Change
   * - ``u_packetizer.read_half[1]`` to ``m_pkt_data[419]``, -1,204 ps
     - Read pointer and beat decisions registered one cycle ahead as
       one-hot selects; words no longer masked with ``push``
   * - ``u_packetizer.read_half[1]`` to ``u_request_banks.g_bank[3].addr[3]``, -1,109 ps
     - Gather in two stages, the grant registered as the bank address
   * - ``u_sorter.open[9]`` to ``u_cdc_fifo.rd_pointer``, ``u_batch_table``
       and ``u_config``, -510 to -933 ps
     - Registered ready through a two-entry buffer, registered updates
       and events, one-hot FIFO read select
   * - ``u_scatter.s_rsp_ready``, -644 ps, and the steering into
       ``u_return_banks``, -593 ps
     - Ready from flops only, bank grants computed from next-state values
       and registered, six staging entries
   * - ``u_result.m_res_data``, -290 ps
     - Output load through one clock gate, registered pick of a complete
       batch (result latency 8 to 9 cycles, limit 9)

The same flow as run 4, with fanout trees only on nets of more than 400
loads (7 nets, 854 buffers), placed the new netlist in 25 minutes at 6
threads: 131,359 cells and 30,040 flops after synthesis (36,409 um2),
143,769 instances after repair_design, 40 scan chains of at most 763
flops. Placed timing at SS, before any timing repair:

.. code-block:: text

   worst slack max -677.31
   tns max -679140.25
   worst slack min -19.16
   u_sorter.match0_q[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  847.30 1524.62 -677.31 (VIOLATED)

.. list-table:: Worst placed slack by unit (ps)
   :header-rows: 1

   * - Unit
     - Run 4
     - Run 6
   * - ``u_sorter``
     - -945
     - -677
   * - ``u_packetizer``
     - -1,207
     - -645
   * - ``u_config``
     - -743
     - -234
   * - ``u_scatter``
     - -1,117
     - -168
   * - ``u_result``
     - -270
     - -92
   * - ``u_batch_table``
     - -870
     - -75
   * - ``u_return_banks``
     - -1,036
     - +18
   * - ``u_cdc_fifo``
     - -589
     - +209
   * - ``u_element_map``
     - -189
     - +284
   * - ``u_ingress``
     - +451
     - +477

TNS fell six-fold, but the sorter and the packetizer are still far from
the goal of -45 ps. The sorter's worst path runs from ``batch_open``
through the match logic and crosses the unit with several ``wire``
buffers, so the sorter's spread along the strip adds to its logic depth.
The placed-design check passes on this database. ``signoff --early``
first failed on it, since the stitched chains gave the 80 scan ports
paths without delays:

.. code-block:: text

   fail input_delay/func: 40 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
   fail endpoints/func: 80 endpoints are unconstrained: scan_out[0], scan_out[10], ...

With each scan port budgeted against its chain's clock (chains 0 to 3 on
``host_clk``, 4 to 39 on ``core_clk``) and a ``[[timing.port]]`` entry for
them in func mode, it passes lock (not applicable outside the project's
checkout), placement, exceptions, constrained and sdc.
