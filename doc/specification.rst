Alderney-AVE specification
==========================

Alderney-AVE is the batched atomic vector engine of the NIC. GPU threads
hand it batches of up to 32 atomic operations (32- or 64-bit fetch-add, or
32-bit compare-swap), each element with its own destination node and
remote offset. The engine bins the elements by destination into packets
of up to eight, sends the packets to the transport engine, collects the
old values that come back, and returns each finished batch to the DMA
write engine as 512-bit result lines. It sustains two elements per host
cycle, one 32-element batch every 16 host cycles.

The block is one flat level, ``alderney_ave``, built on ASAP7 with a
seven-layer metal stack (M1 to M7) and 17 SRAM macros. What the ports and
registers do is given in :doc:`interface`. This page describes how the
engine is built, and derives its main sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - Everything after the crossing FIFO
   * - ``host_clk``
     - 1000 ps
     - Ingress and the write side of the crossing FIFO

``host_clk`` is asynchronous to ``core_clk``. It follows the PCIe
reference clock, whose spread-spectrum modulation is a triangular
down-spread of up to 5000 ppm, so the period only ever lengthens, to at
most 1005 ps. Timing is therefore closed at the unspread 1000 ps, which is
the worst case. The crossing FIFO does not depend on the phase or the
ratio of the clocks.

There are two modes. In ``func`` the scan enable ``scan_en`` is 0. In
``shift`` it is 1 and the tester drives both clock ports at 100 MHz, so
the shift constraints create both clocks on the same ports at 10 ns.
There is no clock multiplexer.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ave_ingress``
     - host
     - Pin registers, beat checks, 16-beat cut, discard after a core reset, FIFO write
   * - ``ave_cdc_fifo``
     - both
     - Asynchronous FIFO of 8 beats with Gray pointers
   * - ``ave_sorter``
     - core
     - Beat dispatch, ``N_BUILDERS`` per-destination builders, flush queue, request bank writes
   * - ``ave_config``
     - core
     - Packet element limit, status counters, status line
   * - ``ave_batch_table``
     - core
     - 64 batch slots: host tag, size, valid mask, completion count
   * - ``ave_request_banks``
     - core
     - Eight 256x128 SRAMs holding the elements of batches in flight
   * - ``ave_packetizer``
     - core
     - Tag pool, four assembly buffers, gather through an 8x8 128-bit crossbar, link packing
   * - ``ave_element_map``
     - core
     - One 256x128 SRAM, the element indices of each outstanding packet by tag
   * - ``ave_scatter``
     - core
     - Response registers, staging, steering of old values into the return banks, completion counts
   * - ``ave_return_banks``
     - core
     - Eight 256x64 SRAMs holding the old values of batches in flight
   * - ``ave_result``
     - core
     - Completion pick, line reads, result link

SRAMs, clock gates and synchronizers sit behind the wrappers
``ave_sram_256x128``, ``ave_sram_256x64``, ``ave_clock_gate``,
``ave_sync`` and ``ave_reset_sync``.

A request beat is registered at the pins, checked, and written into the
crossing FIFO. On the core side the sorter takes one beat per cycle. The
first beat of a batch takes a free batch slot. Each valid element is
written at once into its request bank, and the sorter only keeps its
index, 0 to 31, in the builder of its destination. When a builder closes,
its descriptor (destination, slot, count and up to eight indices) enters
the flush queue. The packetizer takes descriptors in order, gives each a
packet tag, writes the tag's element map entry, gathers the elements from
the request banks, and packs the packet onto the link. When the response
comes back, its tag reads the map entry, the scatter steers each old value
into its return bank, and the batch's completion count grows by the
packet's element count. A complete batch is read out line by line to the
result link, and its slot is freed.

Banks and rows
~~~~~~~~~~~~~~

Element ``i`` of the batch in slot ``s`` lives in bank ``i mod 8`` at row
``4s + i/8``, in both the request banks and the return banks. Each bank
row is one element, and each bank therefore holds exactly four elements
of every batch, whatever the destinations. Result line ``k`` is row
``4s + k`` of all eight return banks, read in one cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word
     - Use
   * - Request bank 0 to 7
     - ``fakeram_256x128``
     - Operand (64), offset (48), opcode (2), 14 bits zero
     - 64 slots of 4 rows
   * - Element map
     - ``fakeram_256x128``
     - Slot (6), count (4), eight indices (40), 78 bits zero
     - One word per packet tag
   * - Return bank 0 to 7
     - ``fakeram_256x64``
     - Old value (64)
     - 64 slots of 4 rows

