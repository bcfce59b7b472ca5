Revised top, third route: partition rows on the M6 tracks and narrow rail stacks
================================================================================

The machine that held every database of the earlier runs was replaced, so
this record starts from an empty build folder: the partition was rebuilt
from committed files (``part-final-7``), signed off again, and the top was
built on its views with the changes below.

Partition rebuilt (part-final-7, part-signoff-6)
------------------------------------------------

``make part-final NUM_CORES=12`` at commit ``5f11d45`` into an empty build
folder, 1 h 15 min from synthesis to GDS (detailed route 41 min 53 s). The
partition's RTL and flow are those of part-final-6 (flow of ``f63b83a``;
``rtl/swb_pkg.sv`` has changed since only in top parameters), which ran at
six threads. The tree and repair steps gave the same counts as part-final-6
(1,071 hold buffers after the tree, 184 at the global route, 44 hold buffers
and 5 scan enable buffers in the finishing ECO), and the router ended at 0 violations. The flow's final
report reads setup +64.65 ps and hold +5.03 ps (part-final-6's record gives
+54.7 ps and +5.7 ps).

``signoff run signoff/swb_part.toml --record -j 3`` on it (part-signoff-6,
beside the top's flow): ``SIGNOFF PASS swb_part: 28 passed``. Its figures
are those of part-signoff-5 to the last digit (setup +55.2 ps at SS, hold
+5.7 ps at FF and +23.8 ps at SS, skew 44.4 ps, clock slew 35.7 ps, 39,316
cells, 6,618.43 um2 of cells, IR drop 0.366%, 0 router violations, mutants
100% and 90%, lines 99.37% and branches 98.80%), except power, 31.1828 mW
against 31.1757 mW.

Causes taken from the second route (runs/swb_top_revision_3.rst)
-----------------------------------------------------------------

- 30 of top-route-6's 73 violations were M6 shorts where top wires cross the
  north row and meet the partitions' M6 shapes. The top routes M6 over the
  partitions in the tracks that the partitions' own M6 wiring leaves free
  (the view obstructs M1 to M5 only). The rows stood on the 0.27 um row grid,
  which does not step in M6 pitches (0.064 um): by the floorplan's
  arithmetic the north row's M6 tracks fell 20 nm off the top's and the south
  row's 12 nm, so each partition wire took two top tracks and left gaps the
  router could not use.
- 31 M3 shorts and 11 M3 spacings lay in the outer channels over the fourth
  column and the east strip, against the grid's stacks from the M2 rails to
  the M7 straps. pdngen made each stack seven cuts wide, nearly the strap's
  width, so every rail under every strap carried an M3 pad of 0.496 um
  across 14 M3 tracks, and an M5 pad of 0.514 um across 11 M5 tracks (read
  from the database of grtprobe-fp2, below).

Changes (commit ``9500011``)
----------------------------

- ``flow/floorplan/swb_top_partitions.tcl``: each row sits at the position
  nearest to the old one where its partitions' M6 tracks coincide with the
  top's: the north row (R0) at 183.04 um, the south row (MX) at 11.868 um.
  The channels are 11.868 (south), 11.872 (spine) and 11.900 um (north),
  under the 12 um limit; FLW-0943 now checks the M6 alignment.
- ``flow/floorplan/swb_top_pdn.tcl``: ``add_pdn_connect -layers {M2 M7}``
  with ``-max_columns 2``: the stacks are two cuts wide. The floorplans'
  stack vias, counted in the databases of the two probes below::

     count   two cuts (grtprobe-fp)          seven cuts (grtprobe-fp2)
     10747   VIA23_1_2  0.106 x 0.028 um     VIA23_1_7  0.496 x 0.028 um
     10747   VIA34_1_2  0.118 x 0.034 um     VIA34_1_7  0.508 x 0.034 um
     10747   VIA45_1_2  0.124 x 0.046 um     VIA45_1_7  0.514 x 0.046 um
     10747   via5_6 1x1 0.046 x 0.054 um     via5_6 1x1 0.046 x 0.054 um
     10747   via6_7_1_2 0.544 x 0.054 um     via6_7_1_7 0.544 x 0.054 um

- ``flow/swb_top/config.mk``: the finishing stage's threshold swaps aim 30 ps
  inside setup and at 80% of the slew limit (10 ps and 90% before), since
  the flow's extraction read the worst input path of top-final-7 19 ps kinder
  than sign-off did.

Probe at placement (grtprobe-fp, grtprobe-fp2)
----------------------------------------------

Two scratch tops from the same partition views (written from the rebuilt
partition's tree database, 4_cts, whose M6 is obstructed, since it is not
routed), the same rows on the M6 tracks, placed by the flow at two threads,
then globally routed without timing by the top's layer settings
(``global_route -congestion_iterations 10 -allow_congestion``). Only the
stacks differ::

                 full-width stacks (grtprobe-fp2)   two-cut stacks (grtprobe-fp)
   M3 resource        940,842   overflow 636           1,016,861   overflow 495
   M4 resource        939,001   overflow 1,064           938,881   overflow 978
   M5 resource        843,582   overflow 171             902,909   overflow 103
   Total overflow     3,601                            3,233

The overflow is where it was in top-grt-33, at the north and south ends of
gap 3 (x 346 to 352 um). A first pair of probes with views written from the
partition's floorplan database stopped in the placer's timing-driven
buffering (RSZ-2008, ``wire step options empty`` on an input buffer) with
either stack, and was dropped.

Tree and global route (top-cts-24, top-grt-34)
----------------------------------------------

``make top-grt NUM_CORES=12`` at commit ``9500011`` on the views of
part-final-7, from synthesis (45 minutes in all). The tree stage's log::

   [INFO FLW-0989] Tap round 1: partition pins 380.2 to 382.5 ps, their registers 616.4 to 680.0 ps, target 648.2 ps, 195 delay buffers added
   [INFO FLW-0919] Leaf round 1: 297 delay buffers ahead of root gate enable registers
   [INFO RSZ-0038] Inserted 1494 buffers in 538 nets.
   [INFO RSZ-0046] Found 1639 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO FLW-0991] core_clk registers 614.0 to 708.8 ps, spread 94.8 ps, by segment in 4_cts_segments.txt
   worst slack max -78.96
   worst slack min 14.95

