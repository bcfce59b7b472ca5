Kit update ECO of the top: flat timing closed
=============================================

Runs: ``eco-fix-dry-1`` to ``-4`` (dry runs of the top's finishing ECO),
``eco-top-13`` and ``eco-top-14``, ``eco-top-signoff-7`` and ``-8``,
``eco-changes-9`` and ``-10``, ``eco-sim-checks-5`` and ``-6``,
``eco-checks-5``, ``views-9``, ``ci-20`` and ``ci-21``; ``eco-checks-4`` and
``views-8`` were stopped. The
partition's ECO is eco-part-10 with its sign-off part-eco-signoff-5
(runs/kit_update_eco_4.rst); the top's ECO starts again from top-final-14.

Cause
-----

eco-top-11 passed sign-off, but flat timing (eco-sim-checks-3) read setup
-14.0 ps at SS at the clock gate enable behind ``u_part_6/bc_valid``,
where the top's own session read +36.0 ps through the partition's timing
view, which has no clock gating check. The path into the pin ran through
14 ``BUFx4f``/``BUFx6f`` buffers in the L flavour and an ``INVx1`` in the R
flavour (132.0 ps of slew at the pin), which the threshold swap stage had
left alone, since the top's view gave them slack. Sizing four of those
buffers up (eco-top-12) raised flat setup to -1.0 ps, then on the
``fig_tvalid`` input into ``u_band.current_band[35]``, [26], [44] and
[62]: flat timing counts the input budget from the mean clock arrival of
all 88,464 registers (729.2 ps), sign-off from the top's (720.9 ps), so a
path that sign-off passed by +8.3 ps missed by 1.0 ps. The same sizing moved
cells and nets, and sign-off read one pin, ``clone26802/A``, at 0.3212 ns of
slew at FF against 0.32 (eco-top-signoff-6; 0.3183 ns on eco-top-11).

Scratch sessions on eco-top-11's swapped database (the finishing ECO's
start) read, for the 11 registers that end ``fig_tvalid`` paths under
20 ps, 686.1 ps of setup slack or more on the paths that start at them and
22.1 ps of hold or more at their data pins; and ``clone26802/A`` at
318.1 ps at the fast corner, on a net of 32 loads over 92 um that
``repair_design`` rebuilds, after which the session's placement estimate
reads 199.2 ps there.

Change (``3ba2fdd``)
--------------------

Two steps of ``flow/route/fix_eco.tcl``, off unless set, and set by
``eco/eco.mk`` for the kit update's top ECO alone:

- ``FIX_PART_IN_SETUP_MARGIN`` (60 ps): each cell of the worst path to a
  partition data input under the margin, from the partition back, first
  takes a faster threshold flavour of the same cell, which keeps its
  footprint, pins and wires; the cell stays locked and its nets keep their
  wires. Other drives follow only if that is not enough, with a guard on the
  slew of the nets they load.
- ``FIX_INPUT_SKEW_MARGIN`` (20 ps): the registers that end a setup path
  from an input port under the margin take their clock through one more
  ``BUFx4f`` skew buffer at their centre, if each keeps 100 ps of setup on
  the paths from it and 12 ps of hold at its inputs, and its leaf lies 30 ps
  under the latest register.