The request-bank word is also the slot word of the packet link, so the
gather moves words unchanged. Ingress writes take priority over gather
reads at a request bank. At the return banks a line read takes all eight
banks in its cycle and steered writes wait.

Sorter
~~~~~~

The sorter applies the grouping rules of :doc:`interface` to two
elements a cycle. Each builder holds a destination, the slot and up to
eight element indices, never the payload. Matching compares both
elements of a beat against every open builder at once. When an element
needs a builder and none is free, the builder opened first is closed,
the eviction is counted, and the beat waits one cycle.

The sorter takes beats through a two-entry buffer with a registered
ready, so its accept decision never reaches the FIFO's read pointer. Its
updates to the batch table and its status events leave from registers,
one cycle after the beat. The batch table checks a close one cycle later
again, from the slot's stored size and count, so a batch that completes
on its close (an empty batch, or one whose responses all returned first)
offers its lines up to two core cycles later than one completed by a
response.

At the end of a batch every open builder closes in the same cycle, so
that all builders are free for the next batch. The flush queue holds
snapshots of the builders, each with a mask of those that closed, and
hands out one descriptor a cycle in close order. It is only full when
the packetizer is held back by the packet link.

Packetizer and element map
~~~~~~~~~~~~~~~~~~~~~~~~~~

The element map has one port. Each packet needs a write when it gets its
tag and a read when its response returns, and both are done in one
access. When a response arrives, its tag addresses the map. If a
descriptor is waiting for a tag, it takes the returning tag, and its
entry is written in the same access that reads the old one (the macro
returns the old word on a write cycle). Otherwise the tag returns to the
pool. In a cycle without a response, a waiting descriptor takes a tag
from the pool with a write-only access. A response never waits, and a
packet waits for a tag only while the pool is empty. A response whose tag
is not outstanding reads the map, is dropped, and pairs with nothing. If
a descriptor is waiting in that cycle, the access still writes the
descriptor into the map entry of that tag, which no packet in flight
uses, and the descriptor keeps waiting. The next packet given that tag
writes its own entry. The next free tag is searched one cycle ahead.

Up to four packets are in assembly. Each cycle every request bank serves
one pending element of those packets, oldest packet first, and every
lane of the 8x8 crossbar carries one element to its position in the
assembly buffer. Conflicting packets therefore proceed side by side.
Packets leave in the order in which their builders closed.

The gather takes two stages. Each lane picks its oldest pending word in
one cycle, and the banks arbitrate between the held picks in the next,
with the grant registered as the bank's read address. The request banks
have no registers of their own: the registered grant and the sorter's
registered write reach the macro through a select, and the macro output
goes straight to the crossbar. A read that meets a sorter write to its
bank in the same cycle is lost and returns to its lane's hold for the
next arbitration.

The packet link stage is a two-entry FIFO of beats. Each entry loads on
its own registered write enable, and the link shows the head entry
through registered selects, one copy for each slot. ``m_pkt_ready`` only
moves the FIFO's pointers and count, so the link runs one beat every
cycle and ``m_pkt_valid`` never waits for ready. The result link is an
output register with a skid register behind it: ``m_res_ready``, ORed
with a registered empty flag, drives one clock gate for the output
register, and the upstream logic only sees whether the skid register is
free.

The packetizer keeps its own copy of the response pins' capture, decoded
into one-hot flops, so the tag lookup that decides whether a waiting
descriptor takes the returning tag does not wait for the scatter's
register, which sits further east in the response section.

Scatter, completion and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to six response beats wait in staging. Each cycle every return bank
takes one pending old value, from the oldest beat first and the lowest
element index first, through a select from any staged lane to any bank.
The grants for the next cycle are computed from next-state values and
registered, so the select is driven by flops. A new beat finds its head
lanes in its first cycle and is steered from its second.
A beat whose lanes fall in one bank takes them over extra cycles while
other banks go on. Because any lane can reach any bank, single-element
responses, which all use lane 0, are steered up to eight a cycle.

