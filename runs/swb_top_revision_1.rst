Top revision, passes to global route
====================================

Runs: ``top-synth-7`` to ``top-synth-10`` and ``top-floorplan-29`` (failed or
probes), then ``top-grt-25`` (``make top-grt NUM_CORES=8``, synthesis
through global route in 33 minutes, with ``top-place-29`` and ``top-cts-16``
as its stages), on the integration of the record path by row, the 27 root
gates, the 218 scan bits and the top's clock by channel (commits up to
``e294d51`` with the tree stage's fix of ``1aed81f``; the band map's slot
write of ``1aed81f`` was not in this run's netlist). The partition views
are those of ``part-final-6``. Two more runs followed, ``top-grt-26`` and
``top-grt-27`` (below).

What stopped the first attempts
-------------------------------

- Synthesis failed to elaborate: the partition queue's file,
  ``swb_part_queue.sv``, matched the flows' ``rtl/swb_part*`` pattern for
  the partition's files, so the top left it out (and the partition would
  have read it). The module is now ``swb_xbar_part_queue``.
- Without any synthesis clock gate, every enabled register took a hold
  multiplexer. The top's cells grew from 5,379 um2 (top-final-3) to
  7,759 um2, and the floorplan stopped::

     [ERROR FLW-0962] Fence record_data_0 would be 56% full, over 55%

  with the row result regions at 92% and the port outputs at 69% on the
  synthesized netlist. Yosys's ``clockgate`` acts only on whole modules, so
  the top now keeps its hierarchy until after it, gates the modules whose
  enables come from registers (record data, row results, partition queues,
  the row FIFOs' places, now a module of their own, and the router), and
  flattens after. That gave 6,818 um2 and 157 gates, 27 of them root gates.
  The ports' selects in front of the row result registers are fenced with
  the row select, as the specification places them, which took the row
  result regions to 35%.
- The tree stage stopped on ``CTS-0056``: the builder's ``-clk_nets`` list
  carried list quoting around names with brackets. The names are now joined
  as the database spells them.

Figures
-------

==============================  ===================  ===================
Figure                          top-grt-24 (second   top-grt-25
                                pass, top-final-3)   (revision)
==============================  ===================  ===================
Top cells, synthesized          39,128 (5,379 um2)   49,523 (6,818 um2)
Clock gates at the top          179                  157 (27 root)
Top flops                       9,202                11,235
Setup at placement (flow)       -355.5 ps            -471.5 ps
Setup after the tree (flow)     -216.9 ps            -0.4 ps
Hold after the tree (flow)      +14.9 ps             +14.5 ps
Hold buffers after the tree     352                  39
Global route overflow           24,013 tracks        3,979 tracks
Of it on M7                     14,800               2,214
==============================  ===================  ===================

The placement's worst path ran from the band map's full flag through the
first-beat handshake into the enable of every slot's map register (316
flops), 1,520 ps with 20 buffers. The repair after the tree closed it, and
the band map now writes the slot one edge later, so that the handshake
drives only a stage register.

The clock: the balanced trunk brings every partition clock pin to 378.5 to
380.8 ps at SS on placement parasitics, and the partitions' registers lie
at 614.8 to 678.2 ps. The top's registers lie at 575.5 to 715.2 ps, a spread
of 139.7 ps, most of it inside the crossbar rows' column 3 segments (575.5
to 711.6 ps), where the synthesis gates' own trees sit below the root gate.
Core skew across the hierarchy is therefore not within 100 ps yet, and the
segment delays have not been set on routed parasitics.

Congestion
----------

.. image:: swb_top_grt_25.png

The overflow left is in two places. About 2,400 tracks lie at gap 2's
crossing of the spine (x 200 to 280 um, y 120 to 200 um), mostly vertical
M3, M5 and M7 in gap 2 south of the spine: 934 nets cross y 163 to 171 um
there, nearly all of the router's and the band map's own logic, whose
regions are 9.9 um wide and up to 160 um tall. This is the kept traffic of
the specification's open item on the spine over the third column. About
1,050 tracks lie at the north and south ends of gap 3 (x 320 to 360 um),
where three partitions' record buses turn into the gap for the record data
of the third partition and the partition queues. The channels over the
third and fourth columns, which carried 14,800 tracks of M7 overflow in the
second pass, are clear.

.. image:: swb_top_place_29.png

Second and third runs
---------------------

