Revised top, fourth build: swath-end dispatch and scan_en in shift mode
=======================================================================

Two faults of the signed-off top (top-final-11) changed its RTL and its
constraints, so the top was laid out again. The build folder was empty at
the start, so the partition was rebuilt from committed files as well; its
RTL and flow mode are unchanged.

Request router at the end of a swath (commit ``e574346``)
----------------------------------------------------------

Once fewer than four requests of a parity remained, the arbitration let only
the lowest live port of that parity dispatch in a cycle. Three requests for
three partitions, presented at one edge on ports 1, 2 and 3 after port 0 had
taken the swath's first 61 tiles, took 11, 12 and 13 cycles to their first
records. The router now ranks the live heads of a parity that are in range
from the lowest port, and the head of rank k may go while at least k
requests remain. The flags that give "at least k remain" are the registered
``at_least`` comparisons picked by the pending count, as before, so the
arbitration still starts from registers. A head out of range is not counted
and holds none back.

The latency test gained two swaths of one record a tile at W 8, with the
last three requests on ports 1, 2 and 3 and on ports 1, 1 and 3. Local
Verilator builds of the bench, old and new router::

   old router   FIGURE swath_end_first_record_cycles_three_ports 13
                FIGURE swath_end_first_record_cycles_two_ports 13
                BENCH FAIL last three requests of a swath on ports 1, 2 and 3: a first record after 13 cycles, limit 11
   new router   FIGURE swath_end_first_record_cycles_three_ports 11
                FIGURE swath_end_first_record_cycles_two_ports 11
                BENCH PASS

The first sign-off bench run on the new RTL (bench-rev-2) failed its
capacity run at seed 1: a core reset that fell on a core edge read
``rd_req_ready`` high with no configuration, because the monitor read the
outputs from before the edge and the model's configuration after it. The
bench's two configuration checks now need the reset pin high (commit
``6f0433b``), and bench-rev-3 passed 16 of 16.

scan_en in shift mode (commit ``55b7e62``)
-------------------------------------------

Both SDCs held ``scan_en`` at 1 by case analysis in shift mode and at 0 in
func, so no sign-off mode had a path from it, and only the flow's own mode
bounded it. Shift mode now keeps ``test_mode`` (and, at the top, both
resets) at 1 and leaves ``scan_en`` free. Its paths to every scan flop's SE
pin and every clock gate's test pin are timed at the 10 ns period with the
40% input budget, at the top to the partitions' ``scan_en`` pins by their
timing views, and in the partition's own sign-off to its pins. Flat timing
in shift mode times the whole tree at once (``make flat-timing``).

Partition rebuilt (part-final-8, part-signoff-7)
------------------------------------------------

``make part-final NUM_CORES=12`` at commit ``55b7e62`` into an empty build
folder, 1 h 32 min from synthesis to GDS beside the bench runs. The
partition's RTL and its flow mode are those of part-final-7, and the
finishing stage gave the same counts (44 hold buffers, 5 scan enable
buffers, 0 router violations). ``signoff run signoff/swb_part.toml --record
-j 3`` (part-signoff-7): ``SIGNOFF PASS swb_part: 28 passed``, with
part-signoff-6's figures (setup +55.2 ps at SS, hold +5.7 ps at FF, skew
44.4 ps, clock slew 35.7 ps, 39,316 cells, power 31.1828 mW, IR drop
0.366%). Shift mode now times 49,290 endpoints (39,566 with ``scan_en``
held) and passes at +3,788.6 ps at SS, its worst path the ``rq_valid``
input into a clock gate. The ``scan_en`` paths alone, from the same
sessions with ``report_checks -from scan_en`` added::

   corner  setup slack   arrival    hold slack
   SS      +4,633.8 ps   5,306.3 ps   +92.7 ps
   FF      +5,055.4 ps   4,688.7 ps   +48.7 ps

Tree and global route (top-cts-25, top-grt-35)
----------------------------------------------

