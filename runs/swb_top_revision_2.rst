Revised top, first detailed route and finish
============================================

Runs: ``top-route-5`` (detailed route of ``top-grt-32``, commit
``435e01e``'s flow, 8 threads), ``top-final-4`` (the finishing stage with
the scripted repair ECO of commit ``77ee95e``, stopped) and ``top-final-5``
(the flow's plain finishing steps on the same routed database, in a build of
its own), then sign-off and the project's checks on ``top-final-5``. The
partition views are those of ``part-final-6``.

Detailed route
--------------

Global route left 1,730 tracks of overflow (runs/swb_top_revision_1.rst,
top-grt-32), at the ends of gap 3. The route was started on it under the
rule that a target missed by three well-founded attempts stays open and the
rest goes on: top-grt-29 and top-grt-30 moved the partition queues, and the
wire budget explains why neither could help (about 520 nets enter the row
select through the channel's 9.7 um between two partitions' corners).

The router's violations after each iteration (``DRT-0199``)::

   22838 4184 3259 417 230 142 112 85 75 77 74 73 73

The route stops after iteration 12 (``DETAILED_ROUTE_END_ITERATION``), so
73 violations stand in ``5_route.odb``. It took 1 h 45 min (peak 17.7 GB),
against 2 h 36 min and 160 markers for the second pass's route of 24,013
tracks of overflow (top-route-3).

Finishing
---------

``top-final-4`` ran the top's new finishing stage: fill, extraction, and
``flow/route/final_eco.tcl`` as the partition runs it. Its log, on the
routed and extracted database::

   worst slack max -132.24
   worst slack min -42.31
   [INFO FLW-0960] Buffered 2 input ports.
   [INFO FLW-0963] Added 0 scan enable buffers.
   [INFO RSZ-0046] Found 59 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   worst slack min 5.06
   [INFO FLW-0961] 87 nets lose their wires.

Its detailed route then found 1,099 violations after its first iteration on
the whole top (the partition's ECO routes touch a small block), and the run
was stopped, since it would not have ended in the time left for sign-off.
``top-final-5`` took the flow's own steps (fill, report, GDS) on the routed
database instead, so its hold and markers are as the route left them.

Flow figures of top-final-5 (final report, routed and extracted, each corner
read with its own SPEF):

=======================  ==================================================
Figure                   top-final-5
=======================  ==================================================
Setup, SS                -132.24 ps, total -9,719 ps
Hold, FF                 -42.31 ps (-23.48 ps at SS)
Worst setup path         ``u_xbar.u_row_sel_0.pull_select[1]`` to
                         ``u_xbar.u_part_queue_0_0.count[1]``: launch clock
                         723.3 ps, capture clock 566.0 ps, and two cells at
                         234 and 314 ps of slew in gap 3's north end
Slew over the limit      29 pins at SS, worst 380.8 ps against 320 ps
Router violations        73 (top-route-5)
=======================  ==================================================

The placement parasitics of the tree stage put the top's registers at 614.1
to 718.8 ps; on the routed parasitics the partition queue of row 0 is clocked
at 566 ps and the row select at 723 ps, so the tree's balance does not hold
once the congested ends of gap 3 are routed.

Supply pins of the tree's cells
-------------------------------

Sign-off's grid check (``top-signoff-4``) failed one item::

   610 supply pins are on no net of their kind (global_connect ties cells
   that were added late): clk_leaf_delay_23/VDD, clk_leaf_delay_23/VSS, ...

and its ``ir`` check could not count those cells' current. The tree
stage's own cells (trunk, taps, tap and leaf delays, balancing loads, 305 in
all) are dont_touch, and ``global_connect`` skips dont_touch cells
(``ODB-0383`` in every tree log since the revision). The tree stage now puts
each such cell on VDD and VSS when it makes it (commit ``6b0b2cb``), and
``flow/swb_top/connect_clock_supplies.tcl`` mended top-final-5's database
(``[INFO FLW-0918] 610 supply pins put on VDD and VSS.``); the GDS needs no
change, since the cells sit on the rails. The grid and ir checks were run
again on the mended database (``top-signoff-5``, below).

Sign-off (top-signoff-4)
------------------------

