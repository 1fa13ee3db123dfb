Runs 20 to 22: hold cells, the next build and the ECO round
============================================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` in a
clean clone of commit 91debf8, the first build with the ``scan_out`` gates,
the chain heads on each chain's earliest flop and the crossings entry. It
stopped in global routing. Run 21 is the same clone at commit 20e9f1c,
which lets hold repair use the HB hold cells, continued from the clock tree
(placement and earlier stages kept by their keys). Run 22 is the ECO round
tried again on a copy of run 18's routed layout.

Hold repair after the tree (run 20)
-----------------------------------

Placement took 11.5 minutes and the tree stage 17.7 minutes. After the
scan reorder, hold was -109.3 ps on 4,768 endpoints, led by the
``s_rsp_data`` capture registers ``u_scatter.stage_data``. With the chain
heads now on each chain's earliest flop, hold repair no longer stopped on
them (run 17 stopped with RSZ-0064 at -96.8 ps) and ran to the end:

.. code-block:: text

   [INFO RSZ-0046] Found 4768 endpoints with hold violations.
       final |       0 |    8878 |            0 |    +2.8% |   5.001 |   0.000 | u_packetizer.g_word[10].word_q[43]$_DFF_P_/SI
   worst slack max -97.19
   worst slack min 2.22

Legalizing the buffers moved cells by up to 23 um and raised the
wirelength by 4%, and setup fell from +0.1 to -97.2 ps. Global routing
then held about 2,500 overflowing gcells after each of its rounds 5 to 25,
nearly all at x 405 to 437 um and y 2 to 19 um, where the ``s_rsp_data``
pins enter and their hold buffers sit (run 18: 174 after round 5, 4 after
round 20). The run was stopped in round 24 of 30.

Note that the "Inserted N hold buffers" line of the resizer counts the
last pass only. Counted by instance name in the databases, run 17's tree
carried 14,825 hold buffers, not the 882 that its record gave, and run
15's 9,684 is confirmed.

HB hold cells (run 21)
----------------------

The platform's ``*xp*`` pattern in the don't-use list bars the HB1xp67 to
HB4xp67 hold cells. Commit 20e9f1c frees them around hold repair only,
after the tree and in the ECO stage. The resizer picks its hold buffer by
delay per area and took HB4xp67:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 17
     - Run 20
     - Run 21
   * - Hold cells (by name in the database)
     - 14,825 BUFx2
     - not kept
     - 6,275 HB4xp67 and 41 BUFx2
   * - Hold at the end of repair
     - -96.8 ps (RSZ-0064)
     - +5.0 ps
     - +3.9 ps (RSZ-0064)
   * - Setup after legalization
     - +1.5 ps
     - -97.2 ps
     - -25.9 ps
   * - Instances
     - 159,501
     - about 160,300
     - 151,075
   * - Global route
     - (run 18) 21 rounds, no overflow, 2,397,501 um
     - about 2,500 gcells over after 24 rounds, stopped
     - 9 rounds, no overflow, 2,330,100 um, 6.4 min

The tree itself is as in run 20 (core_clk gated registers 657 to 765 ps,
mean 698.7 ps, ungated mean 695.1 ps, SRAMs 671 to 812 ps, host_clk gated
mean 253.6 ps, ungated 251.2 ps, placement parasitics at SS).

Routing and sign-off (run 21)
-----------------------------

Before global routing, repair_design fixed 146 slew misses with 427
buffers. Global routing took 6.4 minutes and ended after 9 rounds without
overflow, at 2,330,100 um. Detailed routing took about 38 minutes and
converged: 60,336 violations after iteration 0, 13,766 after iteration 1,
then down to 12, 2 and 0. The whole ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=10 SIGNOFF_THREADS=10`` from the tree stage took 129.5 minutes
and ended with rc 0 and:

.. code-block:: text

   SIGNOFF OPEN (not signed off): 24 passed; open: ir, slack, clocks, electrical

crossings, routing, drc and lvs passed. Figures of that run (sign-off's
extraction, one corner at a time):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - Setup, SS func
     - -85.7 ps on 51 endpoints (TNS -1.086 ns); worst
       ``u_scatter.entry_head[332]`` to ``u_return_banks.g_bank[1].addr[0]``
   * - Setup, TT and FF
     - +113 ps, +189 ps
   * - Hold, func (SS, TT, FF)
     - -10.7, -12.5, -34.8 ps (332 endpoints at FF; worst
       ``u_packetizer.bank_rd_row[23]`` to request bank 2 ``addr_in[7]``)
   * - Hold, shift (SS, TT, FF)
     - -27.4, -24.8, -34.8 ps (SS worst ``u_packetizer.entry_beat[735]``
       to ``g_word[13].word_q[101]`` SI)
   * - Slew misses
     - 382 pins at SS, 189 at TT, 211 at FF; worst 596 ps
   * - Port buffers
     - fail: the 40 ``scan_out`` ports are driven by their AND gates
       with no buffer
   * - Port register skew
     - 39.9 ps (pass; limit 45.45 ps)
   * - Clock pin slew
     - 112.7 ps at TT on 4 of 28,004 clock pins (fail)
   * - Static drop
     - VDD 3.84% (26.9 mV, at return bank 2), fail; VSS passes
   * - Power
     - 175.9 mW (110.5 mW of it in the SRAMs)
   * - Cell area, wirelength
     - 22,212.8 um2, 1,991,071 um; 140,410 placed cells
   * - Mean clock arrival, core_clk (SS, TT, FF)
     - 572, 437, 360 ps; host_clk 203, 149, 119 ps

``make -k checks`` on the same build passed every check: check-xprop on the
final netlist (``scan_out`` low after reset), SLVT 6.70% of cells, grid,
layers, utilization 42.78%, and scan (40 chains, 771 shifts, no wrong bit).

``make views views-load views-compare FLOW_THREADS=2`` on run 21 took 22.5
minutes (rc 0). The timing model against flat timing on the final database
(model minus flat): at SS, input setup up to +42.0 ps (``s_rsp_``), input
hold down to -38.6 ps, output minimum delay up to +68.3 ps (``m_pkt_``); at
FF, +25.0, -22.3 and +42.4 ps.

Run 21's build directory was on a machine that was replaced afterwards, so
its databases are not kept; the figures above are from its logs and
sign-off report as read on that machine, and runs/signoff.csv holds its
recorded row.

ECO round on run 18's layout (run 22)
-------------------------------------

Run 19 had stopped in setup repair with GRT-0228 (edge usage 65535). The
resizer reroutes each net that it changes in the incremental global
router when the parasitics source is the routed one, and on this layout
the router warned that the guides of some nets left their driver pins
uncovered (GRT-0304) before its usage went below zero. The ECO stage now
estimates changed nets from their Steiner trees and keeps the extracted
parasitics on every other net. On a copy of run 18's build (4 threads):

.. list-table::
   :header-rows: 1

   * - Run 18's layout, flow constraints
     - Before
     - After repair (changed nets estimated)
   * - Setup at SS
     - -139.5 ps (TNS -26.43 ns)
     - +1.0 ps
   * - Hold at SS / FF
     - -53.7 / -57.9 ps
     - +16.4 / +5.0 ps
   * - Slew misses
     - 737
     - 82
   * - Cells added
     - -
     - 1,119 (967 HB4xp67), 19 resized, 5 removed

Repair took under three minutes in all. The rest of the round did not work
yet:

- With the incremental router kept for the changed nets alone
  (``global_route -end_incremental``), its reroute of 4,204 nets had not
  ended after 20 minutes and was stopped.
- A plain ``global_route`` on the routed database routes only the nets
  without wires and takes the other nets' wires off its capacity. With the
  global route stage's layer adjustments on top, it needed over a minute a
  round for the 4,292 changed nets; with the adjustments at zero it routed
  2,241 nets in 42 s without overflow.
- Detailed routing in a fresh session does not keep the routed nets as
  they are. With the guides of every net it counted 2,864,890 violations at
  30% of its first round, and with the guides of the 2,241 changed nets
  alone (track assignment on 21,000 wires instead of 1.5 million) it
  counted 2,865,361 at the same point, while its memory rose past 22 GB.
  Both were stopped.

The ECO stage therefore stays off (``FLOW_ECO=0``). The next step is to
run the repair in the detailed routing stage's own session, after its
routing and before the database is written, so that a second
``detailed_route`` there works on the changed nets only.