``make top-grt NUM_CORES=12`` at commit ``1811d6b`` on the views of
part-final-8, from synthesis (40 minutes in all). The tree put core_clk
registers at 611.0 to 700.6 ps (89.7 ps; top-cts-24 94.8 ps), and setup read
-91.3 ps after it. The global route::

   M2              610265        215366           35.29%             4 /  0 / 204
   M3             1016861        335563           33.00%             1 /  3 / 24
   M4              938881        272518           29.03%             5 /  0 / 213
   M5              902909        220049           24.37%             0 /  4 / 40
   M6             1386171        140477           10.13%             4 /  0 / 426
   M7             2061302         57175            2.77%             0 /  5 / 890
   Total          6916389       1241148           17.95%            14 / 12 / 1797

The overflow lies at the north and south ends of gap 3, as in top-grt-34
(1,661 tracks), where the detailed route cleared it before. The stage's
repair took setup from -221.2 to +1.0 ps in the flow's reading (676
endpoints to none) and inserted 16 hold buffers. Its hold table ends at
-7.5 ps on a port's ``tile_done`` register with RSZ-0064 (not every hold
check repaired within the 15 ps margin), which the finishing stage's hold
cells address. With setup met, the detailed route was started.

.. image:: swb_top_grt_35.png

Detailed route (top-route-8)
----------------------------

``make top-route NUM_CORES=12`` at commit ``807b05b``. Violations after each
iteration::

   18402 2267 1311 120 71 55 55 26 26 24 24 23 23

(top-route-7: 18275 1973 1229 147 101 65 64 64 21 21 21 19 19), 58 min. The
23 are 20 M6 shorts and 2 V6 cut spacings at five places where a top net's
M6 segment lies on a north-row partition's VDD strap (y 271.5, 287.2 to
287.5 and 293.0 um), and the M2 spacing at the east end of the north
channel (x 348.6 um) that top-route-7 also left.

Finishing stage (top-final-12)
------------------------------

``make top-final NUM_CORES=12``. The threshold swaps took setup from -7.2
to +23.4 ps in the flow's reading (773 swaps kept, 4 taken back for hold, 8
nets left over the slew limit). The finishing ECO then stopped at
``check_placement``::

   [INFO FLW-0975] Clock slew: net clk_leaf_delay_8_net at 69.9 ps, driver clk_leaf_delay_8 (BUFx12f_ASAP7_75t_L) becomes BUFx16f_ASAP7_75t_L.
   [INFO FLW-0975] Clock slew: net clk_leaf_delay_8_net at 65.9 ps, driver clk_leaf_delay_8 (BUFx16f_ASAP7_75t_L) becomes BUFx24_ASAP7_75t_L.
   [WARNING DPL-0005] Overlap check failed (1).
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

``check_placement -verbose`` on a copy of the stage (scratch script, not
kept) named the pair: the leaf delay buffer ``clk_leaf_delay_8``, grown in
place to a BUFx24, over its neighbour ``_63424_``. The tree's buffers are
FIXED, and the stage locked every unchanged cell and left FIXED cells as
they were, so the legalizer could move neither. The stage now sets a FIXED
cell whose master changed to PLACED for ``detailed_placement`` and back to
FIXED after it (commit ``5f7ab65``), and the stage ran again.

