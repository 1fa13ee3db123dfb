Alderney-AVE interface
======================

Alderney-AVE takes batches of atomic operations from the host on one
stream, sends them to the transport engine as packets grouped by
destination node, and returns the old values of each batch to the DMA
write engine as result lines. This page gives what you see at the ports
and in the configuration and status registers. It is written so that you
can verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 909 ps (1.1 GHz). Clocks every port except the request stream.
   * - ``host_clk``
     - in
     - Host clock, 1000 ps, asynchronous to ``core_clk``. It carries the PCIe
       reference's triangular down-spread of up to 5000 ppm, so its period can
       stretch to 1005 ps.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion and release.
   * - ``host_rst_n``
     - in
     - Host reset, active low, asynchronous assertion and release.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - Scan chains. They are stitched by the back end. Chains 0 to 3 shift
       on ``host_clk`` and chains 4 to 39 on ``core_clk``. ``scan_out`` is
       0 while ``scan_en`` is 0. In the RTL it is always 0, and in the
       netlist each bit is its chain's last flop gated by ``scan_en``.

Both clocks must run while either reset is low. While both resets are
high, either clock may be held low for any time. Each reset must stay low
for at least 16 cycles of the slower clock at its unspread period (16 ns
at the rated clocks), which covers the reset synchronizers of both
domains, the transfer of each reset into the other domain and the
crossing FIFO. A shorter pulse is not supported.

Request stream (``s_req_``)
---------------------------

An AXI4-Stream slave on ``host_clk``. A transfer happens on a rising edge
of ``host_clk`` with ``s_req_tvalid`` and ``s_req_tready`` both high.
A packet is the sequence of beats up to and including a beat with
``s_req_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_req_tdata``
     - 256
     - Two element operands, element 0 in bits 127:0 and element 1 in bits
       255:128. Configuration beats carry a command instead.
   * - ``s_req_tuser``
     - 160
     - Element sideband and beat sideband, see below.
   * - ``s_req_tvalid``
     - 1
     - Beat valid.
   * - ``s_req_tready``
     - 1
     - Beat accepted. It is a registered output.
   * - ``s_req_tlast``
     - 1
     - Last beat of a packet.

Each 128-bit operand lane holds, for fetch-add, the addend in the low 32
or 64 bits, and for compare-swap, the compare value in bits 31:0 and the
swap value in bits 63:32. Bits 127:64 are reserved and are not forwarded.

