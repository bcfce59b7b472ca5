Finishing-stage repair of the routed partition
==============================================

Runs ``part-final-1`` to ``part-final-3``: ``make -o part-route part-final
NUM_CORES=8`` on the routed database of ``part-route-3`` (RTL of commit
872431e), with ``flow/route/final_eco.tcl`` at the commit named for each run.
The repair is meant to clear what ``part-signoff-1`` left: one router marker,
one hold miss on ``scan_in[0]``, the scan enable's slew and four scan inputs
without a buffer. No run has reached the report and GDS steps yet, so there is
no new sign-off figure.

Why make was told to keep the route stage
-----------------------------------------

With the route stage's results copied in, make found synthesis, floorplan,
placement and the tree current, and the route stage stale. Its stamp was
written by hand after ``part-route-3`` against ``flow/route/clear_markers.tcl``
as of commit 84b4077: the stamp's digest equals the one computed with that
file, and differs with the file of commit 5fa44ce, which rewrote the marker
hook afterwards. A plain ``make part-final`` would therefore route the
partition again (about two hours). The runs pass ``-o part-route`` so that make
takes ``part-route-3``'s database as it is. That database is not the product
of the current marker hook, and the route stage stays stale until it is rerun.

The repair
----------

In one session on the fill database, with the SPEF of
``flow/route/final_extract.tcl`` read for each corner:

- Every switching input without a buffer gets a ``BUFx2`` (4 ports).
- Scan enable leaf nets whose worst load is over 280 ps are split by location,
  at most 32 loads a group, each group on a buffer of the driver's cell.
  ``repair_design`` cannot do this here, since it sees no wire on routed nets
  (``EST-0027``).
- ``repair_timing -hold`` with the HB delay cells, then a delay cell of its own
  on any scan input path still short.
- Every old cell is locked while ``detailed_placement`` places the new ones.
- Nets whose pins changed or whose cells moved lose their wires, as does the
  marker net; incremental global routing gives them guides.

The log of ``part-final-1`` (the same in the later runs)::

   [INFO FLW-0960] Buffered 4 input ports.
   [INFO FLW-0962] Scan enable net net4538: 97 loads, worst slew 410.024475 ps, split in 4.
   [INFO FLW-0962] Scan enable net net4450: 70 loads, worst slew 302.448334 ps, split in 3.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
       final |       0 |       6 |            0 |    +0.0% |   5.295 |   0.000 | u_filter.entries[9][16]$_DFFE_PP_/SI
   [INFO FLW-0964] Added 0 delay cells on scan inputs.
   total displacement          7.7 u
   max displacement            0.8 u
   [INFO FLW-0961] 8 nets lose their wires.

Hold in the session went from -23.6 to +5.3 ps (flow SDC, both corners), with
no parasitics on the new nets. Only the 17 new cells moved. Incremental global
routing alone, without an edit, changed no guide of the 44,711 nets (checked
in a scratch session).

Router
------

``part-final-1`` found the same markers as the trial before it, almost all of
them fixed::

   [INFO DRT-0199]   Number of violations = 557.
   Viol/Layer          M1     M2     M4
   Metal Spacing      265    290      1

The report named 157 nets, 125 of them among the 132 clock nets that carry the
tree's non-default rule (double spacing), each time against VSS or VDD at a
pin connection. The router judges the tree's wires, read back from the
database, by that rule and cannot mend them. The route now takes the rules off
those nets and puts them back after it. That run was stopped in its third pass.

=====================  ================  ================
Pass                   part-final-1      part-final-2
=====================  ================  ================
Pin access             5.3 min           5.3 min
0                      758 (20.5 min)    203 (9.0 min)
1                      557 (21.3 min)    2 (9.5 min)
2                      stopped           DRT-1231
=====================  ================  ================

The two markers left in ``part-final-2`` were the old M4 spacing of
``u_mem.u_bank_1.rdata[0]`` against bank 0's RAM and a recheck on a new scan
enable net. The marker net had kept its wires: the database keeps the
backslashes of escaped brackets in its names, and the script had taken them
off before it compared. The third pass then stopped::

   [ERROR DRT-1231] Pin u_drain.served\[88\]$_SDFF_PP0_/SI does not have access point

The pin's net (``_01890_``) was not touched by the repair. The retry meant to
take that net's wires off did not find the pin, for the same reason, and the
stage failed. Both lookups now use the names as the router prints them
(``part-final-3``).

