Partition clock tree and routing on the current RTL
===================================================

Runs ``part-route-2`` and ``part-route-3``: ``make part-route NUM_CORES=8`` in
the main checkout, on the RTL of commit 872431e (the RTL of every later commit
of this record is the same). Placement came first in the same make:

::

   === MODE func
   worst slack max 186.30
   worst slack min -15.34
   === MODE shift
   worst slack max 3978.08
   worst slack min -1.94

Synthesis gave 38,595 cells (8,220 um2), and the placed partition sits at 58%
of the core.

Hold repair after the tree
--------------------------

``part-route-2`` stopped in the tree stage. The tree itself was sound: at the
slow corner the 9,662 flops are clocked between 346 and 399 ps, 8,273 of them
between 360 and 380 ps. Before repair, 8,270 endpoints were under the 10 ps
hold margin, most of them scan inputs fed straight from the previous flop of
their chain, the rest the RAM write data (50 ps of library hold) and the
broadcast inputs::

   [INFO RSZ-0046] Found 8270 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -56.338 | -44577.008 | bc_cols_q[2]$_DFFE_PP_/D
       final |       0 |    8037 |            0 |    +6.3% | -39.900 | -6818.193 | u_mem.u_pool.u_ram/wd_in[74]
   [ERROR RSZ-0060] Max buffer count reached.

The platform bars every ``xp`` cell, so the repair had only plain buffers,
each a few picoseconds of delay. On the stage's snapshot before repair
(``CTS_SNAPSHOTS``), the same repair with the HB delay cells freed fixed every
endpoint to the margin with 6,701 ``HB4xp67`` cells, and with a 6 ps margin it
still took 6,076. The tree hook now frees ``HB1xp67`` to ``HB4xp67`` for its
own repair and raises the buffer limit to 30% of the cells.

``part-route-3`` then repaired hold with 6,681 delay cells (+7.3% of the area)
and ended the tree stage at +1.2 ps setup and +9.8 ps hold, both corners
loaded, placement parasitics.

Global and detailed route
-------------------------

Global routing, with M2 and M3 reduced to 0.5 and 0.35, had no overflow::

   M2              199885         91444           45.75%             0 /  0 /  0
   M3              378167        181708           48.05%             0 /  0 /  0
   M4              346554         85003           24.53%             0 /  0 /  0
   M5              364800         61317           16.81%             0 /  0 /  0
   M6              259394          6553            2.53%             0 /  0 /  0

Its repair fixed 20 setup endpoints (to +3.5 ps) and added 183 hold buffers.
With fill and decaps left out of the router's way, detailed routing converged
where ``part-route-1`` did not:

=========  ==============  ==============
Pass       part-route-1    part-route-3
=========  ==============  ==============
0          15,510          12,836
1          11,480 (half)   1,490
2          --              1,056
3          --              18
17 to 64   --              1
=========  ==============  ==============

The router took 118 minutes at 8 threads, and the whole make 139 minutes. Its
last marker never cleared::

   violation type: Metal Spacing
      srcs: inst:u_mem.u_bank_0.u_ram net:u_mem.u_bank_1.rdata\[0\]
      bbox = (82.6200, 78.7200) - (82.6440, 78.7680) on Layer M4

The fill step after it stopped at once (``DPL-0050 No fillers found for
LVTN``). A ``FILL_CELLS`` in the design configuration replaces the platform's
list for the first Vt, while the platform still appends its decaps for the
other two. The filler list now goes on make's command line, plain filler in
every Vt. Routed utilization is 65% (10,062 um2).

Marker repair
-------------

``flow/route/clear_markers.tcl`` reroutes the nets of every marker that the
router leaves, with every other wire held. It is the stage's
``POST_DETAIL_ROUTE_TCL`` from now on. For this run it was sourced in a
session of its own on the saved ``5_2_route.odb``, since the stage's own
session had ended, and the fill step and the stage's copy were then run
alone. The route stage's stamp was written afterwards, so that make takes this
database as the route stage's result.

A first form of the hook also redid global routing incrementally around the
marker net. Run in a session of its own on the saved database, its router
found 244 new markers by 30% of its first pass and 494 by 80%, and it was
stopped. The hook now only takes the marker nets' wires off and routes them
again on their own guides. That form has not been run to its end yet.

For this run the route stage's result is therefore the router's own database
with its one marker. The fill step and the stage's copy were run alone with
the new filler list, and the route stage's stamp was written by hand, so that
the finishing stage and sign-off read that database.

