Revised top, second route: enable registers, segment gates, repair margins and threshold swaps
=============================================================================================

Runs: ``top-cts-23`` and ``top-grt-33`` (tree and global route, the flow of
commit ``a61cb62`` with the SDC as it was before ``5bc705a``, on the
placement of ``top-grt-32``), ``top-route-6``
(detailed route, 8 threads), ``top-final-6`` (the flow's plain finishing
steps), ``top-final-7`` (the finishing stage of commit ``0cc715a``:
threshold swaps on the routed database, run by hand in a copy of the work
folder so that sign-off of top-final-6 could go on), then sign-off, flat
timing and the project's checks on both. The partition views are those of
``part-final-6``. The SDC for sign-off is that of commit ``5bc705a`` on, with
the false path below; the flow's stages up to the route ran with the SDC
before it.

Causes taken from the first route (runs/swb_top_revision_2.rst)
---------------------------------------------------------------

- The root gates' enable registers hang on the gate's own clock net, ahead of
  the gate, so flat-5 clocked them at 329.7 ps against 614.1 to 730.7 ps for
  every other register: 401.0 ps of skew, and hold -42.3 ps on the scan links
  that start at them.
- Synthesis gives every segment gate an ICGx1. The gate over the fourth
  column drove 15.9 fF of routed wire at 245 ps of slew and 154 ps of delay,
  80 ps more than its neighbour in gap 3, and the worst setup path
  (-132.2 ps) ran between the two segments.
- The repairs after the tree work on placement parasitics, and the routed
  top then had 1,304 pins over the slew limit at SS, 1,184 of them within
  25% of it; ``test_mode`` is held by case analysis in the flow's mode, so
  its net had no slew there and reached 0.77 ns.
- The global route stage's own repair was off since the first pass.
- ``rd_req_ready`` is ``ready_flag & ~rst`` in each port register, and the
  reset synchronizer sits at the west edge: timed, the path crossed the die
  and missed by 39.8 ps.

Changes
-------

- ``flow/swb_top/clock_segments.tcl``: every root gate's enable registers go
  behind a delay chain of their own to the same floor as the leaves
  (``enable_walk``, in each leaf round). An enable register only launches the
  enable a cycle ahead, and the gate's latch takes it at the next edge of its
  own early clock, so its path to the gate runs from about the floor to a
  clock pin one period after the gate's edge.
- ``flow/swb_top/pre_cts.tcl``: the 19 segment gates become
  ``TOP_SEGMENT_GATE`` (ICGx4), as the partition gates were.
- ``flow/swb_top/post_cts.tcl``: the repair after the tree aims 20% inside
  the slew limit and 10% inside the capacitance limit with ``test_mode``
  free, and repairs setup to 25 ps (``TOP_CTS_*`` in the configuration).
- ``flow/swb_top/config.mk``: ``SKIP_INCREMENTAL_REPAIR = 0``, so the global
  route stage repairs on its own parasitics.
- ``flow/sdc/swb_top.sdc``: ``set_false_path`` from the core reset
  synchronizer's output register to ``rd_req_ready``. Its only clocked
  transition is the release, and each port's ready flag, cleared at every
  edge of the reset, is low on both sides of the releasing edge. The bench
  checks ``rd_req_ready`` low in the cycle after every core reset release
  (``bench-rr-1`` passes; on a copy whose ready flag is not cleared by the
  reset, the check fails in three tests at edge 3). The top's early sign-off
  (sdc, constrained, exceptions) passes with it.
- ``flow/route/final_vt_swap.tcl`` and ``flow/top.mk``: the top's finishing
  stage repairs by threshold swaps alone (below), since a repair that adds or
  resizes cells needs a detailed route of the whole die.

Tree and global route (top-cts-23, top-grt-33)
----------------------------------------------

The tree stage's log::

   [INFO FLW-0934] 19 segment gates are ICGx4_ASAP7_75t_R
   [INFO FLW-0919] Leaf round 1: 293 delay buffers ahead of root gate enable registers
   [INFO FLW-0919] Leaf round 2: 24 delay buffers ahead of root gate enable registers
   [INFO RSZ-0034] Found 668 slew violations.
   [INFO RSZ-0036] Found 44 capacitance violations.
   [INFO RSZ-0038] Inserted 1510 buffers in 563 nets.
   [INFO FLW-0991] core_clk registers 599.7 to 702.6 ps, spread 102.9 ps, by segment in 4_cts_segments.txt
   worst slack max -37.48
   worst slack min 4.25