Time and memory
---------------

=========================  =============  ====================
Step                       part-final-2   Note
=========================  =============  ====================
Fill copy                  0.5 min
Extraction (own session)   0.4 min
Repair up to the router    2.5 min
Router to the stop         23 min         8 threads
Whole make to the stop     26.4 min
=========================  =============  ====================

The peak resident memory was 19.6 GB in ``part-final-1`` and 17.7 GB in
``part-final-2`` (``/usr/bin/time -v`` on the make, largest process).

What was not done
-----------------

- No repaired database has reached the report, the GDS or sign-off, so the
  rows of ``signoff/pending`` keep the figures of ``part-signoff-1``.
- The slew of the split scan enable nets has not been seen with extracted
  parasitics. The final report's ``6_corners.rpt`` will show it.
- The stage stops when the router's marker report is missing: run with
  ``REPORTS_DIR`` on an empty folder, the script ended at once with
  ``couldn't open ".../5_route_drc.rpt"`` and make failed.
- ``part-final-3`` (commit a966f13) took the marker net's wires off too
  (9 nets), ended its first pass at 208 markers and its second at 2, and
  stopped on the same DRT-1231 in its third. The retry then found the pin::

     [WARNING FLW-0965] Attempt 1: no access point on u_drain.served\[88\]$_SDFF_PP0_/SI, so net _01890_ loses its wires.

  and the router started again from its first pass. One of the two markers is
  the M4 spacing of ``u_mem.u_bank_1.rdata[0]`` at 82.62 78.72 um, which came
  back after the net was routed anew, so it is likely to need more than a
  reroute. The other is a recheck on ``eco_scan_enable_net_5``. The run had not
  ended when this record was written.

Finished database
-----------------

``part-final-3`` was ended with its session. ``part-final-4`` is the same
command at commit 332b95b (``make -o part-route part-final NUM_CORES=8``,
1 h 14.6 min, 17.6 GB peak). It met the same DRT-1231, retried, and ended
its router at four markers on two nets, then wrote the report and the GDS::

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M4
   Metal Spacing        0      3
   [WARNING FLW-0967] 2 nets still have router markers.

=============================================  ==============================
Marker                                         Where
=============================================  ==============================
M4 spacing, ``u_mem.u_bank_1.rdata[0]``        against bank 0's RAM, 82.62
(three)                                        78.72 um
Recheck, ``eco_scan_enable_net_5``             M2, 52.45 59.35 um
=============================================  ==============================

The M4 marker is the one of ``part-route-3``, so a reroute does not clear it.
The pin of bank 1 lies 24 nm from bank 0's obstruction, and the fix is more
room between the two RAMs or a blockage that keeps the wire off that side.
The recheck is on one of the new scan enable nets. The flow's final report
(``6_corners.rpt``) shows setup and hold met in every corner it times. Sign-off
of this database is ``part-signoff-2``.

Sign-off of the finished database
---------------------------------

``part-signoff-2``: ``signoff run signoff/swb_part.toml --record -j 10`` on the
database of ``part-final-4``, from commit 3074fc6. When this record was
written it had not ended (mutants, power, IR, routing, levels, goals and the
record were still running). The checks it had reported::

   FAIL  electrical   13 of 14 items passed, 174 s
           fail pending/*: nothing fails under the pending row swb_part:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 178 s
           fail pending/*: nothing fails under the pending row swb_part:slack: remove the row
   PASS  corners, lvs, macros, exceptions, constrained, clocks, sdc, coverage,
         equiv, bench, drc, gatesim, rtl, placement, size, structure, design,
         crossings, grid, parasitics

The run ended at 17:37 with every other check passing and routing open on
the pending row (mutants 981 s, with two control survivors left; power
31.1 mW; IR passes)::

   figures: ... setup_slack_ns=0.1246 hold_slack_ns=0.006135 power_mw=31.122 ...
   SIGNOFF FAIL swb_part (not signed off): 23 passed; failed: slack, electrical, record; open: routing

The three failures are each only a pending row under which nothing failed any
more. ``runs/signoff.csv`` is the row that this run wrote with ``--record``.
So the repair cleared the hold miss on ``scan_in[0]``, the scan enable's slew
and the unbuffered scan inputs, and the two pending rows are removed. The
routing row stays for the four markers, and the record row is removed too.