The segment report's widest spreads are inside the crossbar's record data
segments over the third column (``u_xbar_u_gate_0_col3`` 622.2 to 702.5 ps,
``u_xbar_u_gate_1_col3`` 625.3 to 708.8 ps, 804 sinks each), as in top-cts-23;
every other segment lies within 626 to 690 ps. The global route::

   M2              610319        214346           35.12%             3 /  0 / 171
   M3             1016861        335582           33.00%             0 /  4 / 26
   M4              938881        270889           28.85%             6 /  1 / 217
   M5              902909        219783           24.34%             1 /  4 / 39
   M6             1386171        144988           10.46%             3 /  1 / 390
   M7             2061302         54422            2.64%             0 /  6 / 818
   Total          6916443       1240010           17.93%            13 / 16 / 1661

against 1,760 tracks in top-grt-33 (M7 923, M6 361, M4 214, M2 197). The
stage's repair took setup from -98.5 to -24.3 ps (4 endpoints left, the
band map's ``swath_binned`` register; endpoint TNS -21.6 to -0.07 ns) and
inserted 250 hold buffers for +15.0 ps. The overflow stays at the north and
south ends of gap 3 (``swb_top_grt_34.png``: horizontal layers left,
vertical right), where three placements did not clear it
(runs/swb_top_revision_1.rst). With setup 2.2% of the period short on 4
endpoints, the detailed route was started.

.. image:: swb_top_place_34.png

.. image:: swb_top_grt_34.png

Detailed route (top-route-7)
----------------------------

