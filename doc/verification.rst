Alderney-AVE verification
=========================

The block is verified by one self-checking testbench,
``tb/alderney_ave_tb.sv``, written from :doc:`interface` and not from the
RTL. It instantiates ``alderney_ave`` as ``dut`` and surrounds it with a
model of each neighbor: the host interface controller on the request
stream, the transport engine on the packet and response links, and the DMA
write engine on the result link. A scoreboard checks every beat and line
against the rules of :doc:`interface`. A Python reference model of the same
rules, ``model/ave_model.py``, gives the bench a second, independent
account of the packet grouping.

Running the bench
-----------------

The bench is run by the sign-off command, which builds it with Verilator
(``--binary --timing``) and runs it once for each run listed in
``design.json``, adding ``+period_ns=0.909`` for ``core_clk``:

.. code-block:: sh

   signoff run signoff/alderney_ave.toml --only lock,design,bench

You can also build and run it by hand from the repository root. The SRAM
wrappers need the kit's ``fakeram_256x128`` and ``fakeram_256x64`` models.
Note that the kit's model ORs a write into the old word, so use a copy in
which the write replaces the word:

.. code-block:: sh

   mkdir -p build/models
   for size in 256x128 256x64; do
     sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
         $FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v > build/models/fakeram_$size.v
   done
   verilator --binary --timing -j 4 -Wno-fatal --top-module alderney_ave_tb --Mdir build/bench \
       build/models/fakeram_*.v $(python3 -c "import json; print(*json.load(open('design.json'))['files'])") \
       tb/alderney_ave_tb.sv -o tb
   build/bench/tb +test=workload +period_ns=0.909

Each run prints its progress, the figures it measures as ``FIGURE name
value`` lines, a summary, and ``BENCH PASS`` or ``BENCH FAIL`` as its last
line. Every error is printed with its simulation time. A run stops after
100 errors, and a watchdog ends it at 400 us of simulated time.

To run the reference model's own test, which also checks that the committed
grouping cases are current:

.. code-block:: sh

   python3 model/test_model.py
   python3 model/grouping_cases.py tests/cases/grouping_cases.hex

The second command regenerates ``tests/cases/grouping_cases.hex``, which
the ``config`` run reads. ``model/test_model.py --hex FILE`` checks another
case file and fails when one of its groupings differs from the model.

Clocks and resets
-----------------

``core_clk`` runs at the period given by ``+period_ns`` and ``host_clk`` at
1.000 ns in every run, with a phase offset between 0 and 999 ps drawn from
the seed. Spread spectrum on ``host_clk`` is not modelled. Both resets are
held low for 40 ns from the start with the clocks running and released
together. Tests that reset again hold a reset low for exactly 16 ns, the
minimum of :doc:`interface`, or for a random length up to 36 ns.

The bench changes its inputs 100 ps after the clock edge and samples the
outputs at the edge. A flop of the design behind a gated clock therefore
never sees an input change at the edge that clocks it.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Behavior
   * - Host driver
     - Sends batch and configuration packets in the order a test queues
       them, with random ``s_req_tvalid`` gaps where the run asks for them.
       It keeps a beat stable until it is taken. Every field that the
       interface ignores carries random values (hole fields, operand bits
       127:64, ``s_req_tuser`` bits 159:151, the kind and batch tag of later
       beats, reserved command bits). Operand bits 63:40 of each element
       carry a token that names its batch and element, so every slot of a
       packet can be traced back to its request.
   * - Transport
     - Takes packet beats, parses the link format, and executes each
       packet's elements in lane order on a remote memory kept per
       destination and offset (32-bit and 64-bit fetch-add, 32-bit
       compare-swap, opcode 3 as a read). Offsets are drawn from 16 values,
       so elements meet on one address. It returns one response per packet
       after a round trip drawn per packet, so responses return out of
       order. The round trip counts from the transfer of the beat that
       starts the packet to the response being presented. It is 100 to 200
       core cycles in the rate runs, the bound under which
       :doc:`interface` promises the rate (180 to 200 for the pair batches
       of ``worstmix``), and 100 to 250 elsewhere. When
       several responses are due it returns one of the three oldest. A run
       can also hold back every response, or those of chosen tags, and
       release them later. Lanes at and above the packet count carry random
       data.
   * - DMA
     - Takes result lines and status lines.
   * - Ready patterns
     - ``m_pkt_ready`` and ``m_res_ready`` can be held high, toggled every
       cycle, random, raised only in the cycle after valid is seen, or held
       low for random windows of 50 to 400 cycles.

