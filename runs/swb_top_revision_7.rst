Revised top, fifth layout: partition views and the finishing ECO's slew and hold steps
=======================================================================================

The top of the fourth build (top-final-12) missed sign-off on three slew pins
and flat timing on four partition scan inputs. Both causes were found in the
project's own scripts, not in the layout, and both changed the top's inputs,
so the top was laid out again from synthesis on the same RTL, partition and
flow mode. The partition (part-final-8) is unchanged; only its timing views
were written again.

Cause 1: the partition's timing views (commit ``cc68ed2``)
----------------------------------------------------------

flat-11 read hold -3.7 ps behind ``scan_in[29]`` into
``u_part_1/u_lane.span_sl3[8]``, where the finishing ECO's session read
+16.5 ps at the partition pin ``u_part_1/scan_in[5]`` through the fast view.
A session on part-final-8 alone at FF (scratch script, not kept), with the
views' SDC and an input delay of 0 on ``scan_in[5]``, showed the cause::

   12.52   12.52 v scan_in[5] (in)        <- the BUFx2 driving cell's delay
   ...
   68.56   data arrival time; clock at the flop 170.70 (0 ps slew on core_clk),
           173.98 with 23 ps of slew on core_clk

The views' SDC drove every input with a ``BUFx2_ASAP7_75t_R``.
``write_timing_model`` folds the driving cell's load-dependent delay into
the view's setup and hold values, and the top times its own driver of the
pin as well, so the delay counted twice: 12.5 ps at ``scan_in[5]``, whose
pin drives a BUFx12f directly (7.6 fF). The clock pin had no slew in the
view's session, while the top drives it at 27.5 ps (FF), 37.7 ps (TT) and
58.0 ps (SS) (one-corner sessions on top-final-12's extraction).

The views now have no driving cell on any port, and every input gets the
per-corner input transition of the top's partition clock pins. Against the
views of part-final-8 written before::

   view   hold values (308 pins)            setup values            clock-to-output (226 arcs)
   fast   -2.2 to +16.1 ps (median -1.5)    -16.8 to +1.7 ps        +3.8 to +7.0 ps
   slow   -2.8 to +47.1 ps (median -0.2)    -49.6 to +0.7 ps        +13.0 to +17.0 ps

The hold value at ``scan_in[5]`` rose from 107.0 to 116.7 ps (fast) and
from 155.1 to 180.4 ps (slow). At the slow corner every clock-to-output arc
is 13 ps later, the delay that 58 ps of clock slew adds to the partition's
first tree buffer.

Cause 2: the finishing ECO's slew repair saw no wire on new nets (commits ``cc68ed2``, ``116e036``)
---------------------------------------------------------------------------------------------------

The three slew pins of top-signoff-15 (``_69869_/A``, ``_69872_/A1``,
``_68805_/A``, 0.3426 ns at SS) are the loads of ``net27417``, which
``wire27418`` (BUFx2) drives over 130 um. Neither existed before the
finishing ECO: its repair_design made them. The ECO's session read the
flow's SPEF alone, so a net that it made had no parasitics. A probe on
top-final-12's final database, moving those three loads onto a new BUFx2 at
the same place::

   without placement estimates   new net wire capacitance 0.00 fF, slew 26.2 ps
   with placement estimates      new net wire capacitance 29.18 fF, slew 341.3 ps (violated)

The first fix (``cc68ed2``) ran ``estimate_parasitics -placement`` before the
SPEF read. In the first try of top-final-13 the clock slew step's
``insert_buffer`` then stopped with ``[ERROR EST-0104] inconsistent
parasitics state``. From ``116e036`` the clock steps run on the extraction
alone, and the estimate, with the SPEF read again, comes just before
repair_design. A dry run on the swapped database then passed through
every step. The kit update's ECO repair (``eco/eco_repair.tcl``) got the
estimate before its SPEF read too (``8759cf1``); it has not run since.

The scan input margin of the finishing ECO rose from 8 to 15 ps. With the
new fast view, a one-corner session on top-final-12 read hold +8.3 ps at
``u_part_1/scan_in[5]``, against -3.7 ps in flat timing (flat-11): the
partition's tree reads about 5 ps later in flat timing than alone, and its
input wires about 2 ps slower.

Tree and global route (top-grt-36)
----------------------------------

``make top-grt NUM_CORES=12`` at ``cc68ed2``, from synthesis, 40 minutes.
The tree put core_clk registers at 623.5 to 721.7 ps (98.3 ps; top-cts-25
89.7 ps), with the partitions' registers at 625.8 to 688.1 ps behind pins at
376.2 to 377.7 ps: the views' internal latency is now that of a 58 ps clock
slew. Setup after the tree read -113.5 ps; the stage's repair reached
-16.9 ps on 12 endpoints (the ``fig_tvalid`` input into the band map's
``current_band`` registers) and its hold repair added 8 buffers, ending
with RSZ-0064 at -0.9 ps on ``u_xbar.u_rec_data_7.place[5][27]``. The global
route::

   M2              610334        213336           34.95%             3 /  0 / 205
   M3             1016861        334195           32.87%             1 /  3 / 21
   M4              938881        272063           28.98%             5 /  0 / 245
   M5              902909        221123           24.49%             1 /  4 / 51
   M6             1386171        143445           10.35%             4 /  0 / 404
   M7             2061302         58449            2.84%             0 /  6 / 906
   Total          6916458       1242611           17.97%            14 / 13 / 1832

The overflow lies at the ends of gap 3 as in top-grt-35 (1,797). With setup
at -16.9 ps, 1.5% of the period, and the finishing stage's threshold swaps
ahead (top-final-12: -7.2 to +23.4 ps), the detailed route was started.

Detailed route (top-route-9)
----------------------------

``make top-route NUM_CORES=12`` at ``8759cf1``, 55 minutes. Violations after
each iteration::

   18102 1956 1310 97 63 60 60 13 13 6 6 6

(top-route-8 ended at 23). The 6 are M6 shorts where top nets cross a
partition's VDD strap, as before.

Finishing stage (top-final-13)
------------------------------

The first try (``make top-final NUM_CORES=14`` at ``8759cf1``) stopped in
the finishing ECO with EST-0104 (cause 2 above). The second try at
``116e036``, 35 minutes::

   [INFO FLW-0936] Threshold swaps: 1078 kept, 0 taken back; setup -59.0 to 3.6 ps, hold -4.7 to -4.7 ps
   [INFO FLW-0970] Routed database: setup 8.8 ps, hold -5.3 ps
   [INFO FLW-0976] Resized 2 clock drivers and added 2 clock buffers.
   [INFO FLW-0971] Skew: partitions' latest register 701.3 ps, top's latest 696.7 ps, floor 607.3 ps.
   [INFO FLW-0974] Added 14 skew buffers.
   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 39 buffers in 37 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0977] Added 34 delay cells at the partitions' scan inputs.
   [INFO FLW-0970] After hold repair: setup 16.2 ps, hold 3.2 ps
   [INFO FLW-0978] Cells added 101, resized 4; the top's earliest register at 607.6 ps against the floor of 607.3 ps.
   [INFO FLW-0983] 0 nets have router markers after the ECO's route.

