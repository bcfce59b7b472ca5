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