``signoff run signoff/swb_top.toml --only lock,size,structure,crossings,
placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,power,ir,goals`` on top-final-5 (before
the mend), in 19 minutes at 6 cores. Verdict ``SIGNOFF FAIL``: passed lock,
size, structure, crossings, placement, macros, corners, parasitics, power,
sdc, constrained, exceptions; failed grid (above), ir (could not run, above)
and goals (the bench figures, which this run left out with the bench);
open on their pending rows routing, lvs, slack, clocks and electrical. DRC,
the bench, gate-level simulation, equivalence and the RTL match did not run.

=============================  ============================  ====================
Figure                         top-signoff-4 (revised top)   top-signoff-3 (second
                                                             pass)
=============================  ============================  ====================
Setup, SS, func                -132.2 ps (258 of 24,136)     -264.2 ps
Outputs, SS, func              -39.8 ps (4 of 526,           -538.5 ps
                               ``rd_req_ready`` from the
                               reset synchronizer)
Hold, FF / SS                  -42.3 ps (6) / -23.5 ps (3)   -236.5 / -185.3 ps
Shift mode, setup / hold       +701.5 / -23.5 ps at SS       --
Clock slew, TT                 100.5 ps (58 pins over 60)    181 ps
Port skew                      41.6 ps                       270 ps
Slew over the limit, SS        1,304 pins (worst 0.774 ns)   1,373 pins
Router violations              73; 35 shorts to the rails    160 markers
                               on M3 and M6
LVS                            2 shorts (VDD, VSS)           7 shorts
Top power, workload            22.49 mW (clock 10.97 mW)     --
Wire length                    709,179 um                    --
=============================  ============================  ====================

The hold misses are scan links (``u_clk_ctrl.u_part_gate_1.hold[3]`` to
``u_bcast.credit_count[8]``'s scan input): the partition gates' registers
are clocked on the trunk before their gates, at 330 ps, and their chain
neighbours behind the broadcast gates at about 650 ps.

Flat timing (flat-5)
--------------------

``make flat-timing`` on top-final-5 with eight copies of part-final-6, both
levels' SPEFs::

   FAIL  flat setup (slow, func, SPEF parasitics): worst slack -132.2 ps, total negative slack -9503.7 ps
   FAIL  flat skew (slow, SPEF parasitics): 401.0 ps, limit 100 ps, over 88464 core_clk registers,
         latency 329.7 ps (u_clk_ctrl.u_part_gate_3.hold[2]$_SDFFE_PP0P_/CLK) to 730.7 ps
         (u_xbar.u_rec_data_3.place[1][1]$_DFFE_PP_/CLK)
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -42.3 ps, total negative slack -468.4 ps
   FAIL  flat skew (fast, SPEF parasitics): 231.5 ps, limit 100 ps, ...

The earliest registers are the root gates' enable registers, which the
specification clocks before their gates so that each enable is launched a
cycle ahead; the tree stage's segment report does not include them, which
is why it read 104.7 ps where flat timing reads 401.0 ps. Against the
second pass (flat-4): setup -566.6 ps, hold -241.4 ps, skew 374.6 ps at SS.

Project checks (checks-7, scan-top-4)
-------------------------------------

``make checks`` on top-final-5 and part-final-6: SLVT share passes (top
4.25% of logic cells, whole design 4.68%), the partition's floorplan passes
(54.1%), the top's channels pass (11.664 to 11.880 um), scan passes (218
chains, 11,377 top scan flops all on a chain, longest 465 flops). The idle
power check could not build its bench: the bench's scan ports take their
width from the package since the revision, and the check did not compile
the package (fixed in commit ``e7388a2``). ``make scan-top`` on top-final-5
shifts through all 218 chains (below).

Grid and IR on the mended database (top-signoff-5)
--------------------------------------------------

``signoff run signoff/swb_top.toml --only grid,ir`` on top-final-5 after the
mend: grid passes (7 of 7), and the static drop is 1.90% on VDD (13.3 mV)
and 1.41% on VSS against 2.2%, fed at each rail's 21 M9 pin shapes.

Scan shift (scan-top-4)
-----------------------

``make scan-top`` on top-final-5 and part-final-6::

   PASS  scan_shift: 218 chains, 88673 flops, longest 465; each output unknown
         until its length, then 34715 bits matched over 565 edges