``make top-route NUM_CORES=11``, beside CI and the partition's ECO.
Violations after each iteration::

   18275 1973 1229 147 101 65 64 64 21 21 21 19 19

(top-route-6: 22751 4167 3393 512 263 190 127 98 84 84 77 73 73), 57 min,
peak 18.4 GB, 710,776 um of wire and 657,003 vias. No M3 violation is left.
The 19 are 18 M6 shorts at five places where a top net's M6 segment, 1.3 to
1.9 um long, lies on a north-row partition's VDD strap (partitions 0 to 3, at
y 271.5 and 293.0 um), and one M2 spacing at the east end of the north
channel (x 348.6 um).

Finishing stage (top-final-8)
-----------------------------

``make top-final NUM_CORES=11``. Its first try stopped in the threshold
swap script: with the margin at 30 ps, input paths came into the candidate
list, and the script took the top instance that ``get_cells`` gives for a
port as a cell (``TypeError in method 'sta_to_db_inst'``). The script now
skips ports (commit below), and the second try ran::

   [INFO FLW-0935] Routed database: setup -26.2 ps, hold -0.2 ps, 45 nets over the slew limit
   [INFO FLW-0935] Round 1: 367 slew drivers and setup cells, 789 swapped, 0 taken back for hold: setup 0.4 ps, hold -0.2 ps, 10 nets over the slew limit
   [INFO FLW-0935] Round 2: 123 slew drivers and setup cells, 61 swapped, 0 taken back for hold: setup 0.4 ps, hold -0.2 ps, 9 nets over the slew limit
   [INFO FLW-0935] Round 3: 90 slew drivers and setup cells, 3 swapped, 0 taken back for hold: setup 0.4 ps, hold -0.2 ps, 9 nets over the slew limit
   [INFO FLW-0935] Round 4: 90 slew drivers and setup cells, 3 swapped, 0 taken back for hold: setup 0.4 ps, hold -0.2 ps, 9 nets over the slew limit
   [INFO FLW-0936] Threshold swaps: 856 kept, 0 taken back; setup -26.2 to 0.4 ps, hold -0.2 to -0.2 ps

Setup stops at +0.4 ps in the flow's reading because the worst path, the
``fig_tvalid`` input into the band map's ``swath_binned`` register, has no
cell left that a faster flavour of the same footprint could speed.

.. image:: swb_top_final_8.png

M6 (blue) and M7 (red) of top-final-8's GDS (``scripts/gds_image.py``).

Sign-off (top-signoff-9, top-signoff-10 on top-final-8)
-------------------------------------------------------

``signoff run signoff/swb_top.toml --only lock,size,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals --out
build/signoff/top-9 -j 5`` (17 minutes): ``SIGNOFF FAIL swb_top (not signed
off): 14 passed; failed: goals; open: routing, lvs, slack, clocks,
electrical``. Goals fail because the bench's figures are not in this run.
``--only drc,gatesim,equiv,rtl --out build/signoff/top-10 -j 3``
(top-signoff-10): equiv passes (6 of 6), gatesim passes (24 of 24, the bench
on the final netlists), rtl passes (7 of 7), and DRC passes::

   PASS  drc          3 of 3 items passed, 5337 s
           note: the deck ran on 339 of the die's 1692 windows; --seed draws others
           note: 176924 markers lie in 20 rules that stock blocks break too, and are not judged

The deck found nothing in the windows it sampled. Whether those windows
cover the five places of the route's M6 markers, which the routing and LVS
checks report, was not read.

=============================  =====================  =====================
Figure                         top-signoff-8          top-signoff-9
                               (top-final-7)          (top-final-8)
=============================  =====================  =====================
Setup, SS, func                -8.8 ps (1;            -1.1 ps (1; the
                               ``rd_rec_ready[1]``    ``fig_tvalid`` input
                               input)                 to ``swath_binned``)
