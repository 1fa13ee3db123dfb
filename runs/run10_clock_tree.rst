Run 10: clock trunk, gate copies and the last return column turned
==================================================================

Run 10 took run 9's RTL through the clock tree stage and global routing
with four changes to the floorplan, the tree and the scan chains
(commits "Clock trunk from a west pin ..." and "Scan chains visit their
flops leaf by leaf ..."), as ``make flow-gds`` with 8 threads:

- The last return column (banks 6 and 7) faces east, into the scatter and
  result logic, with a density-capped channel of its own. In run 7 all 106
  global routing overflows lay over it and just east of it, where its read
  and write data crossed it on M6.
- ``core_clk`` enters the west edge at 42 to 52 um, level with the logic
  band, and a trunk of eight BUFx12f every 40 um takes it to a root at the
  centroid of its sinks (289.3, 48.6 um). The pin placer had put the pin
  at the top corner (147.7 um), above the macro row.
- Each of the 275 clock gates is copied for every 20 um tile of its
  registers, at most 24 a copy (1,631 copies).
- After the tree, each scan chain visits its flops leaf by leaf, latest
  clock first.

Floorplan and placement gave 47.0% utilization (22,919 um2 of cells and
18,258 um2 of macros in a core of 591.8 by 148.0 um). The placed-design
check (``tests/flow/check_placed.tcl``) and its test with planted faults
passed on the placed database, including the new checks for the turned
column and its channel.

Clock tree trials
-----------------

Three trees were built on run 9's placed database after its setup repair,
each in a session of its own (4 threads), with the SRAM clocks taken off
before the tree and hung on the nearest register leaf after it, as in the
flow. Arrivals were read at every register clock pin (``get_property PIN
arrival_max_rise`` and ``arrival_min_rise``, the slow and fast corners);
slack with the committed constraints read again, before any repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk registers, SS, 5th to 95th percentile (ps)
     - All core_clk registers and SRAMs, SS (ps)
     - Setup WNS (ps)
     - Hold WNS (ps) / TNS (ns)
   * - Run 6's tree (stock, west root, older placement)
     - 691 to 779 (88)
     - 674 to 877 (203)
     - -737
     - -133
   * - A: trunk to a middle root, gate copies, stock tree builder
     - 715 to 775 (60)
     - 689 to 860 (171)
     - -438
     - -113 / -172.4
   * - B: as A, tree built only on the root nets (``-clk_nets``)
     - 600 to 732 (132)
     - 577 to 768 (192)
     - -322
     - -158 / -444.1
   * - C: as A, ``-no_insertion_delay``
     - 610 to 752 (142)
     - 601 to 772 (179)
     - -319
     - -122 / -263.4

A was taken. With ``-clk_nets`` the tree builder put the 1,765 gate
copies on a tree of their own and the registers on another
(``core_clk_root_regs``), which are not balanced against each other; C
builds its gated branches without allowing for the gate, so the gated
registers come late. The insertion delay stays high in A (about 730 ps
at SS, 23 buffers from the port), since the tree builder still builds a
small two-level tree below each gate copy.

On tree A, the scan chains were then reordered leaf by leaf, latest
clock first (``flow/scripts/scan_reorder.tcl``, 19 s):

.. code-block:: text

   worst slack min -113.13
   tns min -172591.16
   scan_reorder: 40 chains, leaf changes along the chains from 23301 to 6131, 202 buffers removed
   worst slack min -129.49
   tns min -89625.33
   hold violators 3709, on SI 370

Hold violators fell from 8,668 to 3,709, and those on scan inputs from
4,410 to 370. The violators were counted in a session without wire
parasitics for the first figure and with them for the second, so the
fall is an estimate; the slack lines are both with placement parasitics.


Clock tree stage
----------------

The stage (``make flow-cts``) took 61 minutes and 3.2 GB. Setup repair
with ideal clocks came first, as in run 9, and stopped short of run 9's
result on this placement, on a scan-out port path:

.. code-block:: text

   [INFO RSZ-0094] Found 1695 endpoints with setup violations.
       final |  67 | 925 | 123 | 14 | 54 | +0.0% | -101.461 | -55282.5 | -482.5 | 12 | scan_out[37]
   pre_cts: placed timing, ideal clocks
   worst slack max -107.67
   tns max -557.33
   clock_trunk: 275 clock gates, 1631 copies added
   clock_trunk: 8 trunk buffers from the port at 0.0 52.1 um to the root at 289.3 48.6 um, 11213 sinks on core_clk_root

With the tree built and the constraints read again, then after the scan
chains were reordered, setup repair of the worst 5% and hold repair:

.. code-block:: text

   worst slack max -293.64
   worst slack min -117.82
   tns min -183069.12
   scan_reorder: 40 chains, leaf changes along the chains from 23483 to 6112, 160 buffers removed
   worst slack min -123.14
   tns min -88754.52
       final | 0 | 495 | 7 | 2 | 2 | +0.0% | -240.306 | -95730.9 | -16489.7 | 561 | u_scatter.entry_data\[2694\]$_DFF_P_/SI
   [INFO RSZ-0046] Found 27844 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23271 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   post_cts: hold repair stopped at its bound: RSZ-0060

The hold repair reached its bound of 15% of the instances. Read again in
a session of its own on the stage's database (placement parasitics,
both corners):

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Setup, SS
     - Hold, FF
   * - WNS (ps)
     - -228
     - -106
   * - TNS (ns)
     - -16.8
     - -14.0
   * - Failing endpoints
     - 578 (1 scan input)
     - 1,029 (167 scan inputs, 387 data inputs, 475 SRAM and clock gate pins)