The second try (``make top-final NUM_CORES=14`` at ``5f7ab65``, 42 min)
repeated the swaps to the count, and its finishing ECO ran through::

   [INFO FLW-0987] Clock slew at the slow corner: st_dup_q[3]$_SDFF_PN0_/CLK 108.5 ps
   [INFO FLW-0990] Clock slew: net clknet_3_3__leaf_clk_segment_spine_3_net at 108.5 ps, driver clkbuf_3_3__f_clk_segment_spine_3_net (BUFx24_ASAP7_75t_L): 12 loads take BUFx12f_ASAP7_75t_L at (375.77, 178.36).
   [INFO FLW-0990] Clock slew: net clk_leaf_delay_8_net at 63.6 ps, driver clk_leaf_delay_8 (BUFx24_ASAP7_75t_L): 7 loads take BUFx12f_ASAP7_75t_L at (229.46, 165.80).
   [INFO FLW-0971] Skew: partitions' latest register 683.3 ps, top's latest 681.9 ps, floor 589.3 ps.
   [INFO FLW-0974] Added 9 skew buffers.
   [INFO RSZ-0038] Inserted 32 buffers in 31 nets.
   [INFO FLW-0988] Setup: input253 BUFx2_ASAP7_75t_L becomes BUFx3_ASAP7_75t_L, worst setup 1.8 ps.
   [INFO FLW-0970] After hold repair: setup 1.8 ps, hold 8.0 ps
   [INFO FLW-0978] Cells added 48, resized 6; the top's earliest register at 590.5 ps against the floor of 589.3 ps.
   [INFO FLW-0964] 5 marker nets take detour guides.
   [INFO FLW-0983] 0 nets have router markers after the ECO's route.

The ECO's route of 73 nets went 1037 24 12 11 11 6 6 0 over its
iterations. The five marker nets are those of the route's M6 shorts on the
north row's straps, as in top-final-11.

.. image:: swb_top_final_12.png

M6 (blue) and M7 (red) of top-final-12's GDS (``scripts/gds_image.py``).

Sign-off (top-signoff-15, top-signoff-16)
-----------------------------------------

``signoff run signoff/swb_top.toml --record -j 8`` on top-final-12
(top-signoff-15, from the work tree of ``5f7ab65``, 49 minutes):
``SIGNOFF FAIL swb_top (not signed off): 27 passed; failed: slack,
electrical``. DRC passed on the 339 of 1,692 windows that sign-off samples
(2,859 s), with routing (0 router violations), LVS, IR drop (1.90%), power
(274.0 mW), clocks (clock slew 50.5 ps), gatesim, equivalence, crossings,
the bench, coverage and mutants. Func mode passes:
setup +3.4 ps at SS (the ``fig_tdata[30]`` input into ``u_fig_in.in_fig``),
hold +3.9 ps at FF and +11.8 ps at SS. Two checks failed::

   FAIL  electrical   11 of 13 items passed, 167 s
           fail slew/func/SS: 3 pins over; worst _69869_/A 0.3426 ns (at most 0.32), _69872_/A1 0.3425 ns (at most 0.32)
   FAIL  slack        30 of 33 items passed, 170 s
           fail setup/shift/SS: -4.9774 ns (at least 0), scan_en to u_regs.snap_row_splits[15]$_SDFFE_PP0P_/SE; 235 of 35678 endpoints miss, by 1087 ns in all

The shift failure is the constraint's. ``scan_en`` is an input on
``core_clk``, and its paths into the 235 ``fab_clk`` flops of the fabric
chains took the 1.111 ns crossing bound between the two clocks::

                              1.1110    1.1110   max_delay
                                        6.0258   data arrival time
                                       -4.9774   slack (VIOLATED)

In shift mode the SDC now gives ``scan_en`` an input delay on ``fab_clk``
too, which keeps the fabric flops' hold check, and bounds its paths by the
10 ns period with ``set_max_delay -from scan_en``, which overrides the
clock-to-clock bound (commit ``be16dbe``). The sign-off's own shift
sessions, run again on a copy with that SDC, read::

   scan_en into   setup SS      setup FF      hold SS     hold FF
   core_clk       +319.8 ps     +1,956.6 ps   +141.3 ps   +55.4 ps
   fab_clk        +3,745.4 ps   +4,418.7 ps   +227.1 ps   +104.4 ps

The worst ``scan_en`` path runs through about 50 buffers of the top's slew
repair, 5.2 ns at SS, to a crossbar flop's SE pin. ``signoff run
signoff/swb_top.toml --only lock,slack,sdc,exceptions,constrained,clocks,
electrical,corners,parasitics --out build/signoff/top-signoff-16 -j 4`` at
``be16dbe`` then passed slack (33 of 33) and failed only electrical, on the
same 3 pins. Those pins lie on one net that the finishing ECO's slew repair,
which reads the flow's extraction, took to be under the limit.