Outputs, SS, func              +50.9 ps               +57.5 ps
Hold, FF / SS                  +6.8 / +20.6 ps        +0.5 / +6.6 ps
Shift setup / hold, SS         +694.4 / +20.6 ps      +720.0 / +6.6 ps
Clock slew, TT                 62.2 ps (1 pin)        63.6 ps (1 pin,
                                                      ``u_bcast.stage[0]
                                                      .valid``)
Port skew                      40.0 ps                30.8 ps
Slew over the limit, SS        16 (0.393 ns)          19 (0.341 ns)
Slew over the limit, TT / FF   3 / 7                  0 / 0
Router violations              73                     19
LVS shorts                     2                      1
IR drop                        1.87%                  1.88%
Placed top cells               58,344                 58,476
=============================  =====================  =====================

The LVS short joins VDD to three of the five nets of the M6 markers; sign-off
lists five V6 and M6 shorts to VDD at those places, at the partitions' VDD
straps. Sign-off reports 273.8 mW for the top with the partitions counted at
their own sign-off's figure (macro power 249.5 mW), against 274.8 mW in
eco-top-signoff-2.

Flat timing (flat-8)
--------------------

``make flat-timing NUM_CORES=2`` with eight copies of part-final-7::

   PASS  flat setup (slow, func, SPEF parasitics): worst slack 7.8 ps, total negative slack 0.0 ps
   FAIL  flat skew (slow, SPEF parasitics): 110.6 ps, limit 100 ps, over 88464 core_clk registers, latency 577.4 ps (u_xbar.u_rec_data_1.shift[1]$_SDFF_PP0_/CLK) to 688.0 ps (u_part_0/u_mem.u_bank_0.u_ram/clk)
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -2.4 ps, total negative slack -8.3 ps
   PASS  flat skew (fast, SPEF parasitics): 81.7 ps, limit 100 ps, over 88464 core_clk registers, latency 361.2 ps (u_xbar.u_rec_data_1.shift[1]$_SDFF_PP0_/CLK) to 442.9 ps (u_part_0/u_mem.u_bank_0.u_ram/clk)

against flat-7's 117.9 ps, 83.0 ps and -11.2 ps. The five hold misses run
from ``scan_in`` ports into the partitions' first chain flops (partitions 0
and 4 by 2.4 ps, 1, 5 and 6 by 1.6 ps or less), where sign-off of the top
reads the partitions' timing views.

Project checks and scan (checks-9, scan-top-7)
----------------------------------------------

``make checks`` on top-final-8 and part-final-7 (checks-9): SLVT share top
5.71% of logic cells (4.82% on top-final-7; the finishing stage swapped 856
cells one flavour faster), partition 4.76%, whole design 4.91% (limit 28%);
partition utilization 54.1% and aspect 1.586; channels 11.664 to 11.900 um
(limit 12); 218 top chains, 11,377 scan flops, longest 465. Idle power::

   PASS  idle share: 6.38% of full load (6.409 of 100.460 mW), standard cells of swb_top and 8 x swb_part, SRAMs excluded, typical corner; limit 15%

``checks: all passed``.

``make scan-top`` on top-final-8 (scan-top-7)::

   PASS  scan_shift: 218 chains, 88673 flops, longest 465; each output unknown until its length, then 34715 bits matched over 565 edges


Kit update ECO on the third route (eco-top-6, eco-top-signoff-3)
----------------------------------------------------------------

``make eco-top NUM_CORES=3`` on top-final-8 and the ECO partition's views
(eco-part from part-final-7, 149 buffers added as before), threshold swaps
alone::

   [INFO FLW-0938] Swapped 0 banned instances for their LVT twins.
   [INFO FLW-0935] Routed database: setup -17.6 ps, hold 0.4 ps, 21 nets over the slew limit
   [INFO FLW-0935] Round 1: 383 slew drivers and setup cells, 626 swapped, 0 taken back for hold: setup -17.6 ps, hold 0.2 ps, 21 nets over the slew limit
   [INFO FLW-0936] Threshold swaps: 683 kept, 0 taken back; setup -17.6 to -17.6 ps, hold 0.4 to 0.2 ps

