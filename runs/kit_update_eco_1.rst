Kit update and its ECO, first runs
==================================

Runs: ``kit-1`` (``make kit-update``), ``eco-part-1`` (stopped at its last
copy step), ``eco-part-2`` (``make eco-part NUM_CORES=8``),
``part-eco-signoff-1`` (``signoff run signoff/swb_part_eco.toml --record -j 4``),
``eco-changes-1``, ``eco-top-1`` (failed) and ``eco-top-2``, on commits
``d98c1c6`` and ``c1ad0e1``. The ECO starts from the frozen design's final
databases as they stand in the build folder: the partition of
``part-final-5``, which is signed off, and the top of ``top-final-3``, which is
not (its misses are in ``runs/swb_top_final_2.rst``).

Kit update
----------

``scripts/kit_update.py`` writes the release into ``build/kit/asap7`` from the
installed platform and never touches the installed tree::

   ban INVxp33_ASAP7_75t_L: 1 cells (INVxp33_ASAP7_75t_L)
   ban INVxp33_ASAP7_75t_R: 1 cells (INVxp33_ASAP7_75t_R)
   ban INVxp33_ASAP7_75t_SL: 1 cells (INVxp33_ASAP7_75t_SL)
   ban INVxp33_ASAP7_75t_SRAM: 1 cells (INVxp33_ASAP7_75t_SRAM)
   ban ICG*_ASAP7_75t_SL: 10 cells (ICGx1_ASAP7_75t_SL ... ICGx8DC_ASAP7_75t_SL)
   setRC M2: capacitance 1.84542E-01 -> 2.02996E-01
   ...
   setRC M7: capacitance 1.47030E-01 -> 1.61733E-01
   setRC wire -signal: capacitance 1.73323E-01 -> 1.90655E-01
   rcx M1: 160 capacitance rows times 1.1
   ...
   rcx M7: 278 capacitance rows times 1.1
   dont use: stock *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* and 14 banned cells

Resistance, M8, M9 and the extraction rules' resistance tables are
unchanged. The stock exclusions already bar both banned groups from the flow's
repair (``*xp*`` and ``ICG*``), and synthesis maps clock gates to
``ICGx1_ASAP7_75t_R``, so neither frozen database holds a banned cell.

The script was seen to fail on two bad inputs, each with exit code 1:
``--ban INVxp99_ASAP7_75t_R`` (``ban INVxp99_ASAP7_75t_R matches no cell of
the kit``) and a platform copy whose ``setRC.tcl`` lacks M7 (``setRC.tcl has
no capacitance for M7``). The change counter ``scripts/eco_changes.py`` was
seen to fail on a start database three stages earlier (68.6% changed), on a
banned list holding a cell that the top uses (179 instances of
``ICGx1_ASAP7_75t_R``), on a copy with a moved SRAM, a wider die and an extra
port, and to stop with exit code 2 on a missing or damaged database.

Partition
---------

The ECO stage (``eco/eco_repair.tcl``) reads the frozen database, the SPEF
that the updated rules give it, and the flow's SDC, and repairs with the flow's
margins. The flow's figures, slow corner for setup and fast for hold::

   [INFO FLW-0970] Frozen design with the updated RC
   worst slack max -3.70
   worst slack min 4.83
   [INFO FLW-0973] Swapped 0 banned instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO FLW-0974] 64 nets lose their wires.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 0.

The setup miss under the new capacitance was on scan enable pins, which the
partition's flow SDC still times at the mission period. The first run
(``eco-part-1``) stopped when it copied a ``6_final.sdc`` that the flow's report
step does not write. ``eco-part-2`` ran the stage again from the start, in
33 minutes at 8 threads.

``part-eco-signoff-1`` gives ``SIGNOFF PASS swb_part_eco: 29 passed``, with
the [frozen] table (ports, pins, pin order, outline, logic, clock tree)
passing and every corner extracted with the updated rules.

============================  =======================  ========================
Figure                        frozen (part-signoff-3)  ECO (part-eco-signoff-1)
============================  =======================  ========================
Wire capacitance, SS          39.83 pF                 43.83 pF
Setup, func, SS               +64.7 ps                 +50.4 ps
Hold, func, FF                +5.0 ps                  +10.1 ps
Hold, func, SS                +22.8 ps                 +22.0 ps
Setup, shift, SS              +3,798 ps                +3,784 ps
Clock skew at flops           49.9 ps                  50.3 ps
Port skew                     25.4 ps                  26.3 ps
Clock slew, TT                35.8 ps                  36.0 ps
Clock latency, SS             310.5 ps                 317.2 ps
Power (workload)              31.18 mW                 31.26 mW
Static IR drop                0.37%                    0.37%
Router markers, DRC           0, 0                     0, 0
Placed cells                  44,854                   44,918
============================  =======================  ========================

