Alderney-AVE integration notes
==============================

These notes are for the NIC top-level team. They list what the block
expects from its neighbors and from the top level, beyond the port
timing in :doc:`interface`.

Outline and pins
----------------

The block is a die of 596.16 by 152.28 um with its core from (2.16, 2.16)
to (594.00, 150.12) um. Place it with its long edges facing the host
interface controller (north) and the transport and DMA write engines
(south).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``s_req_*``
     - north
     - x = 2.2 to 62.2
     - M5
   * - ``m_pkt_*``
     - south
     - x = 50.1 to 311.7
     - M5
   * - ``s_rsp_*``
     - south
     - x = 311.7 to 480.9
     - M5
   * - ``m_res_*``
     - south
     - x = 480.9 to 594.0
     - M5
   * - ``core_clk``
     - west
     - y = 42.2 to 52.2
     - M4 or M6
   * - ``host_clk``, resets, ``scan_*``
     - west
     - anywhere on the edge
     - M4 or M6

Each bus keeps its bits in order along its edge. The pin placer decides
the exact positions, so take them from the LEF abstract of the release.

The block routes signals on M2 to M7 and clocks on M4 to M7, and its grid
takes M5, M6 and M7, so the top cannot route across it. Keep the top's
wires in the channels around the block.

Power
-----

The block's grid ends on M7 straps. Feed it at its feed points, which are
the sources of its own IR analysis.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 20.048 + 40i, i = 0 to 14
     - 22.864 + 40j, j = 0 to 3
   * - VSS
     - 24.016 + 40i, i = 0 to 14
     - 16.208 + 40j, j = 0 to 3

The block's own static drop adds to the drop of the top's grid up to the
feed points, and the 3% limit is shared between the two. Release 1.0 reads
3.85% on VDD (26.9 mV, at return bank 2) and 2.90% on VSS at the
workload's activity (178.3 mW in all, 110.5 mW of it in the SRAMs), so the
block alone exceeds the shared VDD limit. These figures rest on the SRAMs'
abstract views at 4 mW and 2.5 mW a macro.

Resets
------

Reset the transport engine and the DMA write engine together with
``core_rst_n``. A core reset clears the tag pool and every batch slot, so a
response that was in flight across the reset would otherwise meet a tag
that has been given to a new packet and complete the wrong batch.

Hold each reset low for at least the length that :doc:`interface` gives
(Clocks and resets), with both clocks running. The block
has no asynchronous reset inside, and a shorter pulse can leave one side
of the crossing FIFO out of step with the other.

``host_rst_n`` alone does not disturb packets, responses or results in
flight. The batch that the host was sending is returned with kind 1 and
only the elements that reached the core.

Clocks
------

``host_clk`` may carry the PCIe reference's down-spread of up to 5000 ppm.
The block is timed at the unspread period of 1000 ps. ``core_clk`` must
be at most 1.1 GHz and must not be spread upward.

In shift mode both clock ports are driven at 10 ns by the tester, with
``scan_en`` high. There is no clock multiplexer in the block.

The port budgets count from the mean clock arrival at the block's
registers, and the constraints of each mode place every port delay there.
Release 1.0 has these mean arrivals from the clock ports:

.. list-table:: Mean clock arrival at the registers, release 1.0 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 578
     - 444
     - 368
   * - ``host_clk``
     - 204
     - 150
     - 119

Balance the top's tree to these arrivals. The ``host_clk`` port registers
lie within 28 ps of their mean. Those of ``core_clk`` spread by up to
76 ps at SS (164 of 2,213 registers over the 45.45 ps that the port
budgets allow), so the release misses its port budgets on those
registers, mostly the ``s_rsp_`` capture registers of the scatter.

Element map SRAM
----------------

The element map writes a new entry and reads the old entry at the same
address in one access. The design relies on the 256x128 macro returning
the old word on ``rd_out`` in a write cycle. A replacement macro must keep
this read-before-write behavior.

Link timing
-----------

``m_pkt_ready`` and ``m_res_ready`` are not registered at the pins. Each
drives the load enables of its output stage through a buffer tree and one
OR gate, so the neighbor must deliver them within the 450 ps input budget.
Every other port is registered at its pin. ``m_pkt_valid`` and
``m_res_valid`` never wait for ready, so a receiver may raise ready only
after it sees valid.

Transport round trip
--------------------

