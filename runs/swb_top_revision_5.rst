Revised top, third route: finishing ECO on the routed database
==============================================================

The third route's finished top (top-final-8, runs/swb_top_revision_4.rst)
left, in sign-off and flat timing, one input path 1.1 ps short, 19 slew pins
at SS, one clock pin at 63.6 ps against 60 ps, 18 M6 shorts with one LVS
short, flat skew 110.6 ps at SS and flat hold -2.4 ps on scan inputs. This
record covers the scripted ECO stage that the top's finishing stage now runs
on the routed database after its threshold swaps
(``flow/route/fix_eco.tcl``), its two tries (top-final-9 and top-final-10)
and the sign-off runs on them. The route itself (top-route-7) and every
stage before it are unchanged: ``make top-final`` found their inputs
unchanged and reran the finishing stage alone.

Causes read on top-final-8 (analysis sessions)
----------------------------------------------

Two sessions on top-final-8's database and SPEF, one corner each, with the
top SDC in func mode (scratch scripts, not kept):

- With the SDC read before the SPEF, as the swap stage reads it, the worst
  setup slack was +0.43 ps and 30 partition scan inputs missed hold by up
  to 12.3 ps at the fast corner. With the SPEF read first they were -1.15
  ps and +0.50 ps, sign-off's figures. The SDC's port budgets count from the
  registers' mean clock arrival, and read before the parasitics that
  arrival came out about 13 ps early at the fast corner. The swap stage
  (``flow/route/final_vt_swap.tcl``) still reads them in that order; the
  ECO stage reads the SPEF first.
- Flat skew: at the slow corner, midway between early and late as flat
  timing measures it, 15 top leaf nets drive registers below 594 ps (688.0
  ps, partition 0's latest register, less 94 ps), from 577.4 ps
  (``clk_leaf_delay_20``, 12 registers) to 594.0 ps. Each is a leaf delay
  buffer (BUFx12f) that the tree stage placed to bring a leaf into the
  window.
- Clock slew: the pin over the bound, ``u_bcast.stage[0].valid``, reads
  66.2 ps at the slow corner; every other clock pin 59.7 ps or less. Its
  driver is a BUFx24, the strongest buffer.
- Setup: ``repair_timing`` on the routed database (sizing and threshold
  swaps, no buffering) found no move on the ``fig_tvalid`` path. Its cells
  are SLVT; sizing them one by one, smaller where a stage drives a long
  wire and larger on the OR3 near the end, gained 11 ps (below).
- M6 shorts: the five places lie at the same spot of four north-row
  partitions (x about 44 um, y about 110 um in the partition), where the
  partition's abstract obstructs M6 in a blob from 101.5 to 116.6 um high
  (the partition routes on M6 there; the view has 258 M6 obstructions).
  No horizontal M6 track crosses that blob, and M7 runs vertically, so the
  detailed route jogs on M6 between two M7 tracks, on the partition's VDD
  strap. The global route counts the blob as a share of each gcell's
  tracks and so gives guides across it.

The stage (commits ``1f20ee6`` and before it)
---------------------------------------------

``flow/route/fix_eco.tcl``, run by the top's finishing stage after the
threshold swaps, on their database and the finishing stage's own SPEF:

1. Clock slew: a clock net whose worst sink slew at the slow corner is over
   ``TOP_FIX_CLOCK_SLEW`` (60 ps) gets a stronger driver, or, where the
   driver is the strongest, a BUFx12f of its own at the centre of the loads
   over the bound.
2. Skew: every top leaf net whose earliest register lies more than 94 ps
   before the latest register (partitions: ``TOP_PART_LATENCY`` = 299.0 ps
   behind their clock pins, from flat-8) gets a BUFx4f ahead of its leaf
   buffer, up to three rounds.
3. ``repair_design`` with a 10% margin.
4. Setup: each cell of a path under 8 ps tries every drive of its own
   function and flavour and keeps the best worst slack, with hold held.
5. Hold: ``repair_timing -hold`` to 3 ps, then delay cells at partition
   scan inputs under 8 ps (flat timing reads hold inside a partition worse
   than its view).
6. Every other cell is locked for ``detailed_placement``; nets whose pins
   changed or moved, and the route markers' nets, lose their wires; global
   route incrementally, with the partitions' M6 obstructions closed to it
   (``set_global_routing_region_adjustment ... -layer M6 -adjustment 1.0``
   on each of the 2,064 obstructions); detailed route to 12 iterations;
   nets with a marker left take new guides and are routed once more; fill;
   supplies.

First try (top-final-9, top-signoff-11, flat-9)
-----------------------------------------------

``make top-final NUM_CORES=11`` with the stage's first version, which was
not committed: it differed from ``1f20ee6`` in the three points that this
try showed, listed below. 67 minutes for the finishing stage, most of it in
two detailed routes. The stage's log::

   [INFO FLW-0970] Routed database: setup -0.8 ps, hold 0.5 ps
   [INFO FLW-0971] Skew: partitions' latest register 688.0 ps, top's latest 686.2 ps, floor 594.0 ps.
   [INFO FLW-0974] Added 16 skew buffers.
   [INFO FLW-0976] Resized 0 clock drivers and added 1 clock buffers.
   [INFO RSZ-0038] Inserted 21 buffers in 19 nets.
   [INFO FLW-0989] Sized 5 cells for setup.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0977] Added 18 delay cells at the partitions' scan inputs.
   [INFO FLW-0978] Cells added 58, resized 6; the top's earliest register at 594.8 ps against the floor of 594.0 ps.
   [INFO FLW-0980] 73 nets lose their wires.