``eco-changes-1`` on the partition: 0 banned instances, 65 of 44,854
standard cells changed (0.145%: 64 added, 1 resized), macros, die, core and
ports unchanged. Fill and taps are counted apart (136 added, 355 removed).

The legalization then locked every cell that existed before, resized ones
too. The partition's one resized cell kept its footprint (a Vt swap), so
nothing moved, but the top's 1,465 resized cells overlapped their neighbours
(``eco-top-1``). The stage now locks only cells that keep their master. The
partition's ECO has not been run again with that script.

Top
---

The top starts from ``top-final-3``, which fails sign-off (setup -264.2 ps,
hold -236.5 ps at FF, 1,373 slew pins, 161 router markers, 7 LVS shorts in
``top-signoff-3``), with the ECO partition's views and GDS. The same stage
reads it with the updated RC::

   [INFO FLW-0970] Frozen design with the updated RC
   worst slack max -616.11
   worst slack min -262.10
   [INFO FLW-0973] Swapped 0 banned instances.
   [INFO RSZ-0034] Found 597 slew violations.
   [INFO RSZ-0038] Inserted 812 buffers in 576 nets.
   [INFO RSZ-0094] Found 1005 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1465 instances: 594 up, 0 up match, 0 down, 871 VT
   [INFO RSZ-0049] Cloned 45 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3678 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0970] After repair, before routing
   worst slack max -261.14
   worst slack min -156.57

The flow's slack of the frozen top is -493.6 ps (``top-final-3``), so the
updated capacitance costs its worst path about 120 ps before repair. The
repair changes about 2,430 of the top's 58,712 standard cells (919 added,
about 1,510 resized), about 4%, within the 10% that the ECO may change; this
is counted from the log, not by ``scripts/eco_changes.py``, which needs the
finished database.

- ``eco-top-1`` locked every cell that existed before, resized ones too, and
  failed the placement check (``DPL-0005 Overlap check failed (300)``). The
  stage now locks only cells that keep their master.
- ``eco-top-2`` legalized the 6,945 new and resized cells (largest move
  52.1 um, HPWL +3%) and 5,971 nets lost their wires, but its incremental
  global route ran with the router's defaults, which neither cap the
  congestion iterations nor allow the congestion that the frozen route left.
  It was stopped after an hour. The stage now passes the level's own global
  route settings (the top's ``-congestion_iterations 10 -allow_congestion``).
- ``eco-top-3`` reached the same point and its incremental global route
  (``GRT-0009 rerouting 11635 nets``) had not ended when the session's runs
  were stopped, so the top's ECO has no routed database, change count, flat
  timing or sign-off. The frozen route's full global route took 1,016 s.

Other runs beside the ECO
-------------------------

- ``checks-5``: ``make check-floorplan`` with utilization measured by the
  specification's rule gives 58.7% on ``part-final-5`` (49.6% on its placed
  database); the earlier measure read 64.7% of the same cells. The check
  fails with the target set to 40% and with the row halo set to 0.
  ``make check-scan`` passes 11 of 11 items, the four reset synchronizer flops
  allowed by name from the RTL hierarchy.
- ``scan-top-3``: ``make scan-top`` on ``top-final-3`` passes in 1,334 s (214
  chains, 86,494 flops, 31,206 bits matched over 549 edges), and the chain
  script now passes too. It fails on a database copy with one extra flop
  without scan, and on an RTL copy in which the synchronizer module is
  renamed.
- ``checks-6``: ``make check-idle-power`` on the second pass's netlists
  (``top-final-3`` with ``part-final-5``): 5.85% of full load (5.688 of
  97.260 mW), within 15%.
- ``views-1``: ``make views-frozen NUM_CORES=2`` wrote all 22 views of both
  levels in 21.5 minutes. Read back in OpenSTA and OpenROAD, the views give
  the top's setup -540.2 ps (sign-off -538.5 ps) and hold -236.5 ps at FF,
  and the partition's setup +60.9 ps (sign-off +64.7 ps).

What was not run
----------------

- The top's ECO past its global route, ``swb_top_eco`` sign-off,
  ``make views-eco``,
  ``make eco-changes`` at the top, ``make eco-checks`` and
  ``make eco-sim-checks`` (flat skew, scan shift, SLVT, channels and idle
  power on the ECO databases).
- The partition's ECO with the current stage script (see above), and both
  levels' ECO from ``part-final-6``, the partition that ``part-signoff-5``
  signed off after these runs.