The transport and DMA models are reset with ``core_rst_n``, as the
integration notes require, and drop everything in flight.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule in :doc:`interface`
   * - Lines of each batch: count ``ceil(B/4)``, or one zero line for a
       batch with no valid element, index 0 to 3 in order, tag, ``last``
       on the last line, kind 0, 1 or 2
     - Result link, Batches
   * - Every result lane equals the old value that the transport model
       returned for that element. Hole lanes and lanes beyond the last
       beat are zero.
     - Result link
   * - No line leaves before every response of its batch is in
     - Ordering (results)
   * - Packet beat format: ``keep`` never ``2'b10`` or ``2'b00``, packets
       start in slot 0 or 2 and fill consecutive slots across beats,
       ``dest``, ``tag`` and ``count`` zero in a half without a start,
       unused slots and element word bits 127:114 zero
     - Packet link
   * - Each packet holds elements of one batch and one destination in
       increasing element order, with operand, offset and opcode as sent,
       and never more than the batch's limit
     - Packet link
   * - The packets of each batch are exactly those of the builder rules,
       in close order. Only packets that close together at the batch end
       may change places. Packets of a later batch never precede those of
       an earlier one.
     - Grouping of elements into packets, Ordering
   * - No tag starts a packet while it is outstanding
     - Packet link
   * - ``m_pkt_valid`` and ``m_res_valid`` stay high with the beat
       unchanged until it is taken. Neither waits for ready (checked by
       the ready-after-valid pattern, which deadlocks otherwise).
     - Packet link, Result link
   * - No line of another batch and no status line comes between the lines
       of one batch. Idle cycles between them are allowed.
     - Result link
   * - Status words 0 to 10 equal the bench's own count when the engine is
       quiet, and lie within bounds while traffic is in flight. Words 11 to
       15 are zero. The line has ``m_res_line`` 0 and ``m_res_last`` 1.
       Status lines leave in command order.
     - Status line
   * - A status line leaves after the lines of every batch that was
       complete when its command was accepted
     - Ordering (status command)
   * - ``s_req_tready`` is 0 from 5 host cycles after either reset pin
       falls until the pins rise. ``s_rsp_ready``, ``m_pkt_valid`` and
       ``m_res_valid`` are 0 from 5 core cycles after ``core_rst_n`` falls.
     - Resets
   * - Host reset alone: the open batch ends with kind 1 after its last
       element that reached the core, and everything else in flight
       completes normally
     - Resets
   * - Core reset alone: nothing from before the reset leaves after it,
       the rest of an interrupted packet is discarded, and nothing is
       discarded at a packet boundary. The limit returns to 8 and the
       counters to 0.
     - Resets
   * - No control output is unknown after reset, ``scan_out`` is 0
     - Clocks and resets

Runs
----

