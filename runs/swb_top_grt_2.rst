Top global route: buffer chains and the channels
=================================================

The top still does not route, but the global route overflow of its
placement alone is now about a quarter of what it was. The build folder was lost between sessions, so the
partition was rebuilt first from the committed files (``make part-final
NUM_CORES=8``, then ``signoff run signoff/swb_part.toml --record -j 4``, run
``part-signoff-4``). It gave ``SIGNOFF PASS`` with the same figures as
``part-signoff-3``: setup +64.7 ps, hold +5.0 ps, 31.18 mW, IR drop 0.366%,
no router violations, 38,592 synthesized and 44,854 placed cells.

How the placements were judged
------------------------------

A full top run takes about an hour to reach global route, most of it in the
tree. Each placement here was judged by a scratch global route of the placed
database alone, with the flow's layer settings (``flow/swb_top/fastroute.tcl``),
``global_route -allow_congestion -congestion_iterations 10``, and the flow's
channel report (``flow/swb_top/report_channels.tcl``). These probes have no
clock tree and no hold buffers, so they are a lower bound on the flow's
overflow. They are named ``top-grt-7`` onwards. Runs up to ``top-place-21``
use partition views written from the partition's tree database
(``ABSTRACT_DB=.../4_cts.odb``), the later ones the finished partition's.

Cause
-----

The probe of the unchanged flow (``top-place-16``, ``top-grt-7``) overflowed
by 157,980 tracks, and most of it lay over the partitions of the second and
third columns, where the partitions block M1 to M6::

   M2  618818  387061  62.55%  9 / 1 / 77729
   M4  939001  442243  47.10%  8 / 2 / 47677
   Total                               157980

The spine was full (M2 100.9%, M4 99.5%, M6 96.5%), the north and south
channels at 74 to 93%, and 1,424 nets crossed a vertical line through the middle of the
second column. Most were buffer chains that ran back and forth. The record
bit ``u_part_2:rec_data[24]`` (pin at x = 306 um) went through buffers at
x = 301, 221, 131, 176, 233, 338, 383 and 457 um before reaching its entry.
Timing-driven placement kept its buffers from an early iteration, and in a
12 um channel the density term keeps cells from passing each other, so the
chains could not straighten. Two further causes showed once the chains were
gone:

- The resize step places repair buffers on the straight line between pins.
  Over a partition the legalizer moves them sideways into the nearest gap,
  and the wire between two buffers in neighbouring gaps has no horizontal
  track at its height.
- The band map and the request router, fenced one gap apart, exchanged 114
  bits across the second column, and the render request pins entered the
  east strip up to 70 um from the spine.

Changes and probes
------------------

==============  ==================================================  ==========  ==========  ================
Probe           Placement                                           Setup (ps)  Overflow    Spine M2/M4/M6
==============  ==================================================  ==========  ==========  ================
top-grt-7       top-place-16, the flow of commit 21a9d7c            --          157,980     101 / 100 / 97%
top-grt-8       top-place-17, placer buffers dropped, band map      -365.8      69,247      93 / 89 / 83%
                and router in one fence in the second gap
top-grt-9       top-place-18, band map above and router below the   -384.1      66,152      94 / 90 / 83%
                spine, each as tall as it needs at 45%
top-grt-10      top-place-19, both fences off the spine crossing,   -368.4      59,459      92 / 88 / 82%
                request pins at the spine
top-grt-11      top-place-20, buffers over partitions moved to the  --          53,449      95 / 93 / 85%
                nearer channel
top-grt-12      top-place-21, moved toward their chain's source     --          43,309      95 / 91 / 84%
top-grt-13      top-place-22, as 21 on the finished partition's     -398.8      43,404      --
                views (commit 6320c10)
top-grt-14      top-place-23, band map and router in the north and  -476.7      36,142      94 / 91 / 80%
                south channels over the first two columns
top-grt-15      top-place-24, as 23, crossbar control at 35%, and   -755.1      35,683      93 / 90 / 81%
                buffers with a load beside the row moved sideways
==============  ==================================================  ==========  ==========  ================

Setup is the worst slack at placement (slow corner, ideal clocks,
``report_place.tcl``); ``top-place-16``, ``-20`` and ``-21`` were not
reported, and the spine figures of ``top-grt-13`` were not read. ``top-place-20`` and ``-21`` legalize the resized database of
``top-place-19`` again with the new step. Nets across the middle of the
second column fell from 1,424 (``top-place-16``) to 485 (``top-place-17``).

