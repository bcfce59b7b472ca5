Top placement after the crossbar and request router changes
===========================================================

Runs ``top-place-6`` to ``top-place-11``: ``make top-place NUM_CORES=4`` with
the partition views written from the routed partition of ``part-route-3``
(one OpenROAD session for each corner). Slack is at placement with estimated
parasitics and ideal clocks, from ``flow/swb_top/report_place.tcl``. The
endpoint lists come from the same script with more endpoints.

The goal of the placement stage is a worst setup slack no worse than -56 ps.
The best run so far is ``top-place-9`` at -80.7 ps, so the goal is still
missed.

Crossbar select loop
--------------------

In ``top-place-4`` and ``top-place-5`` the worst paths were the crossbar's
one-cycle loop, from a record buffer's ``filled`` or ``pop_pending`` through
the port's eight-way select, match and pull to the port queue's pop
(-88.1 ps and -107.6 ps). Commit f1a7746 changes the RTL so that the loop
starts and ends at registers with a small load:

- each record buffer keeps its front's port and last flag in registers of
  their own, and the pull only selects between the two candidates;
- each port queue holds its head and the entry behind it in registers, with
  the head's partition kept one-hot as well, so a pop switches between two
  registers;
- the output stage's data places load whenever a pulled beat would land
  there, so the pull no longer drives 200 enables.

In ``top-place-6`` the crossbar's worst endpoint was -13.0 ps
(``u_xbar.g_part[3].entry[2][20]``), and the worst path of the level moved
to the request router::

   worst setup slack -120.3 ps (slow), total -1482.7 ps, 84 endpoints failing

   Startpoint: rd_req_valid[1] (input port clocked by core_clk)
   Endpoint: u_req_route.g_port[1].outstanding[3]$_SDFF_PN0_
                         560.0  560.0 v input external delay
      3   25.5   39.1   92.9  725.0 v place10732/Y (BUFx6f_ASAP7_75t_L)
      3   12.0  200.7  181.5  906.4 ^ _55441_/Y (NAND2x1_ASAP7_75t_R)
                               1174.5   data arrival time

The render request pins are on the east edge at x = 460 um, and the placer
put the router between x = 94 and 346 um, so the input budget's remaining
518 ps had to carry about 230 um of wire and six gates.

Request router
--------------

Commit c9cd747 gives the router a port register in front of its queue, so the
request inputs load only that register and the ready flag. This uses one
spare cycle of the latency plan (``first_record_cycles`` 10, limit 11). The
same commit replaces the 10-bit subtraction ahead of the arbitration by
registered flags of the remaining count, and writes the router's and the
crossbar's queue bodies on every push, so the late take and pop drive only the
pointers.

We also tried fences for the router, with worse results each time:

- ``top-place-7`` (f1a7746, router fenced beside the east strip): -137.0 ps,
  201 endpoints. The router's dispatch loop spread along the 113 um arm, and
  the clock enables (``u_clk_ctrl.part_hold``) now crossed the die from the
  reset synchronizer.
- ``top-place-8`` (c9cd747, the same fence): -182.9 ps, 296 endpoints. The
  crossbar's arm had moved 118 um west, and a cell of its loop was placed in
  the gap at x = 346 um.