Each run is selected with ``+test=NAME`` and simulates 2 to 14 us, except
``config``, which simulates 68 us. On the RTL each of the other runs takes
about 1 s or less, and ``config`` takes 4 to 6 s. The twelve took 13.5 s of
processor time together in the sign-off command of the mutant check below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Drives
     - Measures or checks
     - Covers
   * - ``workload``
     - 160 batches of 16 beats back to back, 32 elements each over at most
       ``N_BUILDERS`` random destinations (read from status word 10), every
       link ready, realistic round trip
     - ``FIGURE host_cycles_per_batch``, fails above 16.0, over batches 20
       to 150. Also prints ``window_start_ns`` and ``window_end_ns`` of
       that window. It gives the activity for power.
     - Throughput, R1, R4, R6
   * - ``latency``
     - One batch at a time with the result link idle: single-packet
       batches, full batches whose last packet (elements 0 to 3, 8 to 11,
       or stride 8 such as 0, 8, 16, 24) is held back until every other
       response is in, and random batches
     - ``FIGURE result_latency_cycles``, the worst over all batches, fails
       above 9
     - Throughput and latency, R3
   * - ``worstmix``
     - 120 batches with ``N_BUILDERS - 1`` single-element destinations and
       one destination with the rest, placed at random. Then 160 pair
       batches of ``N_BUILDERS`` beats, with two elements on each of
       ``N_BUILDERS`` destinations, so one packet a beat and one response
       every 1.1 core cycles.
     - ``FIGURE worstmix_host_cycles_per_batch``, fails above 16.0.
       ``FIGURE pairs_host_cycles_per_batch``, fails above ``N_BUILDERS``
       (one beat every host cycle).
     - Grouping, Throughput, R2, S4
   * - ``banks``
     - Full batches whose packets each sit in one bank (elements ``b``,
       ``b+8``, ``b+16``, ``b+24``) at full rate, stride-8 batches at limits
       1 to 4, and 40 batches at limit 1 with a short round trip, so that
       tags freed by responses are given straight to new packets. Last, 24
       batches whose only elements are 0, 8, 16 and 24, all in bank 0. The
       transport holds their responses until all are due and then returns
       them back to back.
     - ``FIGURE banks_host_cycles_per_batch``, fails above 16.0. The count
       of tags reused within 3 cycles is printed. The bank 0 responses
       fill the staging, so later ones wait in the response capture for
       several cycles.
     - R1 (paired map access), R6
   * - ``backpressure``
     - Random traffic under each ready pattern on both output links,
       request gaps up to 80%, response gaps of 30%, then the result link
       held for 600 cycles with a status command queued behind complete
       batches, and released. Last, a round trip of 900 to 1000 cycles
       holds 80 full batches, more than the 64 batch slots, and 80 short
       batches then take over the slots as they free. With the same round
       trip, 64 batches of four beats fill every slot at once, and 64
       batches of one beat with one element then refill them.
     - No beat lost or repeated, stable beats, status line order. Lanes
       past the last beat of a short batch stay zero in a slot that a full
       batch used before. Every slot completes a batch whose only packet
       has one element and returns after the batch has ended.
     - R4, R6, S3
   * - ``reset_host``
     - ``host_rst_n`` alone at random times in random traffic, then swept
       over 24 points 0.5 ns apart (plus a random offset) after a random
       accepted beat, so the edge falls in each host and core cycle of a
       beat's way through the crossing. A new batch is presented from the
       middle of the reset, so it meets the first edge after the release.
     - Kind 1 batches, batches before them complete, nothing accepted
       during the reset, exact status after each settled reset
     - Resets, R5
   * - ``reset_core``
     - ``core_rst_n`` alone the same way. Half of the resets present a
       response with a tag that is not outstanding, and both output readies
       are high, in the first cycle after the release. A reset at a packet
       boundary is followed by a full batch.
     - Discard of an interrupted packet only, limit back at 8, counters
       cleared, stray response dropped and counted
     - Resets, R5, S1
   * - ``reset_both``
     - Both resets together, the same way
     - Everything from before lost, stream restarts at a packet boundary
     - Resets, R5
   * - ``malformed``
     - Batches of 17, 20 and 24 beats with valid elements past beat 16,
       batches of 1, 5, 16 and 20 beats with no valid element, batches with
       60% holes, responses with tags that are not outstanding, and a batch
       of 8 elements to one destination sent at the limit whose last beat
       (with no valid element) comes after its response, once ended by a
       last beat and once by a host reset. Batches of 5, 8, 12, 13 and 16
       beats carry only one to four valid elements. Then 16 responses with
       tags that are not outstanding are sent while the transport holds
       every packet whose tag bit 0 equals bit 4. Each goes into a group of
       16 tags in which the tag with a given low nibble is outstanding, one
       for each nibble.
     - Kind 2 and the discarded rest, one zero line, dropped responses
       counted (also beside outstanding tags of the same group), late
       completion, a line count that follows the beats and not the elements
     - Batches, Response link, R5, S2
   * - ``config``
     - ``set_limit`` with every value 0 to 15, several commands in one
       packet, limits changed between batches in flight, status and clear,
       a ladder of batches in which a long destination follows 0 to 12
       single ones (so a full packet is built in every builder, from even
       and from odd elements, with single-element batches in between that
       move the closes through the flush queue), batches with more
       destinations than builders, and the 40 grouping cases of the
       reference model. Last, after a clear, 65,600 responses with tags
       that are not outstanding, back to back with no batch in the engine.
     - Status words, limit in force per batch, early closes counted, the
       bench's builder rules agree with the reference model. After the
       strays every status word is exact, and word 4 is 65,600, past the
       carry from byte 1 into byte 2.
     - Configuration packets, Status line, Grouping
   * - ``status_order``
     - An empty two-beat batch followed on the next beat by a status
       command, at limit 8, and a batch whose two packets are answered
       before its last beat (two holes) reaches the core, at limit 1, each
       swept over 10 alignments of the host clock about 91 ps apart. Then
       16 one-beat batches to two destinations with ``m_pkt_ready`` high
       and responses held, followed by a status command once the 32nd
       packet is transferred, and the same burst followed by a clear and a
       batch of two packets.
     - The batch's line leaves before the status line at every alignment.
       Word 2 is exactly 32, and exactly 2 after the clear.
     - Ordering (a status command), Status line
   * - ``random``
     - Six rounds of random traffic (1 to 18 beats, 0 to 50% holes, up to
       32 destinations), random limits, status commands and ready patterns
     - Every check above
     - All of the above

