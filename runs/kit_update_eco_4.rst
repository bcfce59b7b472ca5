Kit update ECO on the signed-off build
======================================

Runs: ``eco-part-9`` and ``eco-part-10`` (the partition's ECO from
part-final-8), ``part-eco-signoff-5``, ``eco-top-9`` to ``eco-top-12`` (the
top's ECO from top-final-14), ``eco-top-signoff-4`` to ``-6``,
``eco-changes-6`` to ``-8``, ``eco-checks-2`` and ``-3``,
``eco-sim-checks-3`` and ``-4``, ``views-5`` to ``views-7``,
``reset-check-1``, ``scan-part-1``, ``status-probe-1``, ``ci-18`` and ``ci-19``. The
kit release is that of ``scripts/kit_update.py``: M1 to M7 capacitance
10% higher in the layer RC and the extraction rules, and the xp33
inverters and SLVT clock gates banned.

Partition (eco-part-9, eco-part-10, part-eco-signoff-5)
-------------------------------------------------------

``make eco-part NUM_CORES=8`` at ``749b791`` (eco-part-9) stopped in
``repair_design`` with ``EST-0104`` (inconsistent parasitics state): since
``8759cf1`` the repair script estimated parasitics before its first SPEF
read, which had not run before. At ``64703b9`` the estimate, with the SPEF
read again, comes after ``global_route -start_incremental``, the order of
the top's finishing ECO. eco-part-10 (18 minutes)::

   [INFO FLW-0970] Frozen design with the updated RC
   worst slack max 56.01        worst slack min 4.78
   1 pin over the slew limit (u_lane.rows_lt[2]/SI, 332.58 ps against 320)
   [INFO FLW-0973] Swapped 0 banned instances.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0970] After repair, before routing: setup 56.01, hold 10.02
   [INFO FLW-0977] 39316 cells keep their place and layout.
   [INFO FLW-0974] 147 nets lose their wires.
   detailed route: 128, then 0 violations

``signoff run signoff/swb_part_eco.toml --record -j 5`` (part-eco-signoff-5,
22 minutes): ``SIGNOFF PASS swb_part_eco: 29 passed``, setup +46.5 ps at SS,
hold +8.8 ps at FF, power 31.268 mW, 39,464 placed cells.

Top, first try (eco-top-9)
--------------------------

``make eco-top NUM_CORES=10`` at ``64703b9``. The views of the ECO
partition were written first (one session a corner). The eight partitions
took the ECO abstract, whose M6 obstructions follow the partition's ECO
route (2,112 in the top against 2,064 of the frozen view). Threshold swaps
on the updated extraction::

   [INFO FLW-0935] Routed database: setup 3.2 ps, hold -5.6 ps, 5 nets over the slew limit
   [INFO FLW-0936] Threshold swaps: 326 kept, 0 taken back; setup 3.2 to 8.2 ps, hold -5.6 to -5.6 ps

The finishing ECO then buffered one clock leaf net over its slow-corner
bound (65.1 ps at ``u_req_route.g_port[1].body_write[0]``), put 14 delay
buffers ahead of leaf buffers below the skew floor (626.7 ps, the
partitions' latest register at 717.1 ps), repaired 40 slew violations with
43 buffers and 2 hold endpoints with 2 buffers: 60 cells added, setup
+8.0 ps and hold +3.2 ps in its own view. Its route ended with 3 M6 shorts
on one net, ``net24359``, a repeater link that the ECO had not touched,
whose frozen M6 wire crossed a new obstruction of ``u_part_0`` at x = 42.5
to 47.5 um. The marker retry gave it no detour, since the detour handled
only nets with two M5 to M6 ends, and the run was stopped in its second
route.

A probe (scratch Python in OpenROAD, wire shapes against the partitions'
M6 obstructions) found that net alone on eco-top-9's swapped database, and
no such net on top-final-14 with the frozen views. Since ``f64420d`` the
finishing ECO finds these nets before its route and routes them as marker
nets, and a net with more than two ends has each M6 guide that holds such a
shape moved to the nearest band free in the crossed partitions.

Top, second try (eco-top-10) and its sign-off (eco-top-signoff-4)
-----------------------------------------------------------------

``make eco-top NUM_CORES=14`` at ``f64420d`` (39 minutes)::

   [INFO FLW-0945] 1 nets run on M6 over a partition M6 obstruction: net24359
   [INFO FLW-0965] Detour: net24359 leaves M6 from 10.260 to 84.930 um at 283.860 um for 300.960 to 302.100 um (u_part_0).
   detailed route: 1327 29 9 2 2 0 violations
   [INFO FLW-0983] 0 nets have router markers after the ECO's route.

``make eco-changes`` (eco-changes-6; eco-changes-7 on eco-top-11 read the
same): 0 banned instances at both levels;
partition 148 of 39,316 cells changed (0.376%, all added); top 382 of
58,806 (0.650%: 60 added, 322 resized in place); macros, die, core and
ports unchanged at both levels.

``signoff run signoff/swb_top_eco.toml --record -j 8`` with the pending
rows of the top's ECO removed (eco-top-signoff-4): every check passed but
two, which no earlier ECO sign-off had reached this far:

- macros: the database still held the frozen abstract under the name
  ``swb_part`` beside the ECO one that the instances use, and the check's
  lookup by name found the frozen one (implant and M6 obstructions differ
  from the ECO LEF). ``eco/eco_macros.tcl`` now removes the frozen master
  once no instance uses it (``67c0a8d``).
- frozen, clock_tree: 17 changes, all the ECO's own (the 14 leaf buffers
  behind the new delay buffers, the clock slew buffer and the two registers
  behind it). The except list now names them, with the reason.