Flat timing (flat-11)
---------------------

``make flat-timing NUM_CORES=3`` on top-final-12 and eight copies of
part-final-8 with both SPEFs. Func mode::

   PASS  flat setup (slow, func, SPEF parasitics): worst slack 22.9 ps, total negative slack 0.0 ps
   PASS  flat skew (slow, SPEF parasitics): 92.6 ps, limit 100 ps, over 88464 core_clk registers, latency 589.6 ps (u_xbar.u_part_queue_0_0.place[19]$_DFFE_PP_/CLK) to 682.2 ps (u_part_6/u_mem.u_bank_0.u_ram/clk)
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -3.7 ps, total negative slack -11.2 ps
   PASS  flat skew (fast, SPEF parasitics): 83.7 ps, limit 100 ps, over 88464 core_clk registers, latency 355.3 ps (u_band.u_gate.hold[2]$_SDFFE_PP0P_/CLK) to 439.0 ps (u_part_6/u_mem.u_bank_0.u_ram/clk)

The hold misses are four partition scan inputs (``scan_in[29]`` into
``u_part_1/u_lane.span_sl3[8]``, -3.7 ps; ``scan_in[125]``, ``scan_in[117]``
and ``scan_in[77]``, -2.5 to -1.7 ps). The finishing ECO's scan-input step
reads them against the partition's timing view, where they pass, and added
no delay cell. The shift sessions ran first on the SDC before ``be16dbe``
(-4,951.8 ps, and the script found no ``scan_en`` path, since it took only a
single path group; commit ``20a8e5a`` takes the worst of them), then again
on the SDC of ``be16dbe``::

   PASS  flat setup (slow, shift, SPEF parasitics): worst slack 345.5 ps, total negative slack 0.0 ps
   PASS  flat scan_en setup (slow, SPEF parasitics): worst slack 345.5 ps, arrival 9869.2 ps at u_xbar.u_row_result_0_0.result_data[27]$_DFF_P_/SE
   FAIL  flat hold (fast, shift, SPEF parasitics): worst slack -3.7 ps, total negative slack -11.2 ps
   PASS  flat scan_en hold (fast, SPEF parasitics): worst slack 56.1 ps, arrival 480.4 ps at u_fig_in.s2_row_low[2]$_SDFFCE_PP0P_/SE

Scan (scan-top-9)
-----------------

``make scan-top`` on top-final-12: every chain shifts (218 chains, 88,673
flops, longest 465, 34,715 bits matched over 565 edges).

Checks (checks-11) and the recorded figures
-------------------------------------------

``make checks`` on top-final-12 and part-final-8: every check passes. SLVT
share 5.47% of the top's logic cells, 4.76% of the partition's and 4.87%
over the whole design; channels 11.664 to 11.900 um; partition utilization
54.1%; every scan flop on a chain (longest 465); idle power 6.59% of full
load (6.349 of 96.380 mW).

top-signoff-15 wrote runs/signoff.csv with its shift-mode slack (-4.977 ns)
as the top's setup figure, so ``signoff run signoff/swb_top.toml --only
slack --record`` (top-signoff-17, on the SDC of ``be16dbe``) wrote the slack
figures again: setup +3.4 ps, hold +3.9 ps.

CI rehearsals
-------------

``.ci/run`` in clean clones with an empty HOME: ci-14 on ``807b05b`` (8
passed, about 27 minutes beside the top's route) and ci-15 on ``3b1cd40``,
with the shift-mode SDC of ``be16dbe`` (8 passed, about 18 minutes).

What was not run
----------------

The kit update's ECO of either level on this build, ``make views``, the
partition's ``make scan-part`` and ``make reset-check``, and a sign-off run
of the top with every check on the SDC of ``be16dbe``. The slew pins and the
flat hold miss need a new finishing run.
