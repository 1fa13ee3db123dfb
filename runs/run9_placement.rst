Run 9: placement after the sorter's step change, within the goal
================================================================

Run 9 placed the RTL with the sorter's beat step worked out from
registered state (commit "Sorter: work out the beat step from registered
state"), with the flow of run 8 (6 threads; 132,597 cells and 36,688 um2
after synthesis, 145,293 instances after repair_design).

Before timing repair, setup at SS was -424 ps and -224 ns, from -690 ps
and -538 ns in run 8:

.. code-block:: text

   worst slack max -424.32
   tns max -224356.48
   u_sorter.open_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  850.91 1275.23 -424.32 (VIOLATED)

The clock tree stage's first step, setup repair with ideal clocks, was
started but stopped by hand: the run had been launched before the scan
ports got their func-mode budget of 0.1 ns, and its repair spent its
effort on the wire from the far chain ends to ``scan_out`` on the west
edge (``scan_out[39]``, -254 ps). The same commands as that step
(``repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations
3000``, then ``detailed_placement``) were run in a session of their own
on run 9's placed database with the committed constraints, 10 threads,
20 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 1967 endpoints with setup violations.
       final |  28 | 860 | 145 | 12 | 71 | +0.0% | 0.420 | -54800.0 | 0.0 | 0 | u_sorter.entry_last$_DFF_P_/D
   repair9: placed timing after repair, ideal clocks
   worst slack max -5.57
   tns max -18.46
   worst slack min -19.32

Repair closed every endpoint (WNS +0.4 ps), and legalization then left
seven endpoints between -6 and -1 ps, in the sorter's descriptor drain
and builder fields and in two packet link FIFO bits:

.. code-block:: text

   u_sorter.entry_last$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)              861   867    -6 (VIOLATED)
   u_sorter.desc[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)               856   861    -5 (VIOLATED)
   u_packetizer.entry_beat[859]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    856   858    -2 (VIOLATED)

Placed setup timing at the slow corner is therefore -5.6 ps, within the
goal of 5% of the period (-45 ps). The repair sized 860 instances (622
of them to SLVT) and added 145 buffers; SLVT then takes 7.89% of the
standard cells (``check_vt.py``, limit 28%). Hold at FF before the tree is
-19.3 ps on return bank write data. The figure rests on placement
parasitics, ideal clocks and the SRAMs' typical-only views, so it is an
estimate; the clock tree's spread (runs 5 and 7) is still open.