The changes are in commits d8ce4b3 and 6320c10:

- ``GPL_KEEP_OVERFLOW = 0``, so the placer's buffers are dropped and the
  resize step buffers the final placement.
- ``flow/swb_top/channel_cells.tcl``, run before legalization, moves each
  cell left over a partition straight up or down into a channel, on the
  side of its chain's source, or sideways into the gap or strip of its load
  where that load is beside the same partition row.
- East edge pins with the render requests in the middle, at the spine.
- Band map and request router fences: above and below the spine in the
  second gap, off the spine crossing (the default), or in the north and
  south channels over the first two columns (``TOP_LOGIC_FENCES =
  channels``, ``top-place-23``). The outer channels leave the second gap's
  crossing free and gave the lowest overflow, but placement slack fell from
  -398.8 to -476.7 ps, so the gap stays the default until the tree is
  lighter.

``top-place-24`` also lowered the crossbar control's fence to 35% and moved
buffers whose load lies in a gap beside the same row sideways into that
gap. Overflow barely changed (35,683) and placement slack fell to
-755.1 ps, because the moves left long unbuffered wires (a scan link of
670 ps), so neither change was kept.

Tree and global route of the flow
---------------------------------

``make top-grt NUM_CORES=8`` at commit 6320c10 took ``top-place-22`` through
the tree (``top-cts-12``, 28 minutes) into the flow's global route
(``top-grt-16``). The tree step's own lines::

   [INFO FLW-0977] 102 clock gates back on core_clk, target 857.0 ps from its source
   [INFO FLW-0958] Trim round 1: latest register at 870.4 ps, 3149 trim buffers added
   [INFO FLW-0958] Trim round 4: latest register at 1104.1 ps, 957 trim buffers added
   [INFO FLW-0954] Top registers 1062.5 to 1147.0 ps, partition pins 857.4 to 858.4 ps, their registers 1074.7 to 1144.0 ps
   [INFO RSZ-0032] Inserted 1600 hold buffers.
   worst slack max -776.72
   worst slack min -90.30

The eight trim rounds added about 7,900 buffers and the local trees 3,804,
so the top grew from 56,664 cells to 65,888. Setup and hold are from the
flow SDC on placement parasitics, and the last hold repair stopped with
RSZ-0064 after 26 buffers. The global route wrote this capped report at its
fifth extra iteration (20,000 gcells listed, so a lower bound)::

   Horizontal congestion 13,621, vertical congestion 14,680

which is no better than ``top-grt-6`` at the same point (14,914 and 13,649).
A clock net is among the sources of gcells that hold 10,829 of those
tracks. At the tenth extra iteration the report read 12,856 and 15,056
(27,912 against 28,301), so the run was stopped there as not converging.

.. image:: swb_top_place_22.png
   :width: 600

The picture is ``top-place-22`` (crossbar cells magenta, other flops orange,
logic green); ``swb_top_place_23.png`` shows the band map and router in the
outer channels.

What is left
------------

- The placement alone still overflows by about 43,000 tracks, around the
  spine crossings at the second and third gaps, where the band map, the
  router and the crossbar control meet the broadcast, the status and the
  record buses that turn there. The outer-channel fences remove the second
  crossing's share at a cost in timing.
- The tree adds more cells to the channels than the rest of the placement's
  repair. Its trunk brings the partitions' gates to 857 ps, and the trim
  then delays nearly every subtree. A faster trunk and a trim that stops
  within the skew budget (100 ps across the hierarchy) come next, judged by
  the same probe after the tree.
- Hold after the tree (-90.3 ps) and setup (-776.7 ps) are far from closed.

The tree's latest register in ``top-cts-12`` (``u_xbar.g_part[2].entry[3][66]``,
1,147 ps) is clocked by a crossbar gate in the control fence at the spine,
whose registers lie in a south channel slice 170 um away: the branch runs
down through a chain of local buffers, and ten trim buffers sit in it. A
scratch run (``top-place-25``, not kept) gave each crossbar gate a copy for
every fence group it drives (1,016 copies). Local buffers fell from 3,804 to
186, but the gates' hang target on ``core_clk`` rose from 857.0 to
1,433.7 ps and the first trim round added 5,510 buffers, so the run was
stopped in the tree step. Why the builder's tree on ``core_clk`` slowed was
not found.

No top detailed route, GDS or sign-off has been run.
