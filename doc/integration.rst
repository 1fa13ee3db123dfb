Alderney-AVE integration notes
==============================

These notes are for the NIC top-level team. They list what the block
expects from its neighbors and from the top level, beyond the port
timing in :doc:`interface`.

Resets
------

Reset the transport engine and the DMA write engine together with
``core_rst_n``. A core reset clears the tag pool and every batch slot, so a
response that was in flight across the reset would otherwise meet a tag
that has been given to a new packet and complete the wrong batch.

Hold each reset low for at least 16 ns with both clocks running. The block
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
cycles holds while the transport round trip stays under about 300 core
cycles.

Hand-off views
--------------

The hand-off contains the routed GDS (M1 to M7 only), the scan-inserted
netlist, extracted parasitics, a timing model per corner, the constraints
of both modes, and the script that builds the seven-layer technology from
the installed kit.
