Run 3: placement with kit clock gates
=====================================

Run 3 took the RTL of run 2 through synthesis, floorplan, power grid and
global and detailed placement with ``make flow-place`` (8 threads, 20
minutes), and was read with ``make flow-report``.

Clock gates
-----------

The floorplan report of the run before showed the clock gates built as a
latch and an AND gate, with gating checks failing on every gated clock:

.. code-block:: text

   Startpoint: u_packetizer.g_half[13].u_header_gate.enable_latched$_DLATCH_N_
   Endpoint: _191696_ (rising clock gating-check end-point clocked by core_clk)
   -40.68   slack (VIOLATED)

The wrapper ``ave_clock_gate`` is now synthesized as the kit's integrated
clock gate (``flow/synth/ave_clock_gate.v``), with its test enable on
``scan_en``. Run 3 has 271 ``ICGx1_ASAP7_75t_L`` and no latch.

Placed timing
-------------

.. code-block:: text

   worst slack max -1203.96
   tns max -4213890.50
   worst slack min -23.45
   u_packetizer.m_pkt_data[419]$_DFFE_PP_/D  856.15 2060.11 -1203.96 (VIOLATED)
   u_return_banks.g_bank[7].u_ram.u_macro/wd_in[40] (fakeram_256x64) 63.00 39.55 -23.45 (VIOLATED)

The worst path runs from the packetizer's half-select register
``read_half[1]`` to the packet output register: 47 stages, of which about
40 are the ``load_slew`` and ``wire`` buffers that ``repair_design``
strung along select nets with fanouts of 20 to 45 per stage (11,916
buffers inserted in 2,424 nets). The select lines of the 16-to-2 half
multiplexer reach 512 data bits spread along the south edge. The placement
picture shows the packetizer (cyan) spread over 250 um of the south band
and the sorter (orange) in the middle of the strip, away from the west
end that the plan gives it. The macro row and the east end are lightly
used.

The fix is in the RTL and the floorplan, not in repair: replicate the
select registers per 64-bit slice of the output stage so that no select
net leaves its slice, register the half multiplexer's output ahead of the
link stage (the link budget allows it), and hold each unit to its region
of the plan with placement regions. That is the next run. The scan
enable, a 29,000-load net, had the same chain shape (-2,577 ps) until a
clustered three-level tree was built for it after global placement.

Hold at the fast corner before the clock tree is -23.5 ps on the return
bank write data, the macro input hold that the plan budgets with early
macro clocks.

Not run: clock tree, routing, GDS, the full sign-off run and IR drop.
