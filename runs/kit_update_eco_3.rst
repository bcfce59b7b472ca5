Kit update ECO at the revised top
=================================

Runs: ``eco-top-4`` (the placing repair of ``eco/eco_repair.tcl`` on
top-final-5, commit ``70e0c8e``'s script), ``eco-top-signoff-1`` (its
sign-off), ``eco-top-5`` (threshold swaps alone on top-final-7, commit
``5c23e38``), ``eco-changes-3`` and ``eco-changes-4`` (the change counts),
``eco-top-signoff-2``. Both start from the partition's signed-off ECO
(part-eco-signoff-3) and its views; the partition's ECO was not run again
with this session's scripts (see Not run).

The placing repair on top-final-5 (eco-top-4)
---------------------------------------------

The stage now keeps a cell's place and wires when only its threshold flavour
changes, since the kit's flavours share footprint and pin shapes, and gives
new wires to the nets of a cell that changed drive or function even where it
did not move. With the updated RC::

   [INFO FLW-0970] Frozen design with the updated RC
   worst slack max -196.10
   worst slack min -42.81
   [INFO FLW-0973] Swapped 0 banned instances.
   [INFO RSZ-0038] Inserted 746 buffers in 502 nets.
   [INFO RSZ-0051] Resized 181 instances: 53 up, 0 up match, 0 down, 128 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0977] 56186 cells keep their place and layout.
   [INFO FLW-0974] 1292 nets lose their wires.

The incremental global route of 2,002 nets ended in about 10 minutes
(eco-top-3 had rerouted 11,635 nets and not ended). The detailed route
works over the whole die: 19,663 violations after its first iteration and
875 after its second, then ``DRT-1231`` (a pin of
``u_xbar.u_port_out_1.g_row[1].u_places.place[132]`` with no access point);
the stage's retry gave that net new wires and started the route again, which
went from 20,294 to 664 violations in 12 iterations (493 nets with
markers), against the frozen route's 73. The route took about 3 hours beside
top-route-6.

``make eco-changes`` (eco-changes-3): 0 banned instances, 1,390 of 56,705
standard cells changed (2.451%: 1,092 added, 298 resized, 64 of those
moved), macros, die, core and the 982 ports unchanged.

Sign-off of ``signoff/swb_top_eco.toml`` without drc, bench, gatesim, equiv
and rtl (eco-top-signoff-1): ``SIGNOFF FAIL`` with setup -226.6 ps at SS
(286 endpoints), ``rd_req_ready`` -111.4 ps (the SDC before the false path),
209 pins over the slew limit at SS (worst 1.72 ns), clock slew 105.6 ps at
TT, 2 LVS shorts, routing markers; power and ir could not run, since the
build had no report of the partition's ECO sign-off to read for its power
(``macro.report``); macros failed on the partition's LEF (below).

Threshold swaps on top-final-7 (eco-top-5)
------------------------------------------

``ECO_TOP_REPAIR`` now defaults to ``vt_swap``: the frozen database's cells
take faster threshold flavours and banned SLVT clock gates their LVT twins
(``flow/route/final_vt_swap.tcl``), and every place and wire stays, so no
route runs. The log, on the kit's updated extraction::

   [INFO FLW-0938] Swapped 0 banned instances for their LVT twins.
   [INFO FLW-0935] Routed database: setup -38.4 ps, hold -3.8 ps, 29 nets over the slew limit
   [INFO FLW-0935] Round 1: 224 slew drivers and setup cells, 487 swapped, 0 taken back for hold: setup 10.7 ps, hold -3.8 ps, 28 nets over the slew limit
   [INFO FLW-0936] Threshold swaps: 488 kept, 0 taken back; setup -38.4 to 10.7 ps, hold -3.8 to -3.8 ps

The stage took 17 minutes from extraction to GDS. ``make eco-changes``
(eco-changes-4): 0 banned instances, 488 of 58,344 standard cells changed
(0.836%, all resized in place), macros, die, core and ports unchanged; the
partition's figures are those of eco-changes-2.

Sign-off of ``signoff/swb_top_eco.toml`` (eco-top-signoff-2, the same
checks as eco-top-signoff-1, 20 minutes at 6 cores), against top-final-7's
own sign-off (top-signoff-8):

===============================  =================================  =======================
Figure                           top-signoff-8                      eco-top-signoff-2
                                 (frozen, top-final-7) (eco-top-5)
===============================  =================================  =======================
Setup, SS                        -8.8 ps (1)                        -6.4 ps (7; the
                                                                    ``fig_tvalid`` input)
Hold, FF                         +6.8 ps                            +5.3 ps
Clock slew, TT                   62.2 ps                            67.8 ps
Port skew                        40.0 ps                            39.0 ps
Slew over the limit, SS          16 (0.393 ns)                      79 (0.428 ns)
Router violations, LVS shorts    73, 2                              73, 2 (unchanged wires)
IR drop                          1.87%                              1.90%
Frozen check                     --                                 pass (ports, pins, pin
                                                                    order, outline, logic,
                                                                    clock tree)
Banned instances, cells changed  --                                 0, 0.836%
===============================  =================================  =======================

Verdict ``SIGNOFF FAIL``: macros failed on the partition's LEF (the top's
database keeps the frozen partition's abstract, and the ECO partition's LEF
differs in its threshold-implant obstructions and in three M6 obstruction
shapes), goals on the bench figures left out of the run; routing, lvs,
slack, clocks and electrical fail as the pending rows of swb_top_eco say.
Power and ir pass (the partition's ECO sign-off report was in the build).

The swap-only ECO keeps the frozen route's faults and adds none, and takes
the updated capacitance's setup cost (the frozen top reads -38.4 ps with the
new RC in the flow) back to +10.7 ps in the flow's view; what it cannot do
is strengthen a driver, so 79 pins stay over the slew limit.

Not run
-------

- The partition's ECO again with this session's ``eco/eco_repair.tcl``: its
  change (threshold swaps keep their wires; resized cells give their nets new
  wires) touches no cell of the partition's ECO, which resized none, but the
  run was not repeated.
- DRC of either ECO GDS, the bench on the ECO netlists, equivalence and the
  RTL match of the ECO top, ``make eco-checks``, ``make eco-sim-checks`` and
  ``make views-eco``.