``make eco-changes`` (eco-changes-5): partition 0 banned, 149 of 39,316
cells changed (0.379%, all added); top 0 banned, 639 of 58,476 changed
(1.093%, all resized in place); macros, die, core and ports unchanged at
both levels. Sign-off of the top's ECO (``--only`` as top-signoff-9 plus
frozen, ``--out build/signoff/eco-top-3``): ``SIGNOFF FAIL swb_top_eco``,
frozen passes, IR 1.90%, and the open classes are setup -20.4 ps on 12
endpoints (worst the same ``fig_tvalid`` input), hold -0.4 ps at TT on one
endpoint and +0.2 ps at FF, 61 slew pins at SS (12 at TT, 16 at FF), clock
slew 69.3 ps on the same broadcast register, the frozen route's 19
violations and 1 LVS short, and the ECO partition's LEF against the frozen
abstract in the top's database. The swaps cannot recover what the 10%
higher capacitance costs where the frozen top's paths already use the
fastest flavour; a sizing ECO needs a detailed route of the whole die
(eco-top-4 left 664 violations that way).

``make eco-sim-checks NUM_CORES=3`` (eco-sim-checks-2) on eco-top-6 and the
partition's ECO::

   PASS  scan_shift: 24 chains, 9662 flops, longest 403; each output unknown until its length, then 2434 bits matched over 503 edges
   PASS  scan_shift: 218 chains, 88673 flops, longest 465; each output unknown until its length, then 34715 bits matched over 565 edges
   FAIL  flat setup (slow, func, SPEF parasitics): worst slack -11.0 ps, total negative slack -50.8 ps
   FAIL  flat skew (slow, SPEF parasitics): 112.7 ps, limit 100 ps, over 88464 core_clk registers, latency 594.4 ps (u_xbar.u_rec_data_1.shift[1]$_SDFF_PP0_/CLK) to 707.1 ps (u_xbar.u_rec_data_5.place[0][29]$_DFFE_PP_/CLK)
   PASS  flat hold (fast, func, SPEF parasitics): worst slack 0.0 ps, total negative slack 0.0 ps
   PASS  flat skew (fast, SPEF parasitics): 84.5 ps, limit 100 ps, over 88464 core_clk registers, latency 370.3 ps (u_band.u_gate.hold[0]$_SDFFE_PP0P_/CLK) to 454.8 ps (u_part_0/u_mem.u_bank_0.u_ram/clk)

Hand-off views (views-3)
------------------------

``make views NUM_CORES=3`` wrote, for both levels and both the frozen
databases (top-final-8, part-final-7) and their ECOs, the GDS, LEF, Liberty
at slow, typical and fast (one session each), the netlist, the SPEF of each
corner and the SDC of each mode under ``build/views``; a second ``make
views`` found every stage's inputs unchanged and ended with status 0.

What is still open on the top
-----------------------------

- The 18 M6 shorts at five places on the north row's partition VDD straps,
  with the one LVS short among them, and one M2 spacing. A marker repair of
  those six nets on the routed database was not tried: the finishing ECO's
  whole-die detailed route took 21 minutes for its first iteration on
  top-final-4.
- Setup -1.1 ps on the ``fig_tvalid`` input path and 19 slew pins at SS:
  both need sizing or buffers, not threshold swaps.
- Clock slew 63.6 ps at TT on a broadcast stage 0 register, as on
  top-final-7 (62.2 ps on another register of the same stage): the leaf net
  of that stage needs another leaf buffer.
- Flat skew 110.6 ps at SS: the record data segments over the third column
  spread 80 ps inside each segment after the tree (622.2 to 702.5 and 625.3
  to 708.8 ps), against at most 63 ps for every other segment.
- Flat hold -2.4 ps on five scan inputs into partitions, which sign-off
  reads through the partitions' timing views with margin. A swap of those
  inputs' buffers to a slower flavour, which keeps the wires, would add the
  delay; it was not tried.
