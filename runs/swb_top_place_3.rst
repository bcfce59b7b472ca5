Top placement with the crossbar fenced at the east end
======================================================

Run ``top-place-3``: ``make top-place NUM_CORES=6`` at commit cc75229, with
the partition abstract written from the placed partition of run
``part-place-2`` (24 chains, no clock tree). This is the first top placement
with the top's own scan chains. The flow's report::

   core area 161453 um2, partitions 128001 um2, channels 33452 um2
   top cells 54723 (taps included), 6679 um2, 20.0% of the channels
   utilization 83.4% (cells and partitions over the core)
   worst setup slack -26.7 ps (slow), total -84.6 ps, 9 endpoints failing
   worst hold slack -0.3 ps (fast), total -1.2 ps, 7 endpoints failing

Cause
-----

In ``top-place-2`` the placer put each record buffer next to its partition's
record pins, in the gaps between partition columns, and the port logic at
the east end. The select loop (port queue head, eight-way select of the
buffer heads, match, pull, buffer pop) therefore crossed the die twice.

Fix
---

We fence the crossbar's select loop (port queues, match and pull, the
buffers' pop control and their two head entries) in the east end of the
spine, 140 um long, and its output stages (skid and output registers, data
select) in the east strip. The four tail entries of each buffer stay free,
because they only shift toward the head. They settle in the gap west of
partitions 3 and 7 and at the east corners. Logic is assigned to a fence when
every register it feeds belongs to that fence, since the top is flattened.
The fences steer global placement and are dropped before legalization::

   [INFO FLW-0960] Fence xbar_select: 4258 cells, 694 um2, x 309.61 to 450.06 um, y 172.18 to 182.06 um, 50% utilization
   [INFO FLW-0960] Fence xbar_output: 6911 cells, 860 um2, x 450.06 to 457.49 um, y 1.08 to 353.16 um, 33% utilization
   [INFO FLW-0961] Dropped the fences of 10346 cells before legalization

The top's scan chains first ended far from their pins at the north-west
corner, and ``scan_out[210]`` missed its 40% output budget in mission mode by
84.5 ps. Each chain now starts and ends on a flop next to its pins, so the
long hops are flop-to-flop paths with a whole cycle.

Routability-driven global placement was turned off for the top. Its estimate
reported 78% of the tiles overflowed, which is the partitions' share of the
core, so it only inflated cells.

Attempts that failed
--------------------

- One fence over the east strip and the east ends of the north channel, the
  spine and the south channel, holding every crossbar cell. The global placer
  bounds a region by its bounding box and does not see the partitions inside
  it (``Region area: 34972.811 um^2``, ``Fixed instances: 0``), so 14,208 of
  17,331 members were placed over partitions 3 and 7 and legalization stopped
  (``DPL-0017 cannot place instance _61815_``). Every fence is now a single
  rectangle in a channel.
- Keeping no timing repairs in global placement (``GPL_KEEP_OVERFLOW = 0``)
  left the later repair to put 2,714 buffers over the partitions, and
  legalization failed again.
- Fences kept through legalization: the legalizer failed on a member of a
  fence that was 43% full (``DPL-0017`` on ``u_xbar.rd_rec_data[62]``).
- Port logic in the whole east strip: -191.7 ps, since a 7.4 um wide strip
  spreads it over 180 um of height.

Results
-------

===================  ============  ===========  ============
Figure               top-place-2   run D        top-place-3
===================  ============  ===========  ============
Worst setup          -156.3 ps     -84.5 ps     -26.7 ps
Total negative       -4510.3 ps    -269.2 ps    -84.6 ps
Failing endpoints    207           14           9
Worst hold (fast)    -5.2 ps       -0.3 ps      -0.3 ps
Top cell area        5,890 um2     6,696 um2    6,679 um2
===================  ============  ===========  ============

Run D had the fences of this run and chains without anchors. The cell area
rose by the scan flops (9,062 swapped).

The worst path left is still the pop of a record buffer, from
``u_xbar.g_part[4].pop_pending`` through the write control of its tail entries
to ``u_xbar.g_part[4].entry[1][35]``, where one AO21x1 drives 18.6 fF
(184 ps). No timing repair has run at this stage, so the figure is ahead of
sizing. The next seven endpoints are the same loop at -22.4 ps and better.

What was not checked
--------------------

- Slack is at placement with estimated parasitics and ideal clocks, and the
  partition views come from a placed partition without a clock tree.
- The shift mode was not timed here. The chains pass the floorplan check
  (``check_floorplan.py --checks chains``): 214 chains hold all 9,062 scan
  flops, the longest 442 flops, each on one clock, none ending on a
  synchronizer's first stage, and all 175 clock gate test enables on scan_en.
- Early sign-off was not run on this database.

.. image:: swb_top_place_3.png
   :width: 400

The picture is the placement report's own (crossbar flops in magenta, other
flops in orange).