The segment report puts the 135 enable registers at 619.0 to 635.9 ps. The
global route (13 min of it in routing and pin access, 19 min in all)::

   Total          6781973       1241871           18.31%            11 / 13 / 1760
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0094] Found 260 endpoints with setup violations.
   [INFO RSZ-0046] Found 256 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 203 hold buffers.

with setup from -62.3 to +0.8 ps and hold +15.0 ps after the stage's repair.
The overflow (1,760 tracks; M7 923, M6 361, M4 214, M2 197) is where it was
in top-grt-32: the target of zero overflow stays open under the
three-attempts rule (runs/swb_top_revision_1.rst), and the route went on.
Delay cells on hold: 1,276 after the tree, 1,514 after the global route
(1,497 in top-grt-32).

Detailed route (top-route-6)
----------------------------

Violations after each iteration, beside the kit update ECO's route of
eco-top-4 on the other half of the machine::

   22751 4167 3393 512 263 190 127 98 84 84 77 73 73

1 h 36 min, peak 17.1 GB. The 73 left are as in top-route-5: 31 M3 shorts
to the rails in the outer channels over the fourth column and the east
strip (north and south), 30 M6 shorts where top wires cross the north row's
partitions and meet their M6 supply shapes, 11 M3 spacings to the rails
(several at the die's east and west edges beside port nets) and one M2
spacing.

Threshold swaps on the routed database (top-final-7)
----------------------------------------------------

The kit's threshold flavours share one footprint and one set of pin shapes,
so a cell that takes a faster flavour keeps its place and its wires, and the
routed database needs only a new GDS. ``flow/route/final_vt_swap.tcl`` steps
the driver of every net with a load over 90% of the slew limit, and every
cell of each path with less than 10 ps of setup slack, one flavour faster
(R to L to SL); clock gates, xp33 inverters and dont_touch cells never
change, and swaps on a path that then misses hold are taken back. On
top-final-6's routed database and extracted SPEF::

   [INFO FLW-0935] Routed database: setup -10.3 ps, hold -6.1 ps, 56 nets over the slew limit
   [INFO FLW-0935] Round 1: 170 slew drivers and setup cells, 213 swapped, 0 taken back for hold: setup 10.2 ps, hold -6.1 ps, 12 nets over the slew limit
   [INFO FLW-0935] Round 2: 36 slew drivers and setup cells, 14 swapped, 0 taken back for hold: setup 10.2 ps, hold -6.1 ps, 9 nets over the slew limit
   [INFO FLW-0936] Threshold swaps: 227 kept, 0 taken back; setup -10.3 to 10.2 ps, hold -6.1 to -6.1 ps

The flow reads hold -6.1 ps where sign-off reads +6.8 ps on the same
database (one SPEF from OpenRCX for both corners in the flow).

.. image:: swb_top_final_6.png

M6 (blue) and M7 (red) of top-final-6's GDS (``scripts/gds_image.py``). The
flow's own congestion picture of the final report, with the router's
markers as crosses at the north-east and south-east channels and over the
north row, is ``swb_top_final_6_congestion.png``.

Sign-off (top-signoff-6 on top-final-6, top-signoff-8 on top-final-7)
---------------------------------------------------------------------

``signoff run signoff/swb_top.toml --only lock,size,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals`` at 6 cores, 19
minutes each, from a checkout of commit ``c2f1e86`` (top-final-6) and
``0cc715a`` (top-final-7) with their build pointing at the runs' results. Both say ``SIGNOFF FAIL``: goals failed because
the bench's figures were left out of these runs (the bench passes in CI);
routing, lvs, slack, clocks and electrical are open on their pending rows.
Every other check passed, grid and ir included. The power figure is of the
top's own cells on the bench's workload at TT: this configuration reads no
sign-off report of the partition, so the partitions count only what their
timing views state (sign-off's own note).

=============================  =====================  =====================  =====================
Figure                         top-signoff-4          top-signoff-6          top-signoff-8
                               (top-final-5)          (top-final-6)          (top-final-7)
=============================  =====================  =====================  =====================
Setup, SS, func                -132.2 ps (258)        -10.3 ps (4;           -8.8 ps (1; the
                                                      ``u_req_route`` port   ``rd_rec_ready[1]``
                                                      tile to order row)     input to a port's
                                                                             order count)
Outputs, SS, func              -39.8 ps               +51.0 ps               +50.9 ps
Hold, FF / SS                  -42.3 / -23.5 ps       +6.8 / +25.8 ps        +6.8 / +20.6 ps
Clock slew, TT                 100.5 ps (58 pins)     62.2 ps (1 pin,        62.2 ps (1 pin)
                                                      ``u_bcast.stage[0]
                                                      .last``)
Port skew                      41.6 ps                40.0 ps                40.0 ps
Slew over the limit, SS        1,304 (0.774 ns)       152 (0.399 ns)         16 (0.393 ns)
Slew over the limit, TT / FF   42 / 21                3 / 11                 3 / 7
Capacitance over the limit     1                      0                      0
Router violations              73                     73                     73
LVS shorts                     2                      2                      2
IR drop, VDD / VSS             1.90 / 1.41%           1.87 / 1.58%           1.87%
                               (mended database)
Power of the top's own cells   22.49 mW               24.32 mW               24.33 mW
Placed top cells               56,705                 58,344                 58,344
=============================  =====================  =====================  =====================

The rest of sign-off on top-final-6 (``--only drc,gatesim,equiv,rtl``,
top-signoff-7): equiv passes (6 of 6), gatesim passes (24 of 24, the bench on
the final netlists), rtl passes (7 of 7; 58 of 35,950 compare points rest
on 20,000 random cycles, as the tool notes). The threshold swaps of
top-final-7 change no connection, and these three were not run on it.

Flat timing (flat-6, flat-7)
----------------------------

``make flat-timing`` with eight copies of part-final-6:

================================  ============  ============  ============
Figure                            flat-5        flat-6        flat-7
================================  ============  ============  ============
Setup, SS                         -132.2 ps     -10.3 ps      +10.2 ps
Hold, FF                          -42.3 ps      -11.2 ps      -11.2 ps
core_clk skew, SS                 401.0 ps      117.9 ps      117.9 ps
core_clk skew, FF                 231.5 ps      83.0 ps       83.0 ps
================================  ============  ============  ============

The skew runs from ``u_xbar.u_rec_data_1.filled[1]`` (563.9 ps) to
``u_xbar.u_rec_data_5.place[4][32]`` (681.7 ps), both in the crossbar's
record data segments: the enable registers no longer set it. Flat hold
misses by 11.2 ps from ``scan_in[45]`` into partition 1's chain, where
sign-off reads the partition's timing view and +6.8 ps: the view's hold at
that pin is 18 ps kinder than the flat netlist's.

DRC (top-signoff-7 on top-final-6)
----------------------------------

``signoff run signoff/swb_top.toml --only drc,gatesim,equiv,rtl`` took 74
minutes for its DRC::

   FAIL  drc          3 of 4 items passed, 4413 s
           fail pending/*: nothing fails under the pending row swb_top:drc: remove the row
           note: the deck ran on 339 of the die's 1692 windows; --seed draws others
           note: 279544 markers lie in 21 rules that stock blocks break too, and are not judged

The GDS holds every wire, via and pin of the database and the same cells,
and the deck's 258 judged rules find nothing in the sampled windows, the top
grid's V6 arrays included (41,401 V6 spacing faults on top-final-2 before
their cut pitch). The stale pending row is removed. The other 1,353 windows
and top-final-7's GDS, which differs in 227 cells' threshold flavours, were
not run.

Project checks and scan (checks-8, scan-top-5, scan-top-6)
----------------------------------------------------------

``make checks`` on top-final-7 and part-final-6 (all pass): SLVT share top
4.82% of logic cells, partition 4.76%, whole design 4.77% (limit 28%);
partition utilization 54.1% and aspect 1.586; channels 11.664 to 11.880 um;
218 top chains, 11,377 scan flops, longest 465; idle power::

   PASS  idle share: 6.34% of full load (6.369 of 100.430 mW), standard cells of swb_top and 8 x swb_part, SRAMs excluded, typical corner; limit 15%

The top has 161 clock gates: the 27 root gates (ICGx4) and 134 that
synthesis made (ICGx1). ``make scan-top`` shifts every chain of the routed
netlists of top-final-6 and of top-final-7 (218 chains, 88,673 flops, 34,715
bits matched over 565 edges).

What is still open on the top
-----------------------------

- Routing and LVS: the 73 violations of both routes (above) and the 2 LVS
  shorts among them. The M3 shorts sit where the top grid's M2-to-M7 via
  stacks under each M7 strap cross every rail of the outer channels; the
  M6 shorts where top wires cross the north row's M6 supply shapes. Neither
  thinning the channels' stacks nor keeping top M6 off those shapes has been
  tried. Global route overflow 1,760 tracks.
- Setup -8.8 ps on one input path and 16 slew pins at SS (top-signoff-8),
  clock slew 62.2 ps on one pin at TT.
- Flat skew 117.9 ps at SS within the crossbar's record data segments, and
  flat hold -11.2 ps at FF on a scan input into a partition, which sign-off
  reads through the partition's view as +6.8 ps.