``top-grt-26`` (commit ``a8989dd``: 13 outstanding requests a port, the
band map's slot write one edge later) kept the route about where it was,
3,958 tracks of overflow, but lost the tree stage: its first repair after
the tree fixed setup and hold together, before the taps were measured again,
and put 6,241 delay cells on scan links (``RSZ-0032``), after which setup
stood at -309.2 ps (``top-cts-17``). Top-grt-25 had met the same 6,773 hold
checks there and inserted 12 buffers before giving up (``RSZ-0064``), and
its second round, after the taps, found 25. The stage now repairs setup
first and hold only after the second tap round. Its placement
(``top-place-30``) also showed the render outputs timed from the
synchronized reset, a die-wide net: ``rd_rec_valid[2]`` at -800.2 ps and
``rd_req_ready`` at -765.6 ps. ``rd_rec_valid`` now comes straight from its
flop, which the reset clears at the first edge. ``rd_req_ready`` keeps its
reset term, since the interface holds it low from the moment the reset
asserts, and the bench's ready check fails without it.

``top-grt-27`` (commit ``698b392``: ``rd_rec_valid`` from its flop, the stage repairing setup
first, 10 threads) placed at -858.1 ps, now led by ``rd_req_ready`` from
the same reset (-858.1 ps) and the port registers' request enables behind
it (-634.0 ps, ``top-place-31``); the request accept no longer takes the
reset term since commit ``43721b7``, which no layout run has used yet. Its
tree (``top-cts-18``) added 156 delay buffers at the taps, and hold repair
after the second tap round still met 6,914 failing hold checks and put
6,201 delay cells on them, the worst a scan input of a broadcast stage
register in the spine (-276.2 ps before repair), leaving setup at
-439.3 ps and hold at +14.8 ps. So the hold cells of top-cts-17 were not
an effect of the repair order. Top-cts-16 had the same number of failing
hold checks before its first repair, but its second round found 25; the
cause of the difference between the runs has not been found. Of the loads
behind top-cts-18's hold cells, 5,261 are scan inputs (``SI``), 206 data
inputs and the rest logic, spread over the record data (1,825), the port
outputs (1,590), the router, the figure input and the band map: the top's
chains are stitched by location at placement and link flops of different
clock segments and local gates. The partition cured the same fault by
restitching its chains in clock tree order after the tree; the top has not
had that yet. The top's
registers lie at 575.4 to 716.4 ps and the partitions' at 614.9 to
679.0 ps. Its global route left 4,241 tracks of overflow (M7 2,342), in
the same two places as top-grt-25's.

Runs 28 to 30: the chains in clock tree order, the router's logic fenced
-----------------------------------------------------------------------

``top-grt-28`` (commit ``97dd15c``, 8 threads; stages ``top-place-32``,
``top-cts-19``) made two changes, each from a cause read in ``top-grt-27``:

- The top's chains are stitched again once the tree is built, in a
  depth-first walk of each clock's tree from its port, so that neighbours in
  a chain share the deepest clock buffer they can
  (``flow/swb_top/stitch_scan_chains.tcl``, called from the tree stage). The
  24 core chains then cross between clock nets 22 to 95 times each, and the
  restitch removed 421 buffers left on the old links.
- A cell joins a fence when every register it feeds *that belongs to a
  fenced unit* is in that fence. Before, registers of no fenced unit (the
  broadcast stages, and 16 registers of the router that synthesis left
  without a name) counted too: 989 cells of the request router that fed one
  of them stayed outside every fence, and global placement put them in the
  spine at gap 2 (2,011 unfenced logic cells between x 200 and 260 um, 47% of
  the spine's area there), where the vertical tracks overflowed by 979 in one
  20 um square. The router's fence now holds 4,742 cells (3,602 before) and
  reaches down to y 28.6 um.

``top-grt-29`` (the same commit with the partition queues' region 100.44 um
deep, in ``wt-flow``'s build, 7 threads) tested whether a thinner queue
region relieves gap 3's ends. ``top-grt-30`` (the fence change of commit ``7f4461d``, run before that commit's leaf
delays were written: the partition queues fenced in gap 3 from the channel down to
100.44 um from the die edge, no longer in the channel's rows) tested whether
clearing the channel at gap 3 does.

========================================  ============  ============  ============
Figure                                    top-grt-28    top-grt-29    top-grt-30
========================================  ============  ============  ============
Setup at placement (flow, SS)             -402.0 ps     -442.3 ps     -356.4 ps
Setup after the tree (flow)               -24.2 ps      -0.9 ps       -12.0 ps
Hold after the tree (flow, FF)            -44.1 ps      -53.9 ps      -39.4 ps
Delay cells from the tree's repair        1,522         1,521         1,535
Global route overflow (tracks)            1,749         1,869         1,692
Of it on M7                               913           933           891
Top registers (SS, placement RC)          573.0-714.7   573.9-715.8   572.7-718.8
========================================  ============  ============  ============

The delay cells are counted in the databases: the stage's own ``RSZ-0032``
line (2 and 7 hold buffers) counts only the last pass of the repair. Of the
loads behind top-grt-28's delay cells, 638 are scan inputs (5,261 in
top-grt-27), 191 data inputs and the rest logic. Hold repair stopped with
``RSZ-0064`` on a scan input of the broadcast credit counter fed by a
partition gate's register (-174.9 ps before repair, -44.8 ps after); a timing
run on top-grt-28's tree database (fast corner, placement parasitics) then
left 156 endpoints under 0 ps, 93 of them ``u_fig_in`` registers behind the
``fig_tdata`` and ``fig_tvalid`` inputs (-36.7 ps at worst), 24 behind the
scan inputs and 30 scan links.

The worst setup path at placement is now the figure handshake:
``fig_tvalid`` arrives 500 ps into the cycle (its budget) and runs, as
``fig_take_first``, from the west pins to every ``current_band`` register of
the band map in gap 2, through a chain of eight slew buffers placed in
series (-402.0 ps). The repair after the tree brings it to within 24.2 ps.

Overflow: the crossing of gap 2 with the spine fell from about 2,400 tracks
to under 250. What is left lies at the ends of gap 3 (x 340 to 360 um): 230
horizontal tracks in one 10 um square at the north end in top-grt-30. The
nets there are the record buses of partitions 0, 1 and 2 and the partition
queues' outputs, about 520 nets, entering the row select at the west end of
the channel over the fourth column. Between the corners of partitions 2 and
3 the only horizontal tracks are the channel's 9.7 um of M2, M4 and M6, since
the partitions block M1 to M6 and M7 runs vertically; a thinner queue region
(top-grt-29) and a queue region clear of the channel (top-grt-30) did not
change that. The specification's wire budget gives the north channel over the fourth
column 344 horizontal tracks after the router's adjustments (M2 136, M4 134,
M6 74), of which the grid's M2 to M7 via stacks under the M7 straps take 69
M4 and 87 M6 tracks before adjustment; the budget's demand table was made
for the second pass's netlist and has not been rerun on this one.

.. image:: swb_top_grt_30.png

.. image:: swb_top_place_30.png

Runs 31 and 32: early registers delayed within their segments
--------------------------------------------------------------

In top-grt-30 the top's registers lay at 572.7 to 718.8 ps (slow corner,
placement parasitics), against the partitions' 614.1 to 678.7 ps. The
earliest sat in the record data segments over the third column, the router's
segment and the port outputs, each segment 60 to 125 ps wide inside: its tap
brings the segment's middle to the partitions' window, and the registers on
short branches stay early.

