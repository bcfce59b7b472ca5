Top global route: three crossbar placements
===========================================

The top does not route yet. Global routing of ``top-place-5`` (``top-grt-2``,
``swb_top_cts_2.rst``) ended with 257,405 tracks of overflow, because the
crossbar's select fence filled the east half of the spine and the record
buses converged on it. The partitions obstruct M1 to M6 and the top has no
horizontal layer above them (M7 is vertical, M8 and M9 carry power), so every
horizontal wire must use one of the three 12 um channels. We tried three
placements of the crossbar, each judged at global route. Every run is
``make top-grt NUM_CORES=8`` (placement, tree and global route), and the tree
is the one of ``top-cts-3`` (trunk and trim, before the changes of
``swb_top_cts_4.rst``).

Runs
----

``top-place-12`` fences the whole select loop (port queues, pull logic and
each buffer's head entries) in the gap east of the third partition column,
200 um tall and centred on the spine, and keeps the output stages in the east
strip::

   [INFO FLW-0960] Fence xbar_select: 6280 cells, 996 um2, x 337.74 to 347.62 um, y 76.14 to 278.10 um, 50% utilization
   [INFO FLW-0960] Fence xbar_output: 6947 cells, 862 um2, x 450.06 to 457.49 um, y 1.08 to 353.16 um, 33% utilization

The overflow moved from the spine's horizontal tracks to the gap's vertical
ones (gcells at x 320 to 360 um). Each port's eight-way data select gathers
bits from heads anywhere in a column 200 um tall, about 2,200 vertical wires
against roughly 450 tracks. The select's outputs also cross partitions 3 and
7 on their way to the east strip, where only the three channels have
horizontal tracks.

``top-place-13`` (commit 85d111d) places the crossbar in bit slices. A slice
holds every buffer entry, port select and output place of four record data
bits, so a port's select stays inside its slice. Nine slices fill the gap
column, seven the east strip, and the control (loop fronts, fill state, port
queues, the entries' port and flag bits) is fenced in the spine between the
two at 53%. The overflow left the gap and settled in the spine beside it
(x 320 to 400 um). Of the 3,537 nets in its horizontal overflow there, 873
are two-pin nets inside the control fence, and most of the rest join the
fence to the gap column.

``top-place-14`` (commit 164c443) moves the control into the gap column
around the spine at 45%, with three slices above and three below it, four in
the east strip and three in each of the north and south channels over the
third and fourth columns. The spine east of the gap is then nearly empty,
and the top's other logic (broadcast, request router, input stage) fills the
spine from the west strip to the gap instead. The overflow moved there
(x 240 to 320 um).

The congestion reports list at most 20,000 gcells, so the sums below are
lower bounds. Each run was stopped once its trend was clear.

==============  =========  ==========  ========  =========  =================  ===================
Run             Setup at   Top cells   Tree      Hold       Report, extra      Overflow (H / V),
                placement              latency   buffers    iterations         lower bound
==============  =========  ==========  ========  =========  =================  ===================
top-grt-3       -162.3     55,801      1,089     8,779      15 of 30           16,222 / 20,321
(top-place-12)
top-grt-4       -121.0     55,378      850       1,989      25 of 30           89,824 / 44,383
(top-place-13)
top-grt-5       -482.6     56,267      918       9,493      25 of 30           45,998 / 23,342
(top-place-14)
==============  =========  ==========  ========  =========  =================  ===================

Setup is the worst slack at placement in ps (slow corner, estimated
parasitics, ideal clocks). Latency is the latest top register after the trim
in ps at the slow corner (second trim). The tree runs of these placements are
``top-cts-8`` to ``-10``. Their setup after the tree (flow SDC, scan enable
timed as an input) was -707.8, -453.2 and -535.7 ps, and hold +9.9, +12.6
and +14.5 ps.

.. image:: swb_top_place_14.png
   :width: 600

The picture is ``top-place-14``: crossbar cells magenta, other top flops
orange, logic green. ``swb_top_place_12.png`` and ``swb_top_place_13.png``
show the other two.

Placement timing
----------------

The slices spread the crossbar over two columns, so the controls fan out to
both (``top-place-13``, -121.0 ps at ``u_xbar.g_part[6].entry[1][27]``), and
with the control in the gap the north and south slices sit up to 230 um from
it (``top-place-14``, -482.6 ps at ``u_xbar.g_part[3].entry[4][56]``).
Partition outputs look 200 to 300 ps late at placement in every run, because
the views' clock-to-output includes the partition's own tree while the top's
clocks are ideal.

Fourth placement
----------------

``top-place-15`` (commit 3a58c63, on the views of the partition of
``part-final-5``) keeps the slices of ``top-place-14`` and also fences the
input stage (figure input, registers, their crossing and status) in the west
strip at 43%, the band map in the gap east of the first column and the
request router in the gap east of the second, each over the full core
height::

   [INFO FLW-0960] Fence input_stage: 7099 cells, 1131 um2, x 3.24 to 10.66 um, y 1.08 to 353.16 um, 43% utilization
   [INFO FLW-0960] Fence band_map: 3573 cells, 648 um2, x 113.10 to 122.98 um, y 1.08 to 353.16 um, 19% utilization
   [INFO FLW-0960] Fence request_router: 3682 cells, 596 um2, x 225.42 to 235.30 um, y 1.08 to 353.16 um, 17% utilization

The spine is then sparse (``swb_top_place_15.png``), but placement timing is
far off: -826.2 ps worst setup, -856.8 ns total, 3,020 failing endpoints,
58,236 top cells. Its tree stage with the shallower tree of
``swb_top_cts_4.rst`` did not end: the local-tree step kept adding one-pin
levels for gates whose registers now spread along a whole channel, and it
was stopped after 40 minutes. The step now groups such a level by count
(commit 789c3be). With it, ``top-cts-11`` put the top's registers at 927 to
996 ps at the slow corner, inserted 2,094 hold buffers and ended at -746.7 ps
setup and -48.5 ps hold (flow SDC, placement parasitics). Its global route,
``top-grt-6``, wrote this report after five extra iterations::

   Horizontal congestion 14,914, vertical congestion 13,649 (20,000 gcells listed)

That is the lowest of the four attempts at the same point (top-grt-5 had
45,998 and 23,342 at its 25th), and the overflow is spread along the spine
with no hot spot. The run was still going when this record was written, so
whether it converges is not known.

Cause and what follows
----------------------

All three runs overflow where the spine holds the densest logic, wherever
that is put. The spine is 10 um of rows between the partition halos. It
holds most of the top's 28,900 unnamed logic cells and, after the tree,
several thousand hold buffers, while it must also carry the broadcast, the
requests, the status buses and the crossbar's controls. Moving the crossbar
alone does not free it. The next attempt must take logic out of the spine
(the request router and status to the east end and the strips, the band map
and input stage to the west strip), cut the hold buffers (the shallower tree
of ``swb_top_cts_4.rst``), and keep the slices of ``top-place-13``, with the
control where its fanout to both columns is short. No detailed route, GDS or
sign-off of the top has been run.
