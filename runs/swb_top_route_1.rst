Top first full pass: routing over the partitions, the flow's scan enable, the trim band
=======================================================================================

Runs: probe ``top-grt-17`` (scratch), ``top-place-27``, ``top-cts-13`` and
``top-grt-18`` in the build folder, 8 threads, commits ``f75d2bf`` to
``80c8901``. Partition views from the finished partition that
``part-signoff-4`` signed off.

Routing over the partitions
---------------------------

The partition's view obstructed M1 to M6 over its whole outline, so the top
had no horizontal layer over the partitions (M7 runs vertically) and every
horizontal top wire shared the three 12 um channels. A view written from the
finished partition with M1 to M5 obstructed and M6 left to
``write_abstract_lef`` keeps 237 merged M6 rectangles, 24.3% of the outline's
area (supply straps 12.4%). Counting the M6 tracks of the platform's grid
(pitch 64 nm) that no rectangle, widened by one spacing, touches anywhere
across the partition's width: 1,179 of 2,489 are free from edge to edge
(scratch count over the view's OBS rectangles; the count is not a project
script).

The view now carries those M6 shapes (``flow/abstract/write_lef.tcl``). The
same placement (``top-place-22``'s flow, the new view) was probed as before,
by a global route of the placed database alone with the flow's layer settings
and 10 extra iterations:

==========  ====================  ===========  ==========  =====================
Probe       View                  M6 capacity  Overflow    Spine M2 / M4 / M6
==========  ====================  ===========  ==========  =====================
top-grt-13  M1 to M6 obstructed   640,037      43,404      94.3 / 91.4 / 85.6%
top-grt-17  M6 as routed          1,419,380    6,179       90.9 / 87.3 / 79.5%
==========  ====================  ===========  ==========  =====================

The probe's final report::

   M2   618866  202417  32.71%  3 / 1 / 119
   M3   936983  351402  37.50%  0 / 4 / 283
   M4   939001  257735  27.45%  6 / 1 / 293
   M5   847102  243169  28.71%  0 / 6 / 316
   M6  1419380  158611  11.17%  4 / 1 / 843
   M7  2113955  108204   5.12%  2 / 8 / 4325
   Total 6875287 1321538 19.22% 15 / 21 / 6179

What was left lay mostly on M7 where the spine crosses the second and
third gaps (the band map and router fences, the crossbar control and the
partitions' request pins). The first probe run with the new LEF showed no
change, because the top's synthesis database had read the old LEF and the
later stages take the partition master from it; the synthesis stage now
reruns when the LEF changes.

The flow's scan enable
----------------------

Timed again, every one of the twenty worst setup paths of ``top-cts-12``
(-776.7 ps, flow SDC) ran from ``scan_en`` through its tree of about 15
buffers to an SE pin, for example::

   444.40 1538.20 v input external delay
    25.86 1564.06 v scan_en (in)
   ...
    24.19 2015.60 v u_clk_ctrl.u_xbar_icg.u_icg/SE (ICGx1_ASAP7_75t_R)
   -745.59   slack (VIOLATED)

The flow's own mode leaves ``scan_en`` free so that shift paths get hold
repair, but it timed it at the mission period, and the post-tree repair
spent itself there (11,167 failing endpoints). No sign-off mode has these
paths at that period: func holds ``scan_en`` at 0 and shift runs at 10 ns.
The flow mode now bounds paths from ``scan_en`` by the 6 ns that shift
leaves (``set_max_delay``, flow mode only); hold is unchanged. In func mode
the worst path of ``top-cts-12`` was a crossbar pop to its record buffer
enables, -586.0 ps.

The trim band
-------------

``top-cts-12`` trimmed every subtree to within 10 ps of the latest register,
and each round's latest register rose (870.4 to 1,104.1 ps over eight
rounds) as trimmed chains became the latest once legalized: about 7,900 trim
buffers. Subtrees are now raised only to within ``TOP_TRIM_TOLERANCE`` =
40 ps of the latest register. ``top-cts-13`` (log lines ``FLW-0958``)::

   Trim round 1: latest register at 891.1 ps, 2844 trim buffers added
   Trim round 2: latest register at 874.4 ps, 511 trim buffers added
   Trim round 3: latest register at 874.3 ps, 90 trim buffers added
   Trim round 4: latest register at 874.3 ps, 18 trim buffers added
   Top registers 832.0 to 878.5 ps, partition pins 609.7 to 611.3 ps,
   their registers 827.0 to 896.8 ps
   Latency centres -6.7 ps apart after 0 delay buffers

So the top's and the partitions' registers span 832.0 to 896.8 ps at SS by
the tree step's own estimate (placement parasitics, the view's clock tree
path), 64.8 ps.

Tree and repair (top-cts-13)
----------------------------