The rest, against top-final-14's own sign-off (top-signoff-19):

===============================  ====================  ====================
Figure                           top-signoff-19        eco-top-signoff-4
                                 (top-final-14)        (eco-top-10)
===============================  ====================  ====================
Setup, SS                        +23.7 ps              +8.3 ps (the
                                                       ``fig_tvalid`` input)
Hold, FF / SS                    +2.0 / +20.3 ps       +1.6 / +25.5 ps
Shift mode, ``scan_en``, SS      +378.5 ps             +322.7 ps
Worst slew                       0.2932 ns (SS)        0.3183 ns (FF)
Clock slew, TT                   57.985 ps             59.704 ps (limit 60)
Port skew, SS                    39.8 ps               39.5 ps
IR drop, VDD / VSS               1.96 / 1.50%          1.98 / 1.52%
Power                            274.18 mW             275.3 mW
Routing, LVS, DRC                pass                  pass
===============================  ====================  ====================

Top, third try (eco-top-11) and its sign-off (eco-top-signoff-5)
----------------------------------------------------------------

``make eco-top NUM_CORES=7`` at ``67c0a8d`` (58 minutes): the same log
as eco-top-10 line for line, with ``FLW-0948`` (the frozen abstract left
the database), and the same route (1327 29 9 2 2 0 violations, 0 markers).

``signoff run signoff/swb_top_eco.toml --record -j 7`` (eco-top-signoff-5):
``SIGNOFF PASS swb_top_eco: 30 passed`` (43 minutes), with every figure
of eco-top-signoff-4 (the same layout) and the two checks that failed
there now passing: macros with 0 differences from the ECO LEF, frozen with
0 clock tree changes outside the except list and every listed name
matching a change. The pending rows of the top's ECO are removed.

.. image:: swb_top_eco_11.png

M6 (blue) and M7 (red) of eco-top-11's GDS (``scripts/gds_image.py``).

``make eco-sim-checks NUM_CORES=3`` (eco-sim-checks-3): every chain of both
ECO netlists shifts (218 chains, 88,673 flops, longest 465; the partition
24 chains, longest 403); flat hold +1.6 ps at FF, skew 94.6 ps at SS and
84.9 ps at FF, shift mode +313.4 ps of setup at SS (``scan_en`` arrival
9,934.4 ps) and +44.1 ps of hold at FF; flat setup at SS **-14.0 ps** (TNS
-30.2 ps) on two paths::

   u_bcast.stage[2].valid (715.6 ps clock) -> hold25997 (HB4xp67, 117.9 ps)
     -> 14 buffers -> _48389_ (INVx1, 132.0 ps slew) -> u_part_6/bc_valid
     -> u_part_6/hold5272 (HB4xp67) -> input203 -> u_part_6/_65076_/ENA
     clock gate clocked at 514.3 ps: slack -14.0 ps (u_part_2: -13.5 ps)