Details of the rules
--------------------

The bench reads the rules of :doc:`interface` as follows where a check
needs a number or an order.

- In the 5 cycles after a reset pin falls, the bench avoids the transfers
  that :doc:`interface` lets the engine lose. It presents no request beat
  after ``host_rst_n`` falls, and holds ``m_pkt_ready`` and ``m_res_ready``
  low after ``core_rst_n`` falls. A request beat taken while ``core_rst_n``
  is low is expected to be lost, and one taken shortly before a host reset
  may or may not reach the core.
- A tag is outstanding from before the packet that carries it is
  presented. The bench sends a response with a tag that is not outstanding
  only while no batch is in the engine, or while every batch in the engine
  has ended and every one of its valid elements has been seen on the packet
  link. It holds the request stream and ``m_pkt_ready`` until that response
  is taken, so the tag cannot belong to a packet that the engine has built
  but not yet sent.
- Status word 2 counts a packet when the beat that starts it is
  transferred. Word 3 counts only responses with an outstanding tag. Word 7
  also counts empty batches of kind 1 and 2. Word 8 includes the command
  whose status line it is. The bits of one command act in the order
  ``set_limit``, ``status``, ``clear``, so a clear in the same command sets
  word 8 to 0 after the line has taken it.
- A batch cut short by a host reset returns ``ceil(P/4)`` lines, where ``P``
  is the number of its beats that reached the core, or one zero line when
  none of its valid elements did. The bench accepts any ``P`` from the beat
  of the last element sent up to the beats accepted.

Mutants and coverage
--------------------

The sign-off mutant and coverage checks reuse the runs above, so keep them
short:

.. code-block:: sh

   signoff run signoff/alderney_ave.toml --only lock,design,bench,mutants -j 8
   signoff run signoff/alderney_ave.toml --only coverage -j 8

Some stimulus exists only to reach logic that the other runs miss. The
full and short batches at the end of ``backpressure`` use every batch
slot and reuse slots with stale valid masks, and the 64 one-beat batches
after them hold a batch in every slot at once. The bank 0 batches at the
end of ``banks`` keep responses waiting in the response capture. The
sparse batches of ``malformed`` make the line count differ from the
element count, and its strays among held packets are dropped beside
outstanding tags of their group. The ladder of ``config`` fills every
builder to the limit from both element sides, and its strays carry status
word 4 into byte 2 of its counter. The pair batches of
``worstmix`` load the response link as the worst mix did at 15 builders.
At 8 builders a full batch makes at most 11 packets in 17.6 core cycles,
which leaves a slow response capture unseen.

The mutant check catches 28 of 30 mutants over all modules and 17 of 20 in
control logic, at 8 builders. The counts are the sign-off command's own
draw, from this command:

.. code-block:: sh

   signoff run signoff/alderney_ave.toml --only lock,design,bench,coverage,mutants -j 2

.. list-table::
   :header-rows: 1

   * - Draw
     - Previous bench
     - This bench
   * - All modules
     - 28 of 30
     - 28 of 30
   * - Control logic
     - 16 of 20
     - 17 of 20