The completion count of a batch is a one-cycle read-modify-write of
flops, so back-to-back responses of one batch merge without a bubble. A
batch is complete when it is closed and its count equals its number of
valid elements. This is checked at every count update and also when the
batch closes, because a batch can close after its last response has
returned, or with no valid element at all. A line is read once no staged
old value of that line is still waiting for its bank. The scatter answers
this for all four lines of the picked slot from a register, one cycle
after the pick. Line 0 is read at the pick, and a busy answer drops that
read and issues it again, so the check can only delay a line.

A response whose tag is not outstanding is dropped at the end of the same
wait pipeline, and the accepted and dropped events reach the status
counters one cycle after the response is taken.

Response-to-result latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each read of the element map and the return banks spans three edges:
the address registered beside the macro, the access, and the output
register. The response that completes
a batch, without contention, reaches the result link in nine core cycles,
which is the limit. The pick of a complete batch is registered so that
the take, the line 0 read and the batch table's clear all come from flops.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - Response captured in the pin register
   * - E1
     - Element map address registered beside the macro (tag, and the paired write)
   * - E2
     - Map access
   * - E3
     - Map entry registered into the staging entry; completion count update registered
   * - E4
     - Completion count updated and completion flagged; the new entry's head
       lanes and bank grants registered
   * - E5
     - Complete batch picked (slot registered); the response's old values in
       the return-bank input registers
   * - E6
     - Return-bank write; line 0 read address registered
   * - E7
     - Line 0 read access
   * - E8
     - Bank output registers
   * - E9
     - Result output register, ``m_res_valid`` high

A completing packet whose elements share a bank (elements 0, 8, 16 and
24 all sit in bank 0) writes its line 0 element first, so line 0 is not
delayed. Line 0 holds exactly one element in each bank.

Throughput
----------

The host delivers at most one beat per 1.000 ns and the core takes one
per 0.909 ns, a margin of 10%. A batch of 16 beats arrives every 17.6
core cycles.

With ``N`` builders and at most ``N`` destinations, a batch makes at most
``(N - 1) + ceil((33 - N) / 8)`` packets at the default limit of 8: the
worst mix puts one element on each of ``N - 1`` destinations and the
rest on one. Each packet costs one response beat, one map access and one
crossbar cycle. ``N = 16`` gives 18 packets, more than a link of one
response a cycle carries in 17.6 cycles, so ``N_BUILDERS`` is at most 15,
where the worst mix (14 single-element destinations and one with 18
elements) makes 17 packets.

A packet of ``n`` elements takes ``ceil(n/2)`` half beats on the packet
link. The worst mix at 15 builders takes 14 + 4 + 4 + 1 = 23 halves,
which is 12 beats per batch, well under 17.6. At the 8 builders of this
build the worst mix is seven single-element destinations and one with 25
elements, 11 packets and 7 + 4 + 4 + 4 + 1 = 20 halves. A batch with more
destinations than builders closes the oldest builder early, which costs
packets but not correctness. Random traffic over 8 destinations makes
about 9 packets a batch. At the return banks each bank
takes four writes and four line reads per batch, 8 of 17.6 cycles.

The rate also needs the transport round trip to stay below about 450
core cycles, since 256 tags cover about 28 batches of 9 packets. A lower
packet element limit costs rate.

Crossing FIFO depth
~~~~~~~~~~~~~~~~~~~

The write side sees a read in about four host cycles (one core cycle to
update the read pointer, two synchronizer stages, one cycle to update
``s_req_tready``), and the read side sees a write in about four core
cycles. The ingress stops at two free entries, since its ready is a
register. Eight entries cover the round trip of about eight cycles at
full rate, so the FIFO never throttles a host that sends one beat a
cycle into a core that takes one beat a cycle.

Resets
------

Each reset port has a synchronizer in both domains, so four synchronized
resets exist: ``host_rst`` and ``core_rst`` in their own domains, and the
other domain's view of each. Every flop resets synchronously, since the
ASAP7 scan flops have no asynchronous reset, and the clocks must run
during reset. The write side of the crossing FIFO is reset by either
host-domain view, and the read side by either core-domain view, so either
reset empties both pointers.