The detailed route found 886 violations after its first iteration (10 min
49 s at 11 threads, peak 19.8 GB) and 18 after the sixth, all M6 shorts of
the five marker nets at the same places; routed again on their old guides,
those nets ended with 36.

``signoff run signoff/swb_top.toml --only`` as top-signoff-9 ``--out
build/signoff/top-11 -j 5`` (top-signoff-11, 14 minutes): electrical passes
(no slew pin left at any corner) and clocks passes (clock slew and port
skew), hold +3.6 ps; grid and IR fail on 34 supply pins of the new clock
buffers, which global_connect skips since they are dont_touch like the rest
of the tree; setup -98.3 ps, through a delay cell (HB1xp67, 181.6 ps) that
``repair_design`` took as a slew buffer, since the delay cells were free
from the start of the session; routing and LVS as before (18 M6 shorts, 1
short). ``make flat-timing NUM_CORES=2`` (flat-9)::

   FAIL  flat setup (slow, func, SPEF parasitics): worst slack -98.3 ps, total negative slack -98.3 ps
   PASS  flat skew (slow, SPEF parasitics): 94.7 ps, limit 100 ps, over 88464 core_clk registers, latency 594.8 ps (u_xbar.u_part_queue_0_1.place[20]$_DFFE_PP_/CLK) to 689.5 ps (u_bcast.stage[0].valid$_SDFF_PP0_/CLK)
   PASS  flat hold (fast, func, SPEF parasitics): worst slack 1.3 ps, total negative slack 0.0 ps
   PASS  flat skew (fast, SPEF parasitics): 81.9 ps, limit 100 ps, over 88464 core_clk registers, latency 362.7 ps (u_band.u_gate.hold[0]$_SDFFE_PP0P_/CLK) to 444.6 ps (u_bcast.stage[0].valid$_SDFF_PP0_/CLK)

Changes after it (commit ``1f20ee6``): the delay cells are freed for hold
repair only; the tree's cells are released for ``global_connect``, and the
stage stops if a supply pin is left on no net; the partitions' M6
obstructions are closed to the ECO's global route, and nets with a marker
left take new guides before their second route; the clock slew step runs
before the skew step, so that the skew floor sees the clock buffer's delay
(the buffered broadcast register became the latest, 689.5 ps).