The same path read +1.7 ps on the frozen top (flat-13). The top's own
session read +36.6 ps at ``u_part_6/bc_valid`` through the partition's view
(a scratch session on eco-top-11's final database): the view's setup value
at ``bc_valid`` (42.8 ps rise at SS) is that of its registers, since the
view has no clock gating check, and the clock gate's enable inside the
partition is about 50 ps later than the view says. The partition's own
sign-off times that check against its input budget (+46.5 ps on
``rq_valid``), but the top drives ``bc_valid`` later than the budget.

``make eco-checks NUM_CORES=3`` (eco-checks-2): every check passes. SLVT
6.03% of the top's logic cells, 4.74% in the partition, 4.94% over the
whole design; partition utilization 54.2%, die 1.586; channels 11.664 to
11.900 um; every scan flop on a chain; idle power 6.45% of full load (6.489
of 100.610 mW).

Top, fourth try (eco-top-12)
----------------------------

The finishing ECO gained a step for paths into the partitions (``2c402b5``):
each top path that ends at a partition data input under 60 ps in the top's
own view has its cells sized for the slack at that pin, while the worst
setup and hold slack do not fall. A dry run (``FIX_DRY=1``) on eco-top-11's
swapped database, and then ``make eco-top NUM_CORES=12`` (eco-top-12, 45
minutes), sized four buffers on the ``bc_valid`` path of ``u_part_6``
(``BUFx4f``, ``BUFx4f``, ``BUFx6f`` and ``BUFx3`` to ``BUFx12f``) and raised
that pin's slack from 36.0 to 69.1 ps; ``u_part_2/bc_valid`` read 69.6 ps,
and no other pin was under 60 ps. The rest of the log is eco-top-11's; 64
nets lost their wires, and the route went 1259 28 10 2 2 0 with 0 markers.
``make eco-changes`` (eco-changes-8): top 386 of 58,806 cells changed
(0.656%: 60 added, 326 resized, 2 of them moved), 0 banned; the partition's
figures as before.

``signoff run signoff/swb_top_eco.toml --record -j 9`` (eco-top-signoff-6):
``SIGNOFF FAIL swb_top_eco``, 29 passed, electrical failed: one pin over the
slew limit at FF, ``clone26802/A`` at 0.3212 ns against 0.32 (0.3183 ns on
eco-top-11). Setup +7.3 ps at SS, hold +1.6 ps at FF and +25.5 ps at SS,
clock slew 59.704 ps at TT, IR drop 1.98%, the other checks as
eco-top-signoff-5.

``make eco-sim-checks NUM_CORES=3`` (eco-sim-checks-4): every chain shifts;
flat setup at SS **-1.0 ps** (TNS -2.7 ps) from the ``fig_tvalid`` input
into ``u_band.current_band[35]``, [26], [44] and [62]; the clock gate paths
behind ``bc_valid`` are no longer among the five worst (the fifth reads
+0.3 ps). Hold, skew and shift mode as in eco-sim-checks-3. Sign-off reads
+8.3 ps on the ``fig_tvalid`` path: the SDC counts the input budget from
the registers' mean clock arrival, 720.9 ps in sign-off's session and
729.2 ps in flat timing's, which averages over all 88,464 registers with
the partitions' later ones. ``make eco-checks`` (eco-checks-3): every check
passes, with eco-checks-2's figures. ``make views-eco`` (views-7) wrote the
ECO views again from eco-top-12.

The step is reverted (``0bce0a3``), so that the committed flow rebuilds the
signed-off eco-top-11; the build folder holds eco-top-12. A step that keeps
the slew of every load while it sizes, or that sizes only cells whose
loads keep their slew, is the next try.

Other runs
----------

- views-5: ``make views-frozen NUM_CORES=4`` at ``749b791`` wrote the
  frozen hand-off views of part-final-8 and top-final-14 (GDS, LEF,
  netlist, SPEF per corner, Liberty at SS, TT and FF one session each, SDC
  per mode) in about 9 minutes.
- reset-check-1: ``make reset-check``: ``PASS reset_x``, 232 control output
  bits known from edge 2 of each reset to 100 core cycles after release.
- scan-part-1: ``make scan-part`` on part-final-8: 24 chains, 9,662 flops,
  longest 403, every chain shifts (2,434 bits over 503 edges).
- views-6: ``make views-eco NUM_CORES=2`` wrote the same views of eco-part-10
  and eco-top-11.
- status-probe-1: a scratch Verilator bench of the RTL (not kept) for the
  interface's core status delays. Phase one sent single figures, two of
  them rejected, and requests with a duplicate and an out-of-range column:
  FIGURES changed at the second ``core_clk`` edge after the edge that
  accepted the beat, REJECT_ID at the sixth and REJECTS at the seventh,
  SWATHS 23 edges after the edge that accepted a swath's last figure (two
  swaths), DUPS 4 edges
  before its empty beat was first valid and RANGES one edge after it (two
  cases; with ``rd_rec_ready`` low, two duplicates counted while their beats
  waited). Phase two sent a swath of 400 figures, the last rejected, at
  ``fig_tvalid`` densities of 100, 70 and 40% and 150 random ``fab_clk``
  phases each, and read one register on every ``fab_clk`` cycle after the
  last beat. The latest read that missed its event ended 29.695 ns after
  the accepting edge for FIGURES (11.88 ``fab_clk`` cycles; the interface's
  bound is 8 ``core_clk`` and 9 ``fab_clk`` cycles, 31.388 ns), 35.104 ns
  for REJECTS (bound 36.943 ns) and 34.151 ns for REJECT_ID (bound 35.832
  ns).
- ci-18: ``.ci/run`` on a clean clone of ``64703b9`` with an empty HOME: 8
  passed, 0 failed, about 26 minutes beside the top's ECO.
- ci-19: the same on ``2c402b5``: 8 passed, 0 failed, about 22 minutes
  beside the ECO's sign-off.

Not run
-------

- The release run (``make signoff`` from an empty build folder).
- The frozen top's finishing stage with the step for paths into the
  partitions.
- The partition's own finishing ECO (``flow/route/final_eco.tcl``) still
  reads its SPEF without placement estimates; the partition was not laid
  out again.