The minimum reset length is given in :doc:`interface` (Clocks and resets). A
reset synchronizer has three stages, so the synchronized reset is asserted
for at least 12 cycles of each clock, which clears every
pipeline (the longest, from the response pins to the result link, is 8
cycles deep) and overlaps the reset of both FIFO sides.

A host reset alone resets the ingress and the FIFO. The core sees the
host reset through its synchronizer, ends the batch that is open after
its last element that reached the core, and completes it normally with
kind 1. Nothing else in the core changes, so packets and responses in
flight go on.

A core reset alone resets the core and the FIFO. The ingress holds
``s_req_tready`` at 0 until the core is out of reset. It keeps a flag
that is set by an accepted beat without ``s_req_tlast`` and cleared by one
with it. If the flag is set when the core leaves reset, the ingress
discards beats up to and including the next ``s_req_tlast``, so that the
core restarts on a packet boundary. If the stream was already at a
boundary, nothing is discarded.

Scan and clock gating
---------------------

Scan is full scan with muxed-D flops. Flops are swapped to scan flops
after floorplan and stitched by location after global placement, with
separate chains for ``core_clk`` and ``host_clk``, so no lockup latch is
needed. Once the clock tree is built, each chain keeps its flops but
visits them leaf by leaf, in falling order of each leaf's mean arrival
at the slow corner, so that a shift hop either stays on one clock leaf
or goes to an earlier one, and the skew between leaves works for hold
instead of against it. A chain holds at most about 800 flops and
never ends on the first stage of a synchronizer. The 40 chain ports follow from the flop count of
the first placement (28,623 flops). Chains 0 to 3 shift on ``host_clk``
(about 2,600 flops) and chains 4 to 39 on ``core_clk``. The ASAP7 scan flop has only an inverting output,
which the shift simulation accounts for.

Each chain drives its ``scan_out`` port through a 2-input AND with
``scan_en``, placed next to the port. A chain can end on a flop without
reset, and without the gate the port would stay unknown after reset in
functional operation. With it the port is 0 whenever ``scan_en`` is 0 and
shows the chain's last flop while the tester shifts.

Clock gates serve wide registers that load rarely: the FIFO entries, the
flush queue snapshots, the assembly buffers and the staging entries.
Each is an ``ave_clock_gate`` with its test enable on ``scan_en``.

Floorplan
---------

The block is a strip with its long edges facing its neighbors: the host
interface controller to the north, the transport engine and the DMA
write engine to the south, and clocks, reset and scan to the west. The
outline was fixed at RTL freeze as a die of 596.16 by 152.28 um around a
4:1 core of 591.84 by 147.96 um, sized so that the cells after synthesis,
their scan flops and the macros filled 48% of the core, because the
crossbars are wire-bound. At 8 builders they fill 43%: 17,477 um2 of
cells, 2,042 um2 more for the scan flops and 18,258 um2 of macros
(``flow/outline.py`` on the synthesis report).

A single macro row lies flush with the north edge, and a logic band of
62.9 um runs along the south edge under it. A 256x128 macro is 16.72 by
84 um and a 256x64 macro 16.72 by 42 um. Macros stand upright (R0 or MY)
because their pins are on M4 on one side edge, and each has a halo of
1.08 um. From west to east the strip
holds three sections, each sized from the logic of the units that talk to
its banks and pins.

.. list-table::
   :header-rows: 1

   * - Section
     - x (um)
     - Macros
     - Units
     - Logic share
     - Free area share
   * - West block
     - 2 to 50
     - none
     - ingress, crossing FIFO, reset synchronizers
     - 6%
     - 10%
   * - Request section
     - 50 to 312
     - request banks 0 to 7 as four mirrored pairs
     - sorter, packetizer
     - 42%
     - 40%
   * - Response section
     - 312 to 594
     - element map, then four columns of two stacked return banks
     - batch table, scatter, result, configuration
     - 52%
     - 50%

The logic shares are the estimated cell areas of the units
(``flow/report/unit_area.py --mapped-area 17477``, which weighs the flops
and generic gates of each unit). Packetizer and scatter take 30% each,
the batch table 15% and the sorter 11%. The sorter reads the FIFO and
writes every request bank, so it is expected to take the free area of the
west block as well as the band under the first request pairs.