``top-grt-31`` (commit ``7f4461d``, stage ``top-cts-21``) delayed whole leaf
drivers whose earliest register lay below a floor (the partitions' window low
edge, or the top's latest register less 90 ps), as far as the driver's latest
register allowed. It found only 11 buffers to add, since the synthesis gates'
late registers hang off the same leaves as the early ones, and was stopped in
its tree stage. ``top-grt-32`` (commit ``435e01e``, stage ``top-cts-22``)
moves the early registers that a clock net drives directly behind a delay
chain of their own: 23 delay buffers in one round.

========================================  ==============
Figure                                    top-grt-32
========================================  ==============
Top registers (SS, placement RC)          614.1-718.8 ps
Setup after the tree (flow)               -12.6 ps
Hold after the tree (flow, FF)            -39.4 ps
Delay cells from the tree's repair        1,497
Global route overflow (tracks)            1,730 (M7 895)
========================================  ==============

The top's earliest register now lies at the partitions' earliest, so the
spread across both levels is set by the top's latest: the record data
segments of the channels over the fourth column (657.9 to 718.8 ps), whose
taps lie 40 to 44 ps later than the partitions' window middle before any
delay, and which no added delay can make earlier.

Detailed route of top-grt-29 (top-route-4)
------------------------------------------

Top-grt-29's global route (1,869 tracks of overflow) was routed in detail
in its own build at 7 threads, beside top-grt-32's route at 8, to learn the
router's behaviour on a global route with overflow at gap 3's ends. Its
iterations left 24,214, 4,099, 527 (after the third) and 95 (after the
seventh) violations, then 58, and the twelfth, the router's stubborn-tiles
pass, grew its memory from 15 to 30.7 GB in eight minutes. With the other
route at 16.8 GB the machine ran out of memory, and the kernel ended it::

   Command terminated by signal 9
   Elapsed time: 2:10:09[h:]min:sec. ... Peak memory: 32111656KB.

No database was written. The top's routes now run one at a time.

Not run
-------

Timing at global route, detailed route, extraction, flat timing, sign-off
and the project's checks on this top. Detailed routing waits for zero
overflow.