Second try (top-final-10, stopped)
----------------------------------

``make top-final NUM_CORES=11`` at ``1f20ee6``. The threshold swaps gave
top-final-8's 856 swaps again, and the ECO the same cells as the first try
with one more sizing (OR3x1 to OR3x2, flow setup +10.6 ps). Its route
after the fifth iteration again had the five marker nets' M6 shorts at the
same places: their guides had not changed. Three probes on top-route-7's
database (scratch scripts, one net, ``net24120``) read the net's guides
after ``global_route -end_incremental`` with its wires destroyed: with the
partitions' M6 closed by region adjustments (over each obstruction, or over
each whole partition), with one of its pins reconnected, or with its cell
moved and moved back, the guides were the old ones in every case. The run
was stopped in its marker round.

Third try (top-final-11)
------------------------

``make top-final NUM_CORES=11`` at ``aef3239`` (46 minutes for the whole
finishing stage): the marker nets now take detour guides before the route.
The stage's log::

   [INFO FLW-0936] Threshold swaps: 856 kept, 0 taken back; setup -26.2 to 0.4 ps, hold -0.2 to -0.2 ps
   [INFO FLW-0968] 2064 partition M6 obstructions closed to the ECO's global route.
   [INFO FLW-0990] Clock slew: net clknet_4_12_0_u_bcast.column_clk\[0\] at 66.2 ps, driver clkbuf_4_12_0_u_bcast.column_clk\[0\] (BUFx24_ASAP7_75t_L): 1 loads take BUFx12f_ASAP7_75t_L at (129.68, 181.31).
   [INFO FLW-0971] Skew: partitions' latest register 688.0 ps, top's latest 686.2 ps, floor 594.0 ps.
   [INFO FLW-0974] Added 16 skew buffers.
   [INFO RSZ-0038] Inserted 21 buffers in 19 nets.
   [INFO FLW-0989] Sized 6 cells for setup.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0977] Added 18 delay cells at the partitions' scan inputs.
   [INFO FLW-0978] Cells added 58, resized 7; the top's earliest register at 594.8 ps against the floor of 594.0 ps.
   [INFO FLW-0980] 77 nets lose their wires.
   [INFO FLW-0965] Detour: net24207 crosses u_part_0 on M6 in 246.810 to 247.950 um.
   [INFO FLW-0965] Detour: net24108 crosses u_part_0 on M6 in 300.960 to 302.100 um.
   [INFO FLW-0965] Detour: net24305 crosses u_part_1 on M6 in 300.960 to 302.100 um.
   [INFO FLW-0965] Detour: net24123 crosses u_part_2 on M6 in 300.960 to 302.100 um.
   [INFO FLW-0965] Detour: net24120 crosses u_part_3 on M6 in 300.960 to 302.100 um.
   [INFO FLW-0983] 0 nets have router markers after the ECO's route.

The detailed route, over the whole die at 11 threads (24 min 22 s, peak
21.3 GB), left 853, 33, 22, 5, 5 and 0 violations after its first six
iterations; the five before the last lay at the north end of gap 3 on a
net of the ECO's slew buffers. The flow's final report reads setup +11.45
ps and hold +3.55 ps.

Flat timing (flat-10)
---------------------