The dry runs (``FIX_DRY=1`` on eco-top-11's swapped database), each about
8 minutes with 8 threads:

- eco-fix-dry-1: two flavour swaps raised ``u_part_6/bc_valid`` from 36.0
  to 65.2 ps (``u_part_2/bc_valid`` read 65.6 ps). Its skew step then
  delayed whole leaf nets and left all three alone, since a register on
  each had 12.4 to 13.2 ps of hold. A step that buffered nets still over
  300 ps of slew after ``repair_design`` found none, since the session's
  estimate of the rebuilt net of ``clone26802/A`` read 199.2 ps; it was
  taken out before the commit.
- eco-fix-dry-2: the skew step as committed, with a hold guard of 20 ps,
  moved four registers by about 12 ps and left seven with 14.0 to 18.5 ps
  of hold at some input, so the guard is 12 ps.

Top ECO (eco-top-13)
--------------------

``make eco-top NUM_CORES=7`` at ``3ba2fdd`` (54 minutes)::

   [INFO FLW-0936] Threshold swaps: 326 kept, 0 taken back; setup 3.2 to 8.2 ps, hold -5.6 to -5.6 ps
   [INFO FLW-0974] Added 14 skew buffers.
   [INFO FLW-0811] Input skew: leaf clknet_leaf_6_clk_segment_gap_2_north_net at 651.5 ps: 3 registers take BUFx4f_ASAP7_75t_L at (234.50, 328.90).
   [INFO FLW-0811] Input skew: leaf clknet_leaf_5_clk_segment_gap_2_north_net at 652.0 ps: 3 registers take BUFx4f_ASAP7_75t_L at (232.44, 328.55).
   [INFO FLW-0811] Input skew: leaf clknet_leaf_4_clk_segment_gap_2_north_net at 652.3 ps: 5 registers take BUFx4f_ASAP7_75t_L at (229.91, 322.46).
   [INFO FLW-0970] After input skew: setup 8.2 ps, hold 1.9 ps
   [INFO RSZ-0038] Inserted 43 buffers in 41 nets.
   [INFO FLW-0806] Partition input setup: _48389_ INVx1_ASAP7_75t_R becomes INVx1_ASAP7_75t_SL, 58.7 ps at u_part_6/bc_valid.
   [INFO FLW-0806] Partition input setup: load_slew22115 BUFx4f_ASAP7_75t_L becomes BUFx4f_ASAP7_75t_SL, 65.2 ps at u_part_6/bc_valid.
   [INFO FLW-0970] After hold repair: setup 8.2 ps, hold 3.2 ps
   [INFO FLW-0978] Cells added 63, resized 2; the top's earliest register at 626.9 ps against the floor of 626.7 ps.
   [INFO FLW-0980] 62 nets lose their wires.
   detailed route: 1345 29 9 2 2 0 violations; 0 nets with markers

The 11 ``fig_tvalid`` registers (``u_band.current_band[7]``, [16], [24],
[26], [33], [35], [42], [44], [51], [52], [62]) read 20.8 to 27.9 ps of
setup in the session after the skew step, against 8.0 to 15.5 ps before; the
worst setup in the session is then +8.2 ps on ``u_fig_in.accepted`` to
``u_bcast.credit_ok``, a path between top registers. The frozen check's
except list (``signoff/swb_top_eco.toml``, ``e0b8615``) names the three
buffers and the 11 registers, whose clock driver alone changed.

``make eco-changes`` (eco-changes-9): top 387 of 58,806 cells changed
(0.658%: 63 added, 324 resized, none moved), 0 banned; macros, die, core
and ports unchanged; the partition as eco-changes-7.

Flat timing and scan (eco-sim-checks-5)
---------------------------------------

``make eco-sim-checks NUM_CORES=3`` on eco-top-13 with eight copies of
eco-part-10, every check passes::

   PASS  scan_shift: 218 chains, 88673 flops, longest 465; each output unknown until its length, then 34715 bits matched over 565 edges
   PASS  flat setup (slow, func, SPEF parasitics): worst slack 9.2 ps, total negative slack 0.0 ps
   PASS  flat skew (slow, SPEF parasitics): 94.6 ps, limit 100 ps, over 88464 core_clk registers
   PASS  flat hold (fast, func, SPEF parasitics): worst slack 1.6 ps, total negative slack 0.0 ps
   PASS  flat skew (fast, SPEF parasitics): 84.9 ps, limit 100 ps, over 88464 core_clk registers
   PASS  flat setup (slow, shift, SPEF parasitics): worst slack 313.6 ps, total negative slack 0.0 ps
   PASS  flat hold (fast, shift, SPEF parasitics): worst slack 1.6 ps, total negative slack 0.0 ps
   PASS  flat scan_en hold (fast, SPEF parasitics): worst slack 44.1 ps

The five worst setup paths at SS: ``u_fig_in.accepted`` to
``u_bcast.credit_ok`` +9.2 ps, ``fig_tvalid`` to ``u_band.map_full``
+11.5 ps, the core reset synchronizer's release to
``u_xbar.u_rec_data_2.shift[4]`` +16.3 ps, ``fig_tvalid`` to
``u_band.current_band[35]`` +16.4 ps and ``rd_req_tile[28]`` to
``u_xbar.u_port_reg_2.req_tile[8]`` +16.4 ps. The clock gate paths behind
``bc_valid`` are not among them.

Sign-off of eco-top-13 (eco-top-signoff-7)
------------------------------------------

``signoff run signoff/swb_top_eco.toml --record -j 7`` (50 minutes, most of
it in drc): ``SIGNOFF FAIL swb_top_eco``, 29 passed, electrical failed.
Setup +9.2 ps at SS, hold +1.6 ps at FF and +13.0 ps at SS, shift +322.8 ps,
clock slew 59.658 ps at TT, port skew 39.5 ps, IR drop 1.98%, power
275.3 mW, frozen check passed with 45 changes allowed by the except list.
Six loads of one net were over the slew limit at FF::

   clone26802/A   0.3328 ns     clone26801/A   0.3288 ns
   _71472_/A      0.3254 ns     _71498_/A      0.3247 ns
   _71497_/A      0.3231 ns     _71467_/A      0.3217 ns

(clone26802/A also 0.3202 ns at TT and 0.3197 ns at SS.) All six are
loads of the net that ``wire27453`` drives: 32 loads from x = 312 to
384 um, 140 um of wire, mostly on M2 to M4, on eco-top-12's database. The
extraction of eco-top-11's start read 318.1 ps at ``clone26802/A``;
``repair_design`` put the buffer beside the net's driver (289 to 292 um),
its estimate then read 199.2 ps, and the routed wire gave the slew back on
each of eco-top-11, -12 and -13.

``make eco-checks`` (eco-checks-4) and ``make views-eco`` (views-8) on
eco-top-13 were stopped once the sign-off failed.

Third step (``f34b586``)
------------------------

``FIX_DATA_SLEW`` (300 ps for the kit update's top ECO): before
``repair_design``, a net that the extraction reads over the bound at a
standard cell load, at either corner, gets a ``BUFx12f`` (SL) at the centre
of its loads within 50 ps of the worst that have 30 ps of setup slack, if
other loads stay behind; where every load qualifies, the slew is that of the
wire from the driver to all of them, which a buffer at the loads does not
shorten, and the net is left to ``repair_design``. The nets and cells of
each repair are dont_touch for ``repair_design``.

- eco-fix-dry-3 buffered every one of the 25 nets over 300 ps, 24 of them
  with all their 2 to 6 loads behind the buffer, so that the wire ahead of
  it stayed; the rule for other loads came after it.
- eco-fix-dry-4, as committed: 25 nets over 300 ps, ``net27349`` split
  (19 of 31 loads to a buffer at (355.38, 346.70); estimate 73.2 ps before
  it and 38.4 ps behind it), 24 left to ``repair_design``, which inserted 42
  buffers in 40 nets. Setup 8.2 ps and hold 3.2 ps in the session, as in
  eco-top-13.

Top ECO with the three steps (eco-top-14)
-----------------------------------------

``make eco-top NUM_CORES=7`` at ``f34b586`` (53 minutes): eco-top-13's log
up to the slew step, then::

   [INFO FLW-0801] Data slew: 25 nets over 300 ps in the extraction.
   [INFO FLW-0805] Data slew: net net27349 at 318.1 ps, 19 of 31 loads take BUFx12f_ASAP7_75t_SL at (355.38, 346.70); estimate 73.2 ps before it, 38.4 ps behind it.
   [INFO RSZ-0038] Inserted 42 buffers in 40 nets.
   [INFO FLW-0815] Partition input setup: _48389_ INVx1_ASAP7_75t_R becomes INVx1_ASAP7_75t_SL, 58.7 ps at u_part_6/bc_valid.
   [INFO FLW-0815] Partition input setup: load_slew22115 BUFx4f_ASAP7_75t_L becomes BUFx4f_ASAP7_75t_SL, 65.2 ps at u_part_6/bc_valid.
   [INFO FLW-0970] After hold repair: setup 8.2 ps, hold 3.2 ps
   [INFO FLW-0978] Cells added 63, resized 2; the top's earliest register at 626.9 ps against the floor of 626.7 ps.
   [INFO FLW-0980] 62 nets lose their wires.
   detailed route: 1328 35 26 2 2 0 violations; 0 nets with markers

``make eco-changes`` (eco-changes-10): top 387 of 58,806 cells changed
(0.658%: 63 added, 324 resized, none moved), 0 banned; macros, die, core
and ports unchanged; the partition as before (148 added, 0.376%).

.. image:: swb_top_eco_14.png

M6 (blue) and M7 (red) of eco-top-14's GDS (``scripts/gds_image.py``).

``make eco-sim-checks NUM_CORES=3`` (eco-sim-checks-6) on eco-top-14 with
eight copies of eco-part-10, every check passes: both netlists' chains
shift (218 chains, 88,673 flops, longest 465; the partition 24 chains,
longest 403); flat setup +9.4 ps at SS (TNS 0), hold +1.6 ps at FF, skew
94.5 ps at SS (626.5 to 720.9 ps) and 84.9 ps at FF; shift mode +313.6 ps
of setup at SS (``scan_en`` arrival 9,934.4 ps) and +44.1 ps of
``scan_en`` hold at FF. The five worst setup paths at SS:
``u_fig_in.accepted`` to ``u_bcast.credit_ok`` +9.4 ps, ``fig_tvalid`` to
``u_band.map_full`` +11.5 ps, and ``fig_tvalid`` to
``u_band.current_band[35]``, [21] and [26] +16.4 ps.

``make views-eco NUM_CORES=2`` (views-9) wrote the ECO's hand-off views of
eco-top-14 (the partition's, of eco-part-10, were unchanged).

Sign-off of eco-top-14 (eco-top-signoff-8)
------------------------------------------

``signoff run signoff/swb_top_eco.toml --record -j 8`` (53 minutes, drc
2,897 s of it): ``SIGNOFF PASS swb_top_eco: 30 passed``. Setup +9.4 ps at
SS, hold +1.6 ps at FF and +13.0 ps at SS, shift +321.9 ps at SS; worst
slew 0.2935 ns at SS (``_67974_/A2``), 0.2876 ns at FF (``clone26678/A``),
worst capacitance 20.72 fF against 23.04; clock slew 59.659 ps at TT, port
skew 39.5 ps; IR drop 1.98% on VDD and 1.52% on VSS; power 275.3 mW;
58,869 placed cells; frozen check passed with 45 changes allowed by the
except list; drc and lvs pass. The flat_timing row of the pending list is
removed: every check of the kit update's ECO now passes at both levels.

``make eco-checks NUM_CORES=3`` (eco-checks-5): every check passes. SLVT
6.03% of the top's logic cells (3,552 of 58,869), 4.74% in the partition,
4.94% over the whole design; partition utilization 54.2%, die 1.586;
channels 11.664 to 11.900 um; every scan flop on a chain; idle power 6.46%
of full load (6.499 of 100.610 mW).

Other runs
----------

- ci-20: ``.ci/run`` on a clean clone of ``fda8fe6`` with an empty HOME:
  8 passed, 0 failed, about 20 minutes beside the top's ECO.
- ci-21: the same on ``e1528b5``: 8 passed, 0 failed, about 17 minutes.

Not run
-------

- The release run (``make signoff`` from an empty build folder).
- The frozen top's finishing stage with this commit's ``fix_eco.tcl``: the
  three steps are off unless set, and the frozen top's stage sets none.
- eco-top-14 at another thread count: the detailed route differs with it,
  and eco-top-11 to -14 ran with 7 threads but for eco-top-12 (12).