The ECO's route of 112 nets went 1628 24 7 1 1 0 over its iterations.

Sign-off and flat timing of top-final-13 (top-signoff-18, flat-12, checks-12)
------------------------------------------------------------------------------

``signoff run signoff/swb_top.toml --record -j 8`` on top-final-13 at
``116e036`` (top-signoff-18, 49 minutes): ``SIGNOFF FAIL swb_top (not
signed off): 28 passed; failed: electrical``. Every slew, capacitance and
fanout item passed (worst slew 0.2907 ns at SS, ``wire19071/A``); the one
failed item was the pending row of the three slew pins, which no longer
failed::

   FAIL  electrical   13 of 14 items passed, 132 s
           fail pending/*: nothing fails under the pending row swb_top:electrical: remove the row

The row was removed. Slack passed 33 of 33 (setup +25.7 ps at SS, hold
+1.8 ps at FF), DRC passed on 339 of 1,692 windows (2,535 s), and routing,
LVS, clocks, IR drop, power (274.18 mW), equivalence, gatesim, crossings,
bench, coverage and mutants passed.

``make flat-timing NUM_CORES=3`` on top-final-13 and part-final-8
(flat-12)::

   PASS  flat setup (slow, func, SPEF parasitics): worst slack 1.7 ps, total negative slack 0.0 ps
   PASS  flat skew (slow, SPEF parasitics): 93.8 ps, limit 100 ps, over 88464 core_clk registers, latency 607.5 ps (u_xbar.u_part_queue_1_1.place[7]$_DFFE_PP_/CLK) to 701.3 ps (u_part_5/u_mem.u_bank_0.u_ram/clk)
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -2.7 ps, total negative slack -2.7 ps
   PASS  flat skew (fast, SPEF parasitics): 83.4 ps, limit 100 ps, over 88464 core_clk registers, latency 371.2 ps (u_xbar.u_gate_1_gap3.hold[0]$_SDFFE_PP0P_/CLK) to 454.6 ps (u_part_5/u_mem.u_bank_0.u_ram/clk)
   PASS  flat scan_en setup (slow, SPEF parasitics): worst slack 370.5 ps, arrival 9859.1 ps at u_xbar.u_row_result_0_1.result_data[5]$_DFF_P_/SE
   PASS  flat scan_en hold (fast, SPEF parasitics): worst slack 46.5 ps, arrival 512.4 ps at u_fig_in.in_fig[13]$_DFFE_PP_/SE

The scan inputs now pass. The one hold miss, in both modes, runs from
``u_part_7/u_drain.rec_data[27]`` into ``u_xbar.u_rec_data_7.place[5][27]``;
the next endpoint has +2.1 ps. The flat setup's worst path is
``u_bcast.stage[2].valid`` into a clock gate of partition 6. Through the
partition's fast view the top read that hold path at +11.8 ps (a one-corner
session at FF, scratch script)::

   221.98 ^ u_part_7/core_clk (swb_part)
   224.04  446.03 v u_part_7/rec_data[27] (swb_part)

while flat timing took the partition's flop clock at 378.2 ps and reached
the pin at 430.6 ps, 208.6 ps after the pin's clock. The view carries one
clock-to-output table for each output and edge, that of the latest path
(228.5 to 333.8 ps over its load index), and the top's hold check uses it
too. Of the top's endpoints whose hold path starts in a partition, this
one read +11.8 ps and the next +21.1 ps.

``make checks`` on top-final-13 (checks-12): every check passes; SLVT share
5.68% of the top's logic cells (3,341 of 58,805), 4.76% in the partition and
4.90% over the whole design; channels 11.664 to 11.900 um; idle power 6.44%
of full load (6.469 of 100.490 mW). A ``make scan-top`` started after it
found no database, since top-final-14 had begun, and is not counted.

Finishing stage again (top-final-14)
------------------------------------

The finishing ECO gained a step behind the partitions' outputs (commit
``49a9df0``): a top register whose hold path starts in a partition and reads
under 18 ps gets a delay cell ahead of it, up to three, while its setup
slack stays over 100 ps. Its first dry run on top-final-13 crashed on its
second path object after an edit; the step now names its endpoints first.
``make top-final NUM_CORES=14`` at ``49a9df0`` (30 minutes) repeated
top-final-13's stage to the count and added one cell::

   [INFO FLW-0994] Partition output hold: u_xbar.u_rec_data_7.place[5][27]$_DFFE_PP_/D at 28.0 ps of hold, 841.6 ps of setup.
   [INFO FLW-0995] Added 1 delay cells behind the partitions' outputs.
   [INFO FLW-0978] Cells added 102, resized 4; the top's earliest register at 607.6 ps against the floor of 607.3 ps.
   [INFO FLW-0983] 0 nets have router markers after the ECO's route.

The ECO's route of 113 nets went 1633 23 7 1 1 0 over its iterations.

.. image:: swb_top_final_14.png

M6 (blue) and M7 (red) of top-final-14's GDS (``scripts/gds_image.py``).

Sign-off of top-final-14 (top-signoff-19)
-----------------------------------------

``signoff run signoff/swb_top.toml --record -j 8`` on top-final-14 at
``49a9df0``, with the pending row of the slew pins removed (43 minutes)::

   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        33 of 33 items passed, 157 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2609 s
   SIGNOFF PASS swb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +23.7 ps at SS (``fig_tvalid`` into ``u_band.current_band[35]``),
outputs +71.0 ps (``fig_tready``); hold +2.0 ps at FF (``fig_tdata[116]``
into ``u_fig_in.in_id[20]``) and +20.3 ps at SS; shift mode +378.5 ps at SS
on ``scan_en``. Worst slew 0.2932 ns at SS (``clone26802/A``), clock slew
57.985 ps at TT (limit 60), port skew 39.8 ps at SS, IR drop 1.96% on VDD
and 1.50% on VSS, power 274.18 mW, 58,806 placed cells; DRC ran on 339 of
the 1,692 windows and found no marker outside the 20 rules that stock
blocks break too. Bench 16 of 16, mutants 29 of 30 and 20 of 20, coverage
99.67% of lines and 99.27% of branches.

Flat timing, scan and checks of top-final-14 (flat-13, scan-top-11, checks-13)
-------------------------------------------------------------------------------

``make flat-timing NUM_CORES=3`` on top-final-14 and part-final-8 (flat-13)::

   PASS  flat setup (slow, func, SPEF parasitics): worst slack 1.7 ps, total negative slack 0.0 ps
   PASS  flat skew (slow, SPEF parasitics): 93.8 ps, limit 100 ps, over 88464 core_clk registers, latency 607.5 ps (u_xbar.u_part_queue_1_1.place[7]$_DFFE_PP_/CLK) to 701.3 ps (u_part_5/u_mem.u_bank_0.u_ram/clk)
   PASS  flat hold (fast, func, SPEF parasitics): worst slack 2.1 ps, total negative slack 0.0 ps
   PASS  flat skew (fast, SPEF parasitics): 83.4 ps, limit 100 ps, over 88464 core_clk registers, latency 371.2 ps (u_xbar.u_gate_1_gap3.hold[0]$_SDFFE_PP0P_/CLK) to 454.6 ps (u_part_5/u_mem.u_bank_0.u_ram/clk)
   PASS  flat setup (slow, shift, SPEF parasitics): worst slack 370.4 ps, total negative slack 0.0 ps
   PASS  flat scan_en setup (slow, SPEF parasitics): worst slack 370.4 ps, arrival 9859.1 ps at u_xbar.u_row_result_0_1.result_data[5]$_DFF_P_/SE
   PASS  flat hold (fast, shift, SPEF parasitics): worst slack 2.1 ps, total negative slack 0.0 ps
   PASS  flat scan_en hold (fast, SPEF parasitics): worst slack 46.5 ps, arrival 512.4 ps at u_fig_in.in_fig[13]$_DFFE_PP_/SE

The worst hold path is now ``u_req_route.g_port[1].body_read[1]`` into a
top clock gate's enable register (``_86189_``), inside the top. The
``flat_timing`` pending row was removed.

``make scan-top`` on top-final-14 (scan-top-11): every chain shifts (218
chains, 88,673 flops, longest 465, 34,715 bits matched over 565 edges).
``make checks`` on top-final-14 and part-final-8 (checks-13): every check
passes; SLVT share 5.68% of the top's logic cells (3,341 of 58,806), 4.76%
in the partition and 4.90% over the whole design; channels 11.664 to
11.900 um; partition utilization 54.1%; idle power 6.44% of full load
(6.469 of 100.490 mW).

CI rehearsal
------------

``.ci/run`` in clean clones with an empty HOME: ci-16 on ``8759cf1`` and
ci-17 on ``4806dec``, the commit of these records with the finishing ECO of
top-final-14, 8 passed, 0 failed, about 18 minutes each.

What was not run
----------------

The kit update's ECO of either level on this build, ``make views``, the
partition's ``make scan-part`` and ``make reset-check``, and the release run
(``make signoff`` from an empty build folder). The margins of the finishing
ECO's two hold steps come from top-final-13 alone.