``make flat-timing NUM_CORES=2`` on top-final-11 with eight copies of
part-final-7::

   PASS  flat setup (slow, func, SPEF parasitics): worst slack 18.9 ps, total negative slack 0.0 ps
   PASS  flat skew (slow, SPEF parasitics): 94.7 ps, limit 100 ps, over 88464 core_clk registers, latency 594.8 ps (u_xbar.u_part_queue_0_1.place[20]$_DFFE_PP_/CLK) to 689.5 ps (u_bcast.stage[0].valid$_SDFF_PP0_/CLK)
   PASS  flat hold (fast, func, SPEF parasitics): worst slack 1.3 ps, total negative slack 0.0 ps
   PASS  flat skew (fast, SPEF parasitics): 81.9 ps, limit 100 ps, over 88464 core_clk registers, latency 362.7 ps (u_band.u_gate.hold[0]$_SDFFE_PP0P_/CLK) to 444.6 ps (u_bcast.stage[0].valid$_SDFF_PP0_/CLK)

against flat-8's +7.8 ps, 110.6 ps, -2.4 ps and 81.7 ps. The latest
register is now the broadcast register that the ECO gave a clock buffer of
its own (689.5 ps, 1.5 ps after partition 0's latest); the skew step's floor
was set before that buffer's wire was routed, so the margin to the limit is
5.3 ps.

Sign-off (top-signoff-12, -13, -14 on top-final-11)
---------------------------------------------------

``signoff run signoff/swb_top.toml --only`` as top-signoff-9 ``--out
build/signoff/top-12 -j 3`` (top-signoff-12): every check that it reached
passes on its items, and fails only on the pending rows that nothing fails
under any more (slack, electrical, routing, lvs). It was stopped after 13 of
its checks, with clocks, sdc, constrained, exceptions and goals still
running, together with top-signoff-13, a full run started beside it on the
old pending rows (both in one process group). The rows of the classes
that pass (``swb_top:slack``, ``clocks``, ``electrical``, ``routing``,
``lvs``) and the flat timing row were then taken out of signoff/pending.

Project checks and scan (checks-10, scan-top-8)
-----------------------------------------------

``make checks NUM_CORES=2`` on top-final-11 and part-final-7 (checks-10):
``checks: all passed``. SLVT share top 5.70% of logic cells (3,339 of
58,534), partition 4.76%, whole design 4.91% (limit 28%); partition
utilization 54.1% and aspect 1.586; channels 11.664 to 11.900 um; 218 top
chains, 11,377 scan flops, longest 465; idle power::

   PASS  idle share: 6.39% of full load (6.419 of 100.460 mW), standard cells of swb_top and 8 x swb_part, SRAMs excluded, typical corner; limit 15%

``make scan-top NUM_CORES=2`` (scan-top-8) on top-final-11::

   PASS  scan_shift: 218 chains, 88673 flops, longest 465; each output unknown until its length, then 34715 bits matched over 565 edges

``signoff run signoff/swb_top.toml --record -j 5`` on top-final-11
(top-signoff-14, 77 minutes, DRC 4,462 s of it)::

   PASS  drc          3 of 3 items passed, 4462 s
           note: the deck ran on 339 of the die's 1692 windows; --seed draws others
           note: 176951 markers lie in 20 rules that stock blocks break too, and are not judged
   SIGNOFF PASS swb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =====================  =====================
Figure                         top-signoff-9          top-signoff-14
                               (top-final-8)          (top-final-11)
=============================  =====================  =====================
Setup, SS, func                -1.1 ps (1 endpoint)   +7.9 ps (``fig_tvalid``
                                                      to ``swath_binned``)
Outputs, SS, func              +57.5 ps               +59.2 ps
Hold, FF / SS                  +0.5 / +6.6 ps         +3.6 / +20.8 ps
Shift setup / hold, SS         +720.0 / +6.6 ps       +720.0 / +20.8 ps
Clock slew, TT                 63.6 ps (1 pin)        54.6 ps (0 pins over)
Port skew                      30.8 ps                30.8 ps
Slew over the limit, SS        19 (0.341 ns)          0 (worst 0.287 ns)
Router violations              19                     0
LVS shorts                     1                      0
DRC (sampled windows)          pass (339 of 1,692)    pass (339 of 1,692)
IR drop                        1.88%                  1.88%
Power                          273.8 mW               273.8 mW
Placed top cells               58,476                 58,534
=============================  =====================  =====================

The bench (16 of 16), gatesim (24 of 24), mutants, coverage, equivalence
and rtl pass in the same run. The sampled DRC windows are those that
sign-off draws by default; the other 1,353 windows were not run.

.. image:: swb_top_final_11.png

M6 (blue) and M7 (red) of top-final-11's GDS (``scripts/gds_image.py``).

Hand-off views (views-4)
------------------------

``make views-frozen NUM_CORES=2`` after top-final-11: the partition's views
were unchanged (every stage's inputs unchanged), and the top's GDS,
netlist, LEF, SPEF of each corner and Liberty at slow, typical and fast
(one session each) were written again from top-final-11 (14:27 to 14:31 by
the files' times). The ECO views were not written again (views-3 holds
those of eco-top-6).

Kit update ECO of top-final-11 (eco-top-7, eco-top-8)
-----------------------------------------------------

``make eco-top NUM_CORES=8`` at ``aef3239`` with the ECO changes of
``001617b`` in the work tree (eco-top-7): ``eco/eco_macros.tcl`` gave the
eight partitions the ECO abstract::

   [INFO FLW-0993] 8 instances of swb_part take the ECO abstract from /work/main/build/eco/swb_part_abstract/swb_part.lef.

The threshold swaps then left setup -11.3 ps (flow, SPEF before SDC in the
finishing ECO). At the frozen top's clock slew bound (60 ps at the slow
corner) the finishing ECO buffered the eight partition clock pins (61.1 to
61.9 ps under the updated RC), and ``detailed_placement`` stopped on one of
those buffers, placed at its partition's centre (DPL-0033). Read by hand in
a scratch session on the swapped database, the worst setup paths were the
core reset synchronizer's release through 16 BUFx16f repair buffers into
``u_xbar.u_part_queue_1_0.write[0]`` (-11.3 ps) and the ``fig_tvalid``
input into ``swath_binned`` (-10.3 ps), with five more endpoints under 0.

eco-top-8 at ``001617b`` (a macro load counts at its pin; the ECO's clock
slew bound is 64 ps at the slow corner, from eco-top-signoff-3, where 1 of
11,381 clock pins was over 60 ps at the typical corner)::

   [INFO FLW-0976] Resized 0 clock drivers and added 0 clock buffers.
   [INFO FLW-0971] Skew: partitions' latest register 703.0 ps, top's latest 711.1 ps, floor 617.1 ps.
   [INFO FLW-0974] Added 8 skew buffers.
   [INFO RSZ-0038] Inserted 26 buffers in 26 nets.
   [INFO FLW-0989] Sized 3 cells for setup.
   [INFO FLW-0970] After setup sizing: setup -10.3 ps, hold 3.6 ps
   [INFO FLW-0978] Cells added 34, resized 3; the top's earliest register at 617.6 ps against the floor of 617.1 ps.
   [INFO FLW-0980] 39 nets lose their wires.

Its detailed route at 8 threads stopped in its first try on DRT-1231 (no
access point on a scan input pin of ``u_xbar.u_part_queue_0_2``), and its
second try left 1,064 violations after the first iteration and 25 after
the twelfth; the marker round of 30 nets was running when this record was
written. The ECO's sign-off, ``make eco-changes``, ``make eco-checks`` and
``make eco-sim-checks`` on it have not run. Setup under the updated
capacitance has now missed with three repairs (threshold swaps, eco-top-6;
the placing repair, eco-top-4; sizing and buffers, eco-top-8) and stays
pending.

What is still open
------------------

- The kit update ECO of the top (above).
- The release run, ``make signoff`` from a clean checkout, has not run.
- DRC has run on the windows that sign-off samples (339 of 1,692) only.
- The threshold swap stage reads the SDC before the SPEF; the finishing ECO
  after it reads them in the right order.