- ``top-place-10`` (c9cd747, router fenced west of the crossbar's arm):
  -434.7 ps, 254 endpoints. The per-partition request registers
  (``u_req_route.g_part[*].request_tile``) were held in the arm, far from the
  partitions' request pins.

The fences for the router are not kept.

Best run
--------

``top-place-9`` (commit c9cd747, crossbar fences only). ``top-place-11``
repeated it at commit b76acdc, with the same report to the last digit, since
the thread count is fixed::

   top cells 55879 (taps included), 6839 um2, 20.4% of the channels
   utilization 83.5% (cells and partitions over the core)
   worst setup slack -80.7 ps (slow), total -742.7 ps, 19 endpoints failing
   worst hold slack -20.3 ps (fast), total -709.5 ps, 63 endpoints failing

The 19 failing endpoints:

==============================================  ==========  =============================
Endpoints                                       Worst (ps)  Path
==============================================  ==========  =============================
``u_xbar.g_part[7].entry[1][9]``, ``[18]``      -80.7       partition 7's ``rec_valid``
                                                            to the buffer's write enables
``u_req_route.g_port[3].tile``, ``body_write``  -51.9       port 3's dispatch loop
``_65878_/ENA`` (register clock gate)           -38.0
``u_clk_ctrl.part_enable[3]``                   -16.4
``u_xbar.g_port[1].body_read[3]``               -4.1
==============================================  ==========  =============================

The worst path starts at partition 7's record pin on its outer (south) edge,
at y = 11.9 um. Its first repair buffer stands in the east strip at
x = 450 um, the next ones in the gap at x = 340 um, and the write enables of
the buffer's head entries sit in the spine arm around x = 170 to 245 um. That
is about 260 um of wire from a pin whose clock-to-output is 158 ps. Port 3's
dispatch loop (queue head, band lookup, arbitration, take, queue load) has its
cells in the spine at x = 190 to 235 um, but its last gates and ``tile``
registers were placed at y = 287 to 343 um in the gap between partition
columns 2 and 3.

.. image:: swb_top_place_9.png

The same endpoints passed in other runs (the crossbar's write path was -13 ps
in ``top-place-6``, the dispatch loop -32 ps), so the slack of these long
paths moves by 50 to 70 ps between placements of nearly the same netlist.

A register at each record buffer's input
----------------------------------------

We tried a landing register at each record buffer's input, so that the wire
from the partition's outer record pin to the head entries starts at a
register. On the bench it gave ``first_record_cycles`` 11 (the limit) and
``out_rate_pct`` 99.98, under the goal of 100: the extra cycle lengthens the
record credit loop, and the six credits then no longer cover it. The change
was not kept, and no placement was run with it.

Clock tree on this placement
----------------------------

``top-cts-3``: ``make top-cts NUM_CORES=4`` at commit b76acdc on the placement
of ``top-place-11``, with the trunk to the partitions' root gates and the trim
of ``swb_top_cts_2.rst``. The stage took 23.6 minutes::

   [INFO FLW-0946] Took the 8 partition clock gates off the clock net and placed them at their partitions' clock pins.
   [INFO FLW-0958] Trim round 1: latest register at 1186.4 ps, 325 trim buffers added
   [INFO FLW-0952] Partition clock trunk from core_clk to 8 gates built.
   [INFO FLW-0956] Latency centres 7.5 ps apart after 27 delay buffers
   worst slack max -704.63
   worst slack min -70.31

``scripts/clock_spread.tcl`` on its database, one corner a session, with
estimated parasitics:

==============================  ==================  ==================
Group                           SS (ps)             FF (ps)
==============================  ==================  ==================
top, broadcast gate (672)       1065.7 to 1076.6    651.2 to 667.4
top, crossbar gate (4,604)      1022.7 to 1080.6    615.0 to 683.9
top, ungated (3,693)            1052.5 to 1080.7    658.8 to 726.4
partition registers             1025.6 to 1099.7    608.7 to 662.4
whole spread                    77.0 (passes)       117.7 (fails)
==============================  ==================  ==================

The tree is about 300 ps deeper than in ``top-cts-2``, and the fast corner's
spread is over the 100 ps target, since the trim balances at the slow corner
only. Setup after the tree (-704.6 ps, flow SDC) is far from closed, as in
``top-cts-2``. The stage is not run further.

What is still open
------------------

- The placement goal (-56 ps) is missed by 24.7 ps. Four different changes
  have been tried for it: the crossbar fences (``top-place-3``), the crossbar's
  registered loop (``top-place-6``), the router's port register and flags
  (``top-place-9``) and fences for the router (``top-place-7``, ``-8``,
  ``-10``). The causes left are the write path from the partitions' outer
  record pins to the head entries, and the placement of the router's dispatch
  loop.
- A register at each record buffer's input in the outer channel would cut the
  first path, for the last spare cycle of the latency plan
  (``first_record_cycles`` would be 11, at the limit). It is not done.
- Hold (-20.3 ps) is left to the tree stage, as before.
- The top's clock tree and global route have not been run on these
  placements. Global route of ``top-place-5`` did not converge
  (``swb_top_cts_2.rst``), and the crossbar needs to leave the spine for
  the routes to fit.