==========================  ==================  ==================
Figure (flow SDC)           top-cts-12          top-cts-13
==========================  ==================  ==================
Setup WNS                   -776.7 ps           -233.1 ps
Setup TNS                   -3,447,453 ps       -57,218 ps
Hold WNS                    -90.3 ps            +15.0 ps
Trim buffers                about 7,900         3,473
Local clock buffers         3,804               3,709
Hold buffers                1,626               8,329
==========================  ==================  ==================

The post-tree repair found 2,563 failing setup endpoints and 10,478 failing
hold endpoints, and inserted 7,847 hold buffers, then 482 more after the
second trim. The worst setup paths at placement (``top-place-27``, -450.5
ps) and after the tree are the crossbar's record buffer enables: for example
``u_xbar.g_part[2].pop_pending`` reaches entry enables in all sixteen record
slices, which are fenced in the third gap, the east strip and the north and
south channels over the third and fourth columns, through about 15 buffers
and two AO21 gates at up to 255 ps of slew.

Global route (top-grt-18 to -21)
--------------------------------

``top-grt-18`` ran 30 extra iterations on ``top-cts-13``. Its capped
reports listed 2,167 horizontal and 14,090 vertical tracks of overflow at
the 5th extra iteration, 1,688 and 13,380 at the 10th and 1,983 and 11,671
at the 15th, with iterations taking up to four minutes; it was stopped at
the 19th, and the stage now runs 10 extra iterations and goes on with the
overflow left (``-allow_congestion``). ``top-grt-19`` then showed that with
congestion left the router drops the tree builder's non-default rule from
one clock root net at a time and runs all its extra iterations again for
each (``GRT-0273``; ten such nets); it was stopped after the second. The
stage's new PRE hook clears those rules (``FLW-0983``). ``top-grt-20`` was
stopped after three minutes, because the flow's incremental routes after
repair call ``global_route`` without the stage's arguments and would have
stopped on the overflow; the hook now adds ``-allow_congestion`` to every
call in the stage.

``top-grt-21`` (commit ``fd365be``), final report of the first route::

   M2    618590  217903  35.23%  2 / 0 / 149
   M3    936983  351735  37.54%  0 / 6 / 253
   M4    939001  296285  31.55%  6 / 1 / 1329
   M5    847102  283428  33.46%  1 / 5 / 2469
   M6   1419380  213091  15.01%  4 / 1 / 1279
   M7   2113955  211184   9.99%  1 / 8 / 12459
   Total 6875011 1573626 22.89% 14 / 21 / 17938

The vertical overflow (12,627 tracks in the final congestion report) lay
over the third and fourth partition columns (x = 280 to 400 um, all
heights), where the crossbar's record slices in the north and south
channels and the east strip exchange enables and data with its control in
the third gap, and in the second gap at the spine (x = 200 to 240 um,
y = 120 to 180 um, 1,312 tracks), where the band map and router cross. Over
a partition the only vertical layer is M7. The nets most often listed were
local clock buffers (``clk_local_2639`` in 79 gcells) and repair buffers.
Setup at global route before the stage's repair was -287.7 ps (977
endpoints, the worst a clock gate enable).

The stage's setup repair after ``top-grt-21``'s route ran 40 minutes on
977 endpoints without moving the worst slack (-287.7 ps to -287.8 ps), and
was stopped; the first pass skips that repair (``SKIP_INCREMENTAL_REPAIR``).
``top-grt-22`` then routed again (17 minutes for 10 extra iterations,
60,541 nets) and stopped in its last step::

   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   Estimate parasitics...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The kit has no antenna diode cell, and with overflow left the antenna
repair left no global route behind it, so the stage now skips it
(``SKIP_ANTENNA_REPAIR``). ``top-grt-23`` (commit ``3a23343``) finished
the stage and wrote its database, with the same 17,938 tracks of overflow
as ``top-grt-21``; no detailed route was started in this session.

Not done in this pass
---------------------

No top detailed route, GDS or sign-off run yet; the detailed route is set to
stop after its third iteration. Flat timing, the top's scan shift and the
target checks on a final top database wait for it. The timing repair after
global route is skipped, so the route starts from the tree's timing.

What the misses need next
-------------------------

- Vertical overflow on M7 over the third and fourth columns: the crossbar's
  slices in the north and south channels exchange enables and data with its
  control in the third gap across a partition's height. Keeping each
  slice's enables local (a register stage a slice) or moving the outer
  slices into the east strip and the third gap would shorten those runs;
  neither was tried.
- Setup: the crossbar's record buffer enables fan out to all sixteen slices
  (-450.5 ps at placement, -233.1 ps after the tree), and clock gate enables
  lose the depth of the tree below their gate.
- The partition's own flow SDC also times ``scan_en`` and ``test_mode`` at
  the mission period in the flow's mode. Its repair buffered those trees for
  1.1 ns, which adds to the partition's 64.7% utilization; a partition
  rebuild with the same bound was not run.
- The partition's view now leaves its M6 open where the routed partition has
  no shapes, so any partition change that adds M6 wires (the kit update's
  ECO too) needs a new view and the top's routes over it checked again.