.. list-table:: ``s_req_tuser`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid0``
     - Element 0 is present.
   * - 2:1
     - ``opcode0``
     - Element 0 operation.
   * - 18:3
     - ``dest0``
     - Element 0 destination node.
   * - 66:19
     - ``offset0``
     - Element 0 remote offset.
   * - 67
     - ``valid1``
     - Element 1 is present.
   * - 69:68
     - ``opcode1``
     - Element 1 operation.
   * - 85:70
     - ``dest1``
     - Element 1 destination node.
   * - 133:86
     - ``offset1``
     - Element 1 remote offset.
   * - 134
     - ``kind``
     - 0 for a batch beat, 1 for a configuration beat.
   * - 150:135
     - ``batch_tag``
     - Host tag of the batch, returned with its results.
   * - 159:151
     - reserved
     - Ignored.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Operation
   * - 0
     - 32-bit fetch-add
   * - 1
     - 64-bit fetch-add
   * - 2
     - 32-bit compare-swap
   * - 3
     - Reserved. The engine does not interpret opcodes and forwards this
       code like the others.

The kind and the batch tag of a packet are taken from its first beat.
Later beats of the packet are read as the same kind, and their
``batch_tag`` is ignored.

Batches
~~~~~~~

A batch packet has 1 to 16 beats. Element ``e`` of beat ``b`` (counted
from 0) is element ``2b + e`` of the batch, so a batch has up to 32
elements. An element whose valid bit is 0 is a hole. It is not sent, and
its result lane is zero.

A batch whose 16th beat has no ``s_req_tlast`` is ended with that beat,
whatever follows, and its result lines carry kind 2. Its remaining beats
are accepted and discarded at the ingress, before the crossing FIFO, up
to and including the beat with ``s_req_tlast``.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every beat of a configuration packet is one command. Commands take effect
in stream order, so a change of the packet element limit applies to every
batch whose first beat follows the command. The element fields of a
configuration beat are ignored.

.. list-table:: Configuration command (``s_req_tdata``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``set_limit``
     - Write the packet element limit from ``limit``.
   * - 1
     - ``status``
     - Send one status line on the result link.
   * - 2
     - ``clear``
     - Clear the status counters, after the status line of the same
       command has taken its values.
   * - 11:8
     - ``limit``
     - Packet element limit, 1 to 8. The values 0 and 9 to 15 are taken
       as 8.
   * - 255:12, 7:3
     - reserved
     - Ignored.

The packet element limit is 8 after a core reset.

Packet link (``m_pkt_``)
------------------------

A valid/ready link on ``core_clk`` to the transport engine. A beat is
transferred on a rising edge of ``core_clk`` with ``m_pkt_valid`` and
``m_pkt_ready`` both high. ``m_pkt_valid`` never waits for
``m_pkt_ready``, and once high it stays high, with the beat unchanged,
until the beat is transferred.

A beat holds four 128-bit slots (slot ``s`` in ``m_pkt_data[128s+127:128s]``)
in two halves. Half ``h`` holds slots ``2h`` and ``2h+1``. A packet starts
in slot 0 or slot 2 and fills consecutive slots, so a packet of ``n``
elements takes ``ceil(n/2)`` halves and may continue from half 1 of one
beat into half 0 of the next. One beat can carry the end of one packet
and the start of the next.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_pkt_data``
     - 512
     - Four element words.
   * - ``m_pkt_keep``
     - 2
     - Bit ``h``: half ``h`` carries element words. ``2'b10`` does not occur.
   * - ``m_pkt_start``
     - 2
     - Bit ``h``: a packet starts in slot ``2h``.
   * - ``m_pkt_dest``
     - 32
     - Bits ``16h+15:16h``: destination node of the packet starting in half ``h``.
   * - ``m_pkt_tag``
     - 16
     - Bits ``8h+7:8h``: packet tag of the packet starting in half ``h``.
   * - ``m_pkt_count``
     - 8
     - Bits ``4h+3:4h``: number of elements (1 to 8) of the packet starting
       in half ``h``.
   * - ``m_pkt_valid``
     - 1
     - Beat valid.
   * - ``m_pkt_ready``
     - 1
     - Beat accepted.

``m_pkt_dest``, ``m_pkt_tag`` and ``m_pkt_count`` of a half are zero when
its start bit is 0. Slots that no element fills are zero. While
``m_pkt_valid`` is low, the data and sideband are undefined.

.. list-table:: Element word (one slot)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Operand, bits 63:0 of the request lane
   * - 111:64
     - Remote offset
   * - 113:112
     - Opcode
   * - 127:114
     - Zero

Element ``j`` of a packet (its ``j``-th slot, counted from its start slot)
is lane ``j`` of the packet's response. The elements of a packet belong
to one batch and one destination, and stand in increasing element order.

Packet tags are 0 to 255. A tag is outstanding from the moment the engine
gives it to a packet, which is before the packet's first beat is
presented, until its response is accepted. No tag is used twice while
outstanding, so at most 256 packets are outstanding. The transport engine
must answer only packets that it has received, so a response never
carries a tag whose packet has not been transferred.

A valid beat always carries half 0, so ``m_pkt_keep`` is never ``2'b00``
while ``m_pkt_valid`` is high.

Response link (``s_rsp_``)
--------------------------

A valid/ready link on ``core_clk`` from the transport engine, one beat per
packet.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_rsp_data``
     - 512
     - Bits ``64j+63:64j``: old value of element ``j`` of the packet. Lanes
       at and above the packet's element count are ignored.
   * - ``s_rsp_tag``
     - 8
     - Packet tag.
   * - ``s_rsp_valid``
     - 1
     - Response valid.
   * - ``s_rsp_ready``
     - 1
     - Response accepted. It is a registered output.

Responses may return in any order. While ``s_rsp_ready`` is low, the
transport engine may change or withdraw its response. A response whose tag
is not outstanding is dropped and counted.

Result link (``m_res_``)
------------------------

A valid/ready link on ``core_clk`` to the DMA write engine, with the same
rules as the packet link.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_res_data``
     - 512
     - Result line ``k`` of a batch: bits ``64i+63:64i`` hold the old value
       of element ``8k+i``. The lanes of holes, and of elements beyond the
       last beat of the batch, are zero. A status line holds the status
       words.
   * - ``m_res_tag``
     - 16
     - Batch tag, or the tag of the configuration packet for a status line.
   * - ``m_res_line``
     - 2
     - Line index ``k``.
   * - ``m_res_last``
     - 1
     - Last line of the batch. Always 1 on a status line.
   * - ``m_res_kind``
     - 2
     - 0 result, 1 result of a batch ended by a host reset, 2 result of a
       batch ended after 16 beats, 3 status line.
   * - ``m_res_valid``
     - 1
     - Line valid.
   * - ``m_res_ready``
     - 1
     - Line accepted.

A batch of ``B`` beats returns ``ceil(B/4)`` result lines. A batch with no
valid element completes as soon as it ends and returns exactly one line of
zeros, whatever its length. A batch counts as having no valid element when
none of its valid elements reaches the core. The lines of one batch leave
in order (``m_res_line`` 0, 1, 2, 3), with ``m_res_last`` on the last one.
No line of another batch and no status line comes between them, but idle
cycles may.

Status line
~~~~~~~~~~~

A status command returns one line whose 32-bit word ``w`` is in bits
``32w+31:32w``. The counters count from the last core reset or clear
command, and wrap.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Batches started (first beat reached the core)
   * - 1
     - Batches whose last result line was sent
   * - 2
     - Packets sent
   * - 3
     - Responses accepted
   * - 4
     - Responses dropped (tag not outstanding)
   * - 5
     - Batches ended by a host reset
   * - 6
     - Batches ended after 16 beats
   * - 7
     - Batches with no valid element
   * - 8
     - Configuration commands
   * - 9
     - Builders closed early for lack of a free builder
   * - 10
     - Bits 3:0 packet element limit, bits 7:4 ``N_BUILDERS``, bits 31:8
       zero
   * - 15:11
     - Zero

Word 3 counts only responses whose tag was outstanding. Words 5, 6, 7 and
9 count a batch or an early close in stream order, so a status command
sees every batch that came before it on the stream, whatever kind the
batch ended with. Word 0 counts at a batch's first beat and word 2 when
the beat that starts a packet is transferred. Word 8 includes the command
that asks for the line. When one command sets several bits, they act in
the order ``set_limit``, ``status``, ``clear``, so the status line shows the
new limit and a clear resets word 8 to 0 after the line has taken it. A
status line has ``m_res_line`` 0. Status lines leave in command order.

Grouping of elements into packets
---------------------------------

The engine keeps ``N_BUILDERS`` packet builders (8 in this build). The
packets that a batch produces follow from these rules, applied to the
valid elements of the batch in element order:

1. An element joins the open builder of its destination.
2. If there is none, it opens a free builder. If no builder is free, the
   builder that was opened first among the open ones is closed, and the
   element opens a builder in its place.
3. A builder that reaches the packet element limit is closed.
4. When the batch ends, every open builder is closed.

Every closed builder becomes one packet. Packets are sent in the order in
which their builders closed. The order of packets that close on the same
element (rule 4) is free. A batch with at most ``N_BUILDERS`` destinations
never closes a builder early, so at the default limit of 8 it makes at
most ``(N - 1) + ceil((33 - N) / 8)`` packets.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two elements of one packet on one remote address
     - Executed by the remote side in lane order.
   * - Two packets to one destination
     - Sent in the order in which their builders closed. Within a batch
       this is element order for the same destination; across batches it
       is batch order.
   * - Elements on one remote address in different packets or to
       different destinations
     - No defined order. The old values that return are whatever the
       remote side executed.
   * - Results of different batches
     - Free. A batch's lines leave when all its responses are in, so a
       later batch can finish first.
   * - A status command and batches
     - The status line leaves after the lines of every batch that was
       complete when the command reached the core. Its place among batches
       still in flight is free.
   * - A ``set_limit`` command and batches
     - Batches that start after the command use the new limit.

Throughput and latency
----------------------

With every link ready, no batch targeting more destinations than there
are builders, the packet element limit at 8, and a transport round trip
(from the transfer of a packet's first beat to its response being
presented) of at most 200 core cycles, the engine accepts one request
beat on every host cycle, so a 32-element batch takes 16 host cycles.
The result link takes at least L + 4 core cycles for a batch of L result
lines, and the engine sends at most one packet per core cycle, so a batch
of ``b`` beats keeps this rate when it has at least six beats and makes at
most ``1.1 b`` packets. Every batch of 16 beats does, and so does a batch
of 9 beats or more with at most ``N_BUILDERS`` destinations. A batch of
one to four beats takes five core cycles, and one of five beats six.
Configuration beats are taken at one per host cycle, except that a
command with the ``status`` bit takes three core cycles.

The bound on the round trip comes from the 256 tags: the worst mix at 8
builders makes 11 packets in 17.6 core cycles, so the tags last about 410
core cycles, less the engine's own latency. A response that completes a
batch, accepted on a core clock edge, raises ``m_res_valid`` with line 0
of that batch no later than 9 core cycles after that edge when nothing
else is queued for the result link and the return banks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``host_rst_n`` low alone
     - The ingress and the crossing FIFO are reset. Beats still in the
       FIFO are lost. If a batch was open in the core, it is ended after
       its last element that reached the core and completes normally,
       with kind 1 on its result lines. Packets and responses in flight
       are not touched. ``s_req_tready`` is 0 while the host domain or the
       FIFO is in reset. The host stream restarts at a packet boundary.
   * - ``core_rst_n`` low alone
     - The core and the crossing FIFO are reset: batches, builders,
       packets, tags, counters and the limit. ``s_rsp_ready``,
       ``m_pkt_valid`` and ``m_res_valid`` are 0 during the reset.
       ``s_req_tready`` is 0 until the core is out of reset. If the host
       stream was inside a packet (the last accepted beat had no
       ``s_req_tlast``), the rest of that packet is accepted and discarded
       up to and including its ``s_req_tlast`` beat. If it was at a packet
       boundary, nothing is discarded.
   * - Both low
     - Everything is reset. The host stream starts at a packet boundary.

A port stops taking transfers within 5 cycles of its own clock after the
reset pin behind it falls: ``s_req_tready`` is 0 from 5 host cycles after
either reset pin falls, and ``s_rsp_ready``, ``m_pkt_valid`` and
``m_res_valid`` are 0 from 5 core cycles after ``core_rst_n`` falls. A
beat transferred before that may be lost. If a host reset cuts a batch
whose last beats were still in the crossing FIFO, the batch returns
``ceil(P/4)`` lines with kind 1, where ``P`` is the number of its beats
that reached the core, or one zero line if none of its valid elements
did. A batch whose first beat never reached the core returns nothing and
is not counted.

The transport and DMA engines must be reset together with ``core_rst_n``
(see the integration notes), so no response from before a core reset can
arrive after it.