- The west block is 48 um wide, the length that the 419 ``s_req_`` pins
  need on the north edge at the pin placer's spacing of 0.096 um, with
  the corners kept free. The host clock tree stays there.
- Each request pair faces a shared channel of 32 um. The channel carries
  532 pin signals of its two banks, which need 22.9 um at half the
  capacity of M3 and M5 once the grid's share of M5 is taken off, and the
  rest of the width holds gather logic beside the banks. The backs of
  neighboring pairs abut.
- The element map and the four return columns share the rest of the row
  evenly. Each faces east (MY) into a channel of its own, 39.69 um wide,
  which carries the 266 or 276 pin signals of its macros (under 12 um of
  tracks) and holds the scatter and result stages of its banks. The last
  channel reaches the east core edge, so no corner of the strip is
  without a unit.
- The ``m_pkt_`` pins are under the request section, the ``s_rsp_`` pins
  under the element map and the first two return columns, and the
  ``m_res_`` pins under the last two return columns.

North and south pins are on M5, west pins on M4 and M6. Each pin channel
has a placement density cap of 50%, so that logic leaves tracks for the
pin signals.

Clock tree
----------

``core_clk`` enters at the west edge, level with the logic band, and runs
on a trunk of buffers every 40 um to a root at the centroid of its
registers, near the middle of the strip, from which the tree is balanced
both ways. Every register shares the trunk. A tree fed from the west edge
would spread the port registers, which run from about 50 um to 590 um, by
about 170 to 210 ps at the slow corner against the 45 ps (5% of the
period) allowed around the mean.

Each clock gate is copied for every 10 um tile of its registers, with at
most 12 registers a copy, and each gate is sized for the registers it
drives (ICGx2 up to 6, ICGx3 up to 12). Leaves of the register tree hold
at most 16 registers within 20 um.
The gates drive their registers directly, so that a gate stands where a
leaf buffer stands for ungated registers. The tree builder balances the
gates' tree against the register tree with a few delay buffers. On run
13's placement this put the gated registers at a mean of 625.7 ps and the
ungated ones at 626.8 ps at the slow corner, within 579 to 686 ps in all.
Left to the tree builder, each gate got three buffers below it, and the
register tree was delayed by five buffers to match, which spread the
arrivals over 120 ps.

Each SRAM is clocked by a buffer of its own beside its clock pin, fed
from one level above the register leaf nearest to the pin. The clock pin
takes 25 fF, and hung on a leaf net directly it slowed the registers of
that leaf. The macros are then clocked close to the registers around
them, and their 50 ps input hold (55 ps derated) at the fast corner is
met by hold buffers in the channels.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 vertical straps, M6 horizontal
straps and M7 vertical straps. M7 straps take at most 25% of the M7
tracks and each of M4, M5 and M6 at most 10%. Over the macros the M5
straps connect to the macros' M4 supply stripes. The feed points are on
M7 on a 40 um grid for each net, and they are the sources of the IR
analysis. Static IR drop is at most 3% on VDD and on VSS, with each
256x128 macro at 4 mW and each 256x64 macro at 2.5 mW, 56 mW for the 17.

Technology
----------

A script builds the seven-layer technology at build time from the
installed kit: the technology LEF without M8, M9, V7 and V8, the layer
map, the RC set-up and the routing-layer limits. It only removes layers
and vias, so the kit's rule decks apply unchanged. Standard cells are LVT
first, with SLVT at most 28% of instances.

Sizing
------

The number of builders moves the size most, by about 1,100 cells a
builder. It may be 8 to 15, the upper bound coming from the throughput
budget above. This build uses 8, the count nearest to the requirements'
estimate of about 50,000 instances before scan. Synthesis at 8 builders
gives 123,601 cells besides the 17 SRAM macros (run 26), about 2.5 times the estimate
and 24% over the sign-off setting of 100,000 cells, within the sign-off
bar of 1.5 times that setting. The block misses both, because the
estimate leaves out the wide state that the rate needs (flush queue
snapshots, assembly buffers, link and skid registers, response staging
and the 64-slot batch table).