The worst setup paths end in the sorter's pick and ``entry_last``
registers (-175 to -86 ps), at ``s_rsp_ready`` and two ``scan_out``
ports, and at the enables of the result unit's output gate copies
(-110 ps), which are clocked about 100 ps ahead of the registers that
drive them. The clock arrivals at SS (5th to 95th percentile in
brackets):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival at SS (ps)
   * - Registers without a gate
     - 9,491
     - 596 to 705 (606 to 653)
   * - Registers behind a gate copy
     - 18,198
     - 538 to 663 (563 to 642)
   * - Gate copies
     - 1,722
     - 462 to 644 (490 to 582)
   * - SRAMs
     - 17
     - 636 to 751

The registers without a gate are within 47 ps of each other over the
middle 90%. The gate copies are the spread: the tree builder puts them on
a tree of their own (``core_clk_root``, 1,722 sinks), apart from the
registers (``core_clk_root_regs``, 9,491), and grows a two-level tree below
each copy, 6,231 buffers in all (counted on trial A).

Global routing
--------------

Global routing (``make flow-grt``, 39.5 minutes, 6.2 GB) ended without
overflow after 11 of its 30 extra iterations, where run 7 had ended with
106. Pin access took 1,299 s of it.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1207885        465456           38.53%             0 /  0 /  0
   M3             2325004        942225           40.53%             0 /  0 /  0
   M4             1937592        682272           35.21%             0 /  0 /  0
   M5             2071147        558639           26.97%             0 /  0 /  0
   M6             1588331        484080           30.48%             0 /  0 /  0
   M7             1386982        156692           11.30%             0 /  0 /  0
   Total         10516941       3289364           31.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2251202 um
   [INFO ANT-0002] Found 0 net violations.

At the fifth extra iteration 432 gcells were still congested: 110 over
and east of the last return column, and 289 at x = 320 to 340 um in the
logic band (y = 0 to 40 um), on horizontal layers, where the batch
table's 192 clock gates, their copies and the small trees below them
crowd the clock layers (M4 to M7).

Failed trial: gates rebuilt at the leaves
-----------------------------------------

To take the gates off their separate tree, a trial hung every gated
register on its gate's clock before the tree (one tree of 27,689
registers) and after it put a copy of the gate for each leaf and gate,
clocked from the net ahead of the leaf buffer. It made 7,034 copies, 5,880
of them for four registers or fewer, and the clock spread grew (registers
582 to 1,019 ps at SS, 5th to 95th percentile 606 to 784 ps), setup fell
to -927 ps and hold to -338 ps. The copies loaded the nets ahead of the
leaf buffers, and ``scan_en`` and the gate enables gained thousands of
unbuffered loads (2.7 ns of slew). It was not taken into the flow.

Open
----

- Detailed routing was started on this database, with hold at -106 ps
  and setup at -228 ps, to measure the routed layout. Its outcome is not
  recorded here.
- The tree is the next work: the gates on a tree of their own, and the
  small trees below them, give the hold misses and the 23,271 hold
  buffers. Fewer, larger gate copies on the register tree's leaves with
  buffered enables, or a tree of the project's own, are the candidates.
- The east fifth of the core (x over about 500 um) holds no cells, while
  the logic band under the macro row is crowded.