Two further draws are set aside by the command because they change only a
RAM's idle pins or scan mode. Since the low byte of each status counter
adds a step of up to 2, the draw holds two mutants in the carry of the
counters, and the previous bench left both. One is now caught, and five
survivors stay for the reasons below. The table also keeps the mutants
that earlier benches left and that are now caught.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Outcome
   * - ``u_packetizer.lane_zone[1]`` stuck at 0
     - Stays. The zone bit only ranks the word that lane 1 holds in the
       bank arbitration of the gather. Stuck at 0, lane 1 loses conflicts
       that it should win, so some packets finish their gather in another
       order and their beats leave a few cycles earlier or later. The
       words, the packet order and every link rule are unchanged, and the
       rate figures stay at 16.000. The runs end a few core cycles away
       from the design's (3 in ``workload`` and 11 in ``worstmix`` at 15
       builders).
       :doc:`interface` bounds neither the gather order nor the delay of a
       packet, so only a cycle-exact model of the gather could catch it.
   * - ``u_scatter.count_elements[0]`` stuck at 0 in the batch table's
       completion compare (``base ^ add``)
     - Caught by ``test=backpressure``. The mutated XOR is the compare of
       slot 44 alone, as the mutated netlist shows. A packet with an odd
       count that returns after its batch has ended then no longer
       completes the batch. Slot 44 is only used with 45 or more batches in
       flight, and the previous runs never gave it such a packet. The 64
       one-beat batches now give every slot a single-element packet that
       returns after the batch ends, and with the mutant the run stops
       with ``engine not quiet``.
   * - ``u_scatter``: ``held_age != 2'd3`` stuck at 1
     - Caught by ``test=banks``. The age of a response held in the capture
       register wraps to 0 instead of staying at 3, so a response held for
       four cycles or more loads a map entry and updates a completion
       count a second time. The bank 0 batches of ``banks`` return 24
       responses back to back whose lanes all fall in bank 0. Bank 0 takes
       one old value a cycle, the six staging entries fill, and later
       responses wait in the capture register. With the mutant the result
       lanes of these batches are wrong.
   * - ``u_scatter.tag_low[4]`` stuck at 1 (one bit of the one-hot tag
       copy)
     - Caught by ``test=malformed``. The scatter then takes a response as
       outstanding whenever the tag of its group with low nibble 4 is
       outstanding. The earlier strays came only while no tag was
       outstanding. With the strays among held packets, the status line
       read before the held packets are released shows them in word 3
       instead of word 4.
   * - ``u_batch_table.offer[10]`` stuck at 0 for the mask clear
     - Stays, with no effect at the ports. The mutated condition is the
       clear of bits 1:0 of slot 10's mask, which belong to beat 0. Every
       batch starts with beat 0, and the sorter's update rewrites those
       bits one cycle after the slot is allocated. The result unit reads
       the mask only when it takes the complete batch. The clear of the
       other beats is unchanged, and ``backpressure`` checks it in every
       slot with its four-beat and one-beat batches.
   * - ``u_packetizer.half_valid[9]`` stuck at 0 in the word row and bank
       write
     - Stays, with no effect at the ports. The mutated enable is that of
       word 18 alone, the first word of half 9, whose row and bank are
       then also written from the waiting descriptor while half 9 holds a
       packet. The waiting descriptor's halves overlap held halves only
       when the ring has no room for it, and then only the four oldest
       halves. These hold one word of each lane, so word 18 is then the
       oldest pending word of lane 2. It has either been read or been
       picked already, with its row and bank copied into the lane's hold
       and into the copies that a lost read returns from. The rewritten
       row and bank are never used.
   * - ``u_scatter.entries_full`` stuck at 1 (ready of the response
       capture)
     - Caught by ``test=worstmix``. In a cycle without a line read,
       ``s_rsp_ready`` then falls whenever the three wait stages will be
       full, as if every staging entry were taken. Outside line reads a
       stream of responses is then taken in two of three cycles. In the
       pair batches a waiting response is taken in about 4 of 5 cycles,
       against 99 of 100 without the mutant. Values, order and counts are
       unchanged. At 15 builders the worst mix needed 17 responses in 17.6
       core cycles, and the mutant failed its rate (18.856). At 8 builders
       it needs 11, which the mutant still takes in time. The pair batches
       need 8 responses in 8.8 core cycles with a round trip of 180 to 200
       cycles. With the mutant the responses fall behind, up to 251 tags
       are outstanding (180 without it), and
       ``pairs_host_cycles_per_batch`` is 8.577 against 8.0 (8.000 without
       it).
   * - ``u_sorter.write1`` of builder 1, position 7
       (``hit1[k] ? at_count : n == 0`` stuck at 1)
     - Stays, with no effect at the ports. When element 1 of a beat joins
       or opens builder 1 without element 0, the mutated enable also
       writes its index into position 7. Position 7 is used only by a
       packet of 8 elements, and the element that brings the builder to 8
       writes it at the edge on which the builder closes. The snapshot is
       taken from the builder one edge later, so it always holds the right
       index. Below 8 elements, the gather and the scatter use only the
       lanes below the count. With the mutant in place the runs make 818
       mutated writes and 76 closes at 8 elements after one, and every
       run prints the same lines as on the design.
   * - ``u_config.byte_ones[2]`` stuck at 1 where a byte flag holds
       (``byte_carry ? byte_value == 8'hfe : byte_ones[w][b]``)
     - Stays. Bit 2 of the flags is the flag of byte 2 of word 0, as the
       mutated netlist shows. It is set from the cycle after a reset or
       clear, so the carry out of byte 1 also adds 1 to byte 3. Word 0
       counts batch starts, and the first wrong count is at 65,536, where
       the word reads 16,842,752. The engine takes about 5 core cycles for
       each batch, even for an empty one-beat batch. A trial with 65,600 of
       them at the end of ``config`` caught the mutant, but simulated
       308 us and took 21 s on the RTL, longer than the other eleven runs
       together, so the bench does not keep it. The RTL's assertion that
       each flag matches its byte fails at once for this mutant in an RTL
       simulation, but the mutant check reads the RTL without assertions.
   * - ``byte_carry & byte_ones[w][c]`` stuck at 0 in the increment of a
       byte (``byte_value + 8'(byte_carry)``)
     - Caught by ``test=config``. The mutated AND is the carry into byte 2
       of word 4, as the mutated netlist shows, and only the increment
       loses it. The flag still sees the carry. Word 4 then wraps from
       65,535 to 0. After the 65,600 strays at the end of ``config``, it
       reads 64 instead of 65,600.

Every line and branch of the RTL is reached by the runs (1437 lines and 495
branches, from the command above), so no coverage exclusion is needed.

What the bench does not check
-----------------------------

- Port-register skew (R7) and hold at the macro inputs (R8) cannot be seen in
  simulation. They are checked in timing after the clock tree.
- Unknown values are not seen, because Verilator simulates two states. The
  four-state simulation of the control outputs after reset is a separate
  check.
- Metastability and the pulse widths at the clock crossing are not
  modelled. The reset sweeps place reset edges in every cycle of a crossing,
  but with ideal synchronizers.
- The spread spectrum of ``host_clk`` and the scan shift mode are not run.
- The order in which the remote side executes elements of different packets
  on one address is the transport model's own, so the bench checks only that
  each result is the old value the model returned.
- The rate figures are measured with a round trip of at most 200 core
  cycles. With 256 tags, the worst mix at 8 builders uses up the tags in
  about 410 core cycles (``tag_lifetime`` in the reference model), so a
  longer round trip stalls any design.
- Word 4 is the only status counter that any run carries past 65,535, so
  the carry into byte 2 of the others is not seen. Words 0, 1 and 7 would
  need 65,536 batches, and the engine takes about 5 core cycles for each,
  even for an empty one-beat batch. Words 2 and 3 would need as many
  packets and responses. No run carries a counter into byte 3, which takes
  16,777,216 events.
- The scoreboard leaves every status word but word 8 unchecked after a
  clear while traffic is outstanding. ``status_order`` checks word 2
  exactly after its clear, and no run checks the other words there.
- In ``status_order`` with ``m_pkt_ready`` high, only about 10 of the 16
  beats of the word 2 burst carry two packet starts, because the batches
  reach the core about 1.1 core cycles apart. On the RTL before the status
  path was mended, the count was 3 or 4 short (28 or 29 of 32), so a status
  path about 4 core cycles longer would let the late count catch up and
  hide the fault.
