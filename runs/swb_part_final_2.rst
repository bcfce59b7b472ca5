Partition rebuilt with a gap between the banks
==============================================

Runs ``part-route-4`` (floorplan to detailed route), ``part-final-5``
(finishing stage) and ``part-signoff-3`` (recorded sign-off), all on the RTL
of commit 872431e and the flow files of commit 559d2dc. Synthesis was not
rerun: its stamp and results were taken from the main build, and make reported
``synth: inputs unchanged``. Every stage ran with ``NUM_CORES=8``.

Cause
-----

The two ``fakeram_256x64`` banks were stacked flush on the east edge. Bank 1's
``rd_out[0]`` is an M4 pin 0.048 to 0.072 um above its bottom edge, so its wire
ran 24 nm from bank 0's M4 obstruction, which covers the whole macro. Every
route since ``part-route-3`` ended on the same marker, and ``part-final-4``
still had three of them on that net::

   violation type: Metal Spacing
      srcs: inst:u_mem.u_bank_0.u_ram net:u_mem.u_bank_1.rdata\[0\]
      bbox = (82.6200, 78.7200) - (82.6440, 78.7680) on Layer M4

Fix
---

The banks are now placed ``BANK_GAP`` (2.16 um) apart, one step of the macro
origin grid, so bank 1's pins stay on the M4 tracks. Bank 0 stays level with
the pool at 36.72 um. A stack centred on the pool would start at 35.64 um,
half a grid step off, so exact centring is not possible and we kept bank 0's
position and its pins as they were. The macro step of ``part-route-4``
placed them so::

   [INFO MPL-0035] Macro u_mem.u_bank_0.u_ram placed. Bounding box (82.620um, 36.720um), (99.340um, 78.720um). Orientation R0
   [INFO MPL-0035] Macro u_mem.u_bank_1.u_ram placed. Bounding box (82.620um, 80.880um), (99.340um, 122.880um). Orientation R0

The macro script stops with ``FLW-0904`` when the gap is off the grid. We saw
it do so with a gap of 1.0 um in a scratch OpenROAD run on the main build's
floorplan.

We checked that the rest of the floorplan agrees with the new position:

- The rows stop 1 um clear of each macro, so no row piece is left in the gap
  (582 rows, as before). Bank 1 now cuts eight more rows at its top (327
  against 319), and the tap count rose from 1,013 to 1,015.
- The power grid inserted the same three RAM grids with the same 109
  ``PDN-0110`` warnings as before, all on the pool's east edge (x 17.712 um).
- Pins and the outline were not touched, and the floorplan check's pin sides
  pass.
- The floorplan check now holds the bank gap to ``BANK_GAP``. On the flush
  stack of the main build's ``3_place.odb`` it fails as it should::

     FAIL  banks stacked: x 82.62 and 82.62 um, gap 0.00 um (settings 2.16)

  and on this run's placement it passes with ``gap 2.16 um``.

Placement and tree
------------------

Placement ended at +69.9 ps setup and -14.5 ps hold (flow SDC, where
``scan_en`` is free and its path is the worst), against +139.2 and -15.3 ps in
the same report of ``part-route-3``. Utilization after placement was 57.4%.
The tree stage took 3.2 minutes and ended at +0.5 ps setup and +9.8 ps hold,
both corners loaded, with placement parasitics and 7.3% more area from the
delay cells, as in ``part-route-3``.

Routing
-------

Global routing had no overflow, and its repair added 156 hold buffers::

   M2              199902         91591           45.82%             0 /  0 /  0
   M3              377931        181139           47.93%             0 /  0 /  0
   M4              346350         85151           24.59%             0 /  0 /  0
   Total          1548233        425516           27.48%             0 /  0 /  0

The detailed router cleared every marker in its seventh pass, and the marker
hook had nothing left to do::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0952] Marker repair done, 0 marker nets left.

=======  ==============  ==============
Pass     part-route-3    part-route-4
=======  ==============  ==============
0        12,836          12,601
1        1,490           1,654
2        1,056           1,137
3        18              18
4 to 5   3               2
6        3               0
7 to 64  1               --
=======  ==============  ==============

Finishing stage
---------------

The repair was the same in kind as in ``part-final-4``. The finishing router
ended at no marker in its third pass, with no ``DRT-1231`` stop::

   [INFO FLW-0960] Buffered 5 input ports.
   [INFO FLW-0962] Scan enable net net4513: 51 loads, worst slew 344.640411 ps, split in 2.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0961] 8 nets lose their wires.
   [INFO DRT-0199]   Number of violations = 171.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Both router reports (``5_route_drc.rpt`` and the stage's ``eco_drc.rpt``) are
empty. The flow's final report gives +16.5 ps setup at the slow corner (flow
SDC) and +5.0 ps hold at the fast corner, with no slew, capacitance or fanout
violator.

Sign-off
--------

``signoff run signoff/swb_part.toml --record -j 8`` on this database, after
``make top-abstract NUM_CORES=8`` had written the partition views, took 19
minutes::

   PASS  routing      6 of 6 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1018 s
   SIGNOFF PASS swb_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The ``swb_part:routing`` row was removed from ``signoff/pending`` before this
run, and ``runs/signoff.csv`` is the row that the run wrote.

======================  =====================  =====================
Figure                  part-signoff-2         part-signoff-3
                        (part-final-4)         (part-final-5)
======================  =====================  =====================
Setup, func, SS         +124.6 ps              +64.7 ps
Hold, func, FF          +6.1 ps                +5.0 ps
Hold, func, SS          +18.2 ps               +22.8 ps
Setup, shift, SS        +3,926 ps              +3,798 ps
Clock skew at flops     55.3 ps                49.9 ps
Power (workload)        31.12 mW               31.18 mW
Static IR drop          0.37%                  0.37%
Router markers          4 on 2 nets (router),  0
                        1 (sign-off)
Kit deck DRC            0                      0
Utilization (routed)    65.2%                  65.2%
Placed cells            44,898                 44,854
Cell area               7,191.2 um2            7,189.6 um2
Wire length             243,974 um             243,565 um
Verdict                 FAIL, routing open     PASS
======================  =====================  =====================

The worst setup path moved from inside the append logic to the request
input: ``rq_valid`` reaches a clock gate's enable through a hold delay cell
(``hold11488``, ``HB4xp67``, 170 ps at SS) ahead of its input buffer, which
leaves +64.7 ps of the port's 0.611 ns budget.

Time and memory
---------------

=====================  ================================  ======================
Step                   Before                            This run
=====================  ================================  ======================
Floorplan, placement   15.4 min (part-route-3) 10.6 min
Tree                   4.4 min                           3.2 min
Global route           9.6 min                           8.3 min
Detailed route         124.5 min                         98.8 min
Finishing stage        74.6 min (part-final-4) 27.3 min
Peak memory            17.6 GB                           17.8 GB
=====================  ================================  ======================

Times are the stage logs' own, or ``/usr/bin/time -v`` on each make. The
machine also ran a top-level job at the same time.

What was not run
----------------

- ``make scan-part`` passed on ``6_final.odb`` (24 chains, 9,662 flops,
  longest 403, every output following its input after exactly its length).
- ``make checks`` and flat timing were not run on this database. The
  floorplan check alone was run on ``6_final.odb``, and it still fails on
  utilization (64.7%, with the band at 50 to 62%), as listed in
  ``signoff/pending``.
- The top was not placed again on the new partition views.

.. image:: swb_part_final_2.png
   :width: 250