First sign-off of the partition
-------------------------------

``make part-final NUM_CORES=4`` took 5.5 minutes (extraction, reports, GDS).
``signoff run signoff/swb_part.toml`` on it (run ``part-signoff-1``, 25
minutes) gave these figures:

=============================  =========================  ==============
Figure                         part-signoff-1             Limit
=============================  =========================  ==============
Setup, func, SS                +124.4 ps                  >= 0
Setup, shift, SS               +3,926 ps                  >= 0
Hold, worst of both modes      -21.9 ps (SS), -7.5 (FF)   >= 0
Clock skew at the flops        55.6 ps                    --
Port skew                      21.1 ps                    --
Clock slew                     53.2 ps                    60 ps
Static IR drop                 0.37%                      0.8%
Power (workload)               31.1 mW, 21.8 of it RAMs   --
Router markers                 1                          0
DRC (kit deck, 36 windows)     0                          0
Utilization (routed)           65.2%                      --
Cells (logic, placed)          34,938, 44,881             --
Line and branch coverage       99.4%, 98.9%               90%
=============================  =========================  ==============

Gate simulation of the final netlist, equivalence, RTL against netlist,
crossings, LVS by trace, macros, grid, antennas, parasitics, corners, clocks,
constraints and exceptions all pass. Mutants pass at the partition too (all
caught over all modules, 85% in control logic). Three control survivors are
left: ``u_lane.busy`` with its ``entry_valid || span_valid`` term stuck at 0,
the append's ``w_we`` condition ``!(next_tail[6] && offset[0])`` stuck at 1,
and the lane's row-split step condition stuck at 1. No test kills them yet.

The misses:

- ``slack``: ``scan_in[0]`` drives the SI pin of ``u_filter.entries[15][14]``
  straight, 21.9 ps short of hold at SS in both modes.
- ``electrical``: the scan enable reaches the clock gates' SE pins at 410 ps
  (SS), over the 320 ps limit, 54 pins in all; and ``scan_in[0]``, ``[4]``,
  ``[7]`` and ``[9]`` meet flops with no buffer. Timing repair in the tree and
  route stages removed four buffers (``RSZ-0059``), and these are the four.
- ``routing``: the router's marker above.
- ``structure``: ``test_mode`` is read by nothing in the partition. It is now
  listed under ``[[allow]]`` with its reason. That has not been re-run.
- ``record``: no row in ``runs/signoff.csv`` yet.

Each of the first three is the subject of the finishing stage's repair below.

Finishing-stage repair
----------------------

``flow/route/final_eco.tcl`` runs between the finishing stage's fill copy and
its report, on the routed database, with parasitics from
``flow/route/final_extract.tcl``. It buffers every switching input port whose
net meets anything but one buffer or delay cell, repairs slew and hold with the
delay cells freed, legalizes, takes the wires off every net whose pins changed
or whose cells moved and off the marker nets, and routes them again.

The attempts so far, each on a copy of this run's ``6_1_fill.odb`` at 8 to 10
threads:

- ``insert_buffer`` crashed (signal 11) on nets driven by a port, both with
  ``-net`` and with ``-load_pins``. The buffers are now made in the database.
- The first working port test counted only ``BUF`` cells as a port's buffer
  and buffered 143 ports, where sign-off had named four. Hold repair had put
  ``HB`` delay cells on the others, and these count too.
- Extraction in the same session dropped the router's patches from the
  database, and the router then counted 497,308 markers in its first pass.
  Extraction now runs in a session of its own.
- With all three fixed, the repair buffered 4 ports, found 2 slew and 6 hold
  violations, and took the wires off 41 nets. ``repair_design`` did not see the
  scan enable's 410 ps even with a 290 ps limit set for the session, so that
  miss is unlikely to clear this way. Its router ended its first pass at 816
  markers and was at 619 by 80% of its second, 45 minutes in at 10 threads,
  when work stopped. No repaired database has reached sign-off.

What was not done
-----------------

- No database repaired by the finishing stage has been signed off, so the
  figures above are the router's own database with its marker.
- The marker hook and the finishing stage have only run in sessions of their
  own, never inside make.
- The top has not been placed on this partition's views yet.
- Flat timing waits for the top. The scan shift simulation (``make
  scan-part``) passed on this run's ``6_final.odb``: 24 chains, 9,662 flops,
  longest 403, every output following its input after exactly its length. The
  idle power check ran with this partition and the placed top (run
  ``checks-1``).

.. image:: swb_part_route_3.png
   :width: 250
