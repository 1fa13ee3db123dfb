Run 15: hand-off views
======================

The hand-off views were written from run 15's routed layout (its
``6_final.odb`` and ``6_final.gds``, read in place) and from the chain list
of run 15's build, with ``make views`` at 2 threads and the scripts of this record's commit.
The views were then read back with ``make views-load`` and each timing
model was compared with flat timing by ``make views-compare``. The
database, GDS and chain list were given on the command line as
``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_CHAINS``.

Writing the views
-----------------

Every target ran to the end on the routed database at the first attempt,
so nothing in the view scripts had to be repaired. What was missing was a
check of the outputs. A view that a tool failed to write silently would
have passed, and the GDS was copied without a look at its layers. Each
target now stops on a missing or empty output, the GDS is kept only when
no shape lies above M7, and the netlist comes with its chain list, which
is written only when all 40 chains and their 28,004 flops are found in the
netlist. The GDS check lists its layers as follows::

   views-gds: alderney_ave.gds.part: 152 cells, top alderney_ave
   views-gds: M6 (60): 26406 shapes in 5 cells
   views-gds: V6 (65): 29 shapes in 2 cells
   views-gds: M7 (70): 4326 shapes in 3 cells
   views-gds: PASS V0 to M7, nothing above M7

On ``tests/cases/views_gds_m8.gds.txt``, which holds a V7 and an M8 shape,
it ends with ``FAIL layers above M7: V7, M8`` (``make selftest-views-gds``).

.. list-table:: Views of run 15 (2 threads)
   :header-rows: 1

   * - Target
     - Time (s)
     - Peak memory (GB)
     - Size (MB)
   * - ``views-gds`` (copy and layer check)
     - 6
     - 0.6
     - 243.7
   * - ``views-lef``
     - 18
     - 1.3
     - 0.3
   * - ``views-netlist`` (netlist and chain list)
     - 9
     - 0.8
     - 19.1 and 1.2
   * - ``views-spef-slow`` and ``views-spef-fast`` (one extraction)
     - 93
     - 1.0
     - 319.9 each
   * - ``views-lib-slow``
     - 115
     - 2.7
     - 1.7
   * - ``views-lib-fast``
     - 129
     - 2.7
     - 1.7
   * - ``views-sdc-func``
     - 149
     - 4.2
     - 2.8
   * - ``views-sdc-shift``
     - 136
     - 3.9
     - 0.9
   * - ``views-load`` (five sessions)
     - 255
     - 1.9
     - -
   * - ``views-compare`` (both corners)
     - 147
     - 1.9
     - -

The SPEF of both corners is the same extraction. Each OpenSTA session of
``views-load`` took 57 to 68 s, and the OpenROAD session under a second.

Reading the views back
----------------------

OpenROAD read the abstract on top of the seven-layer technology LEF and
both timing models, and found the same pins in each::

   views-load: LEF alderney_ave BLOCK, 596.16 by 152.28 um, 2137 pins, 11 obstructions
   views-load: Liberty alderney_ave_slow/alderney_ave, 2137 pins, as in the LEF
   views-load: Liberty alderney_ave_fast/alderney_ave, 2137 pins, as in the LEF

OpenSTA read the netlist with each corner's 12 cell libraries, the SPEF of
the corner and each mode's constraints without an error line::

   views-load: netlist alderney_ave, 140266 instances, 2135 ports
   Found 734 unannotated drivers.
   views-load: func constraints, 2 clocks

.. list-table:: Worst slack read from the views (ps)
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
   * - Slow, func
     - -183.2
     - -8,930.6
     - -62.3
     - -971.5
   * - Fast, func
     - +85.2
     - 0
     - -98.0
     - -8,191.5
   * - Slow, shift
     - +706.7
     - 0
     - -29.5
     - -259.6
   * - Fast, shift
     - +801.0
     - 0
     - -61.4
     - -4,680.7

The func figures are those of the run 15 record (setup -183 ps at SS, hold
-98 ps at FF), so the views carry the timing of the layout. The 734
drivers without parasitics drive no wire: 367 clock load cells of the
tree, 190 unused SRAM read bits, 137 unused request input bits (the
reserved operand and sideband bits) and 40 tie cells with nothing
connected.

Timing models against flat timing
---------------------------------

For each interface the ports were timed from a zero delay at the clock
port, once flat (netlist, SPEF and the func constraints, clocks
propagated) and once through the model in a wrapper with the same
constraints, less the commands that name objects inside the block.

.. list-table:: Model minus flat (ps), func mode
   :header-rows: 1

   * - Interface
     - Corner
     - Input setup
     - Input hold
     - Output max
     - Output min
   * - ``s_req_``
     - SS
     - +7.9
     - -18.5
     - +20.5
     - +25.0
   * - ``m_pkt_``
     - SS
     - +38.1
     - -39.4
     - +16.9
     - +95.6
   * - ``s_rsp_``
     - SS
     - +41.0
     - -35.3
     - +21.3
     - +40.5
   * - ``m_res_``
     - SS
     - +37.7
     - -39.8
     - +17.5
     - +43.7
   * - ``scan_out`` 0 to 3
     - SS
     - -
     - -
     - -1.5
     - +14.2
   * - ``scan_out`` 4 to 39
     - SS
     - -
     - -
     - -3.1
     - +27.4
   * - ``s_req_``
     - FF
     - +6.9
     - -8.8
     - +11.7
     - +15.3
   * - ``m_pkt_``
     - FF
     - +25.1
     - -22.9
     - +11.1
     - +64.2
   * - ``s_rsp_``
     - FF
     - +26.6
     - -24.5
     - +10.7
     - +23.6
   * - ``m_res_``
     - FF
     - +25.7
     - -24.0
     - +10.9
     - +24.7
   * - ``scan_out`` 0 to 3
     - FF
     - -
     - -
     - +1.8
     - +9.3
   * - ``scan_out`` 4 to 39
     - FF
     - -
     - -
     - 0.0
     - +16.8

A later input setup, an earlier input hold and a later earliest clock to
output are optimistic. The models are optimistic on all three, and
pessimistic on the latest clock to output of the four interfaces. The
input errors come from the derates, which the model writer leaves out. The
block's derates reach the model only on its delay arcs, not on its setup
and hold values. With ``unset_timing_derate`` in both sessions at SS
(a check by hand, not part of the target), the input figures agreed within
8 ps, while the earliest clock to output stayed optimistic by up to
100.6 ps (``m_pkt_``). The model keeps one clock-to-output delay per
output, that of the latest path, so the earliest path to an output is
lost. The integration notes give the margins to add at the top.

Not checked
-----------

The GDS view was not run through DRC or LVS here, and the netlist was not
simulated. The models are written in func mode only, so shift timing at the
top needs the netlist. The abstract's obstructions reach x = 594.00 um, the
east core edge, and not the die edge at 596.16 um, so the top's router
sees a strip of 2.16 um inside the outline as free.