The block keeps 256 packet tags. The rate of one batch every 16 host
cycles holds while the transport round trip stays under about 450 core
cycles at the 8 packet builders of this build.

Scan
----

The block has 40 scan chains of at most 800 flops. Chains 0 to 3 shift on
``host_clk`` and chains 4 to 39 on ``core_clk``, so no chain crosses a
clock. Drive both clocks at 10 ns with ``scan_en`` high to shift. The
ASAP7 scan flop has an inverting output, so every flop of a chain inverts
the bit that passes it. The chain list of the release,
``alderney_ave_scan_chains.txt``, gives the flops of each chain in shift
order, below a table of each chain's ports and shift clock.

In release 1.0 each ``scan_out`` is driven by its chain's last flop, which
has no reset, so ``scan_out`` is unknown after reset until the first
shift. Tie it off or ignore it at the top in functional operation. Later
builds drive each ``scan_out`` through an AND with ``scan_en``, so that it
is 0 whenever ``scan_en`` is low.

SRAM views
----------

The SRAM views are abstracts with a typical corner only. Timing through
the macros is derated by 10% at every corner, and every figure that rests
on the macros (their timing, power and drop) is an estimate.

Hand-off views
--------------

The hand-off contains the routed GDS (M1 to M7 only), the scan-inserted
netlist with its chain list, extracted parasitics, a timing model per
corner, the constraints of both modes, and the script that builds the
seven-layer technology from the installed kit. Each is written by ``make``
from a clean checkout. The parasitics of both corners come from one
extraction, since the ASAP7 rules hold a single process corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``make flow-tech``
     - The seven-layer technology in ``build/tech/asap7_m7``
   * - ``make views-gds``
     - ``alderney_ave.gds``, kept only when no shape lies above M7
   * - ``make views-lef``
     - ``alderney_ave.lef``, the abstract with pins and obstructions
   * - ``make views-netlist``
     - ``alderney_ave.v``, the scan-inserted netlist, and
       ``alderney_ave_scan_chains.txt``, its chain list
   * - ``make views-spef-slow``, ``make views-spef-fast``
     - Extracted parasitics of each corner
   * - ``make views-lib-slow``, ``make views-lib-fast``
     - A Liberty timing model of each corner, each in an OpenROAD session of
       its own
   * - ``make views-sdc-func``, ``make views-sdc-shift``
     - The constraints of each mode
   * - ``make views``
     - All of the above, into ``build/alderney_ave/views``
   * - ``make views-load``
     - Logs in ``views/load`` of the abstract and both models read in
       OpenROAD, and of the netlist read in OpenSTA with each corner's cells
       and parasitics and each mode's constraints
   * - ``make views-compare``
     - ``views/compare/model_compare.txt``, the port timing of each model
       against flat timing

The obstructions of the LEF abstract end at the core edge, 2.16 um
inside the outline, so a router can see the strip between the core and
die edges as free. Keep the top's wires out of the block's outline
whatever the abstract shows.

The chain list is a copy of the flow's ``scan_chains.txt``, and the
netlist target fails if a chain or one of its flops is missing from the
netlist. Set ``VIEWS_CHAINS`` when the list lies outside the build folder.

Timing models
~~~~~~~~~~~~~

Each model holds a setup and a hold value from every input that reaches a
register to its clock, and a clock-to-output delay for every output. It is
written without on-chip variation derates and without driving cells on its
inputs. Against flat timing of the block it is optimistic in three ways,
which ``make views-compare`` measures.

.. list-table:: Model optimism on release 1.0, worst interface (ps)
   :header-rows: 1

   * - Measure
     - SS
     - FF
     - Cause
   * - Latest input arrival for setup
     - 38.5
     - 25.5
     - No derate on the internal data and clock paths
   * - Earliest input arrival for hold
     - 43.3
     - 25.5
     - No derate on the internal data and clock paths
   * - Earliest clock to output
     - 78.8
     - 42.0
     - One delay per output, the latest path to it

On the four interfaces the latest clock to output is pessimistic by 11 to
23 ps, and on ``scan_out`` it is within 4 ps. On run 15's layout, with the derates removed on
both sides, the input figures agree within 8 ps at SS. Add the margins of
the table to the block's input constraints and to hold on its outputs when
you time the top with the models, or time the block flat with its netlist
and parasitics.
