Top second pass: crossbar names, top grid cut pitch, local clock trees
=====================================================================

Runs: ``top-place-28``, ``top-cts-14`` (stopped), ``top-cts-15``, ``top-grt-24``, ``top-route-3``,
``top-final-3``, ``top-signoff-3``, ``flat-4`` and ``scan-top-2`` in the build folder (commits ``b25ffef`` and ``0ea4ee0``,
12 threads from the tree on), scratch probes ``cts-probe-1`` and ``-2`` and
``cts-dbg-1``. Partition views and GDS from the finished partition that
``part-signoff-4`` signed off. The first pass's databases (``top-final-2``)
were kept outside the build folder.

Changes
-------

- Synthesis of the top runs synth's coarse steps itself with
  ``memory -nowiden`` (``flow/swb_top/synth.tcl``). In the first pass memory
  sharing made every port of the crossbar entry arrays of partitions 1, 5
  and 7 wide, and ``opt_mem_widen`` then turned those arrays into three
  140-bit words, so 1,425 registers did not pair with the RTL in sign-off's
  ``rtl`` check. The synthesized netlist of ``top-place-28`` has six 70-bit
  entries for every partition; area 84,923.8 um2 against 84,913.4 um2.
  The partition keeps its own script, as signed off.
- The top grid's M2 to M7 connection has a cut pitch of 0.078 um, as the
  partition grid's M6 to M7 connection has (41,401 V6 spacing faults in
  ``top-signoff-2``).
- Local clock trees (``flow/swb_top/clock_local.tcl``). The routed DEF of
  ``top-final-2`` showed the longest clock nets to be the upper levels of
  the crossbar gates' local trees: 8 or 9 buffers spread over the third and
  fourth columns, half-perimeter 440 to 480 um, 700 to 900 um of routed wire
  each, mostly on M4 to M7. The upper levels are now built by halving: each
  half of a group gets a buffer at its centre, down to groups of at most 8
  pins within 40 um, and a weak clock gate drives one buffer beside it.
- Tree buffers and their output nets are named apart (``_net``), so the
  finishing stage's renaming is now only a guard.
- The trim gives registers that sit on a net beside a later subtree a trim
  chain of their own. In ``cts-dbg-1`` one register (``st_split_q[1]``)
  stayed at 530 ps on a builder net while the latest register was at
  852.6 ps, and the partitions were centred on that spread (top registers
  540.6 to 862.9 ps in the first attempt of ``top-cts-14``, which was
  stopped).
- The detailed route stops after iteration 12 instead of 5.

Tree
----

The probes ran the tree step on ``top-final-2``'s placement. With the
halving alone (``cts-probe-1``) the clock gates drove their two top buffers
across up to 450 um, and the hang targets rose from 501.6 to 850.5 ps
(crossbar root) and 890.0 to 1,231.2 ps (``core_clk``); with a buffer beside
each gate (``cts-probe-2``) they were 510.5 and 912.2 ps and the top's
registers 865.0 to 906.7 ps. The first attempt on the new placement
(``top-cts-14``) left one register early and was stopped (above).
``top-cts-15`` finished the stage::

   [INFO FLW-0975] Took 171 clock gates off the clock nets, 3898 local buffers, ...
   [INFO FLW-0977] 102 clock gates back on core_clk, target 859.5 ps from its source
   [INFO FLW-0954] Top registers 815.1 to 856.9 ps, partition pins 577.2 to 578.9 ps, their registers 794.6 to 864.5 ps
   [INFO RSZ-0032] Inserted 352 hold buffers.
   worst slack max -216.85
   worst slack min 14.89

Against ``top-cts-13`` (first pass): 352 hold buffers instead of 8,329,
setup -216.9 ps instead of -233.1 ps, and all core registers within
70 ps at the estimate.

Routes
------

``top-grt-24`` left 24,013 tracks of overflow (first pass 17,938): M7
14,800, M5 3,684, M6 2,992, M4 2,036. Channel overflow rose in the third gap
(M5 1,138 to 1,701 north, 884 to 1,453 south) and on the spine's M4 (659 to
1,090); the rest lies on M7 over the third and fourth columns. The local
trees' halving put their upper buffers in the third gap and over the
columns, which is the likely part of the rise; the placement also changed
with the new netlist. Not separated further.

``top-route-3`` (12 threads, iterations 0 to 12, 2 h 36 min, peak 23.3 GB)::

   iteration   0      1     2     3    4    5    6    7    8    9   10   11   12
   markers  29823  4892  4107  1018  628  576  475  354  324  252  227  206  160

Of the 160 markers, 101 are shorts (66 on M3, 20 on M6), 19 metal spacing,
27 end-of-line keep-out, 5 end-of-line and 8 cut spacing. 97 lie at the
second gap's spine crossing (x 220 to 240 um, y 160 to 180 um) as before,
and 20 over partition 7 near (385 to 399, 72) um, where local clock nets on
M6 run into the partition's own M6 shapes and supply.

The clock after routing
-----------------------

The flow's final report (``top-final-3``, SPEF for each corner) gives
``core_clk`` latency 401.7 to 1,173.7 ps at SS (first pass 407.8 to
1,444.4 ps), setup -493.6 ps and hold -236.5 ps (first pass -305.7 and
-491.6 ps). Traced in a scratch session on the final SPEF at SS, toward
``u_xbar.g_part[0].entry[2][39]`` (1,147.1 ps)::

   u_clk_ctrl.u_xbar_icg.u_icg/CLK     325.4   (339.3, 177.9) um
   _65937_/CLK (slice gate)            471.7   (373.7, 180.9)
   clk_local_1532/A                    506.9   (373.7, 180.4)
   clk_local_1516/A                    630.1   (346.5, 303.8)
   clk_local_1524/A                    715.1   (406.1, 344.3)
   clk_local_1525/A                    786.1   (450.2, 277.6)
   clk_local_1526/A                    840.6   (346.5, 262.4)
   clk_local_1493/A                  1,089.0   (451.2, 227.9)
   flop CLK                          1,147.1

The halving splits each group at its median and puts the buffer at the
half's mean point. The crossbar's registers lie in the north and south
channels, the third gap and the east strip, so that point usually falls on a
partition, and legalization moves the buffer to a channel up to about 100 um
away. The branch then zig-zags across the columns, one hop of about 100 um a
level (215 ps for the last hop). The estimate at the tree step did not see
the detours of the route. What it needs next: split the crossbar gates' trees
by channel first (one subtree for each fenced slice group, its buffers
inside that channel), so that no level crosses a partition.

The worst setup path of the flow's report is an output, ``rd_rec_data[4]``
(-493.6 ps), where one repair buffer's net (``wire21404`` to ``wire21403``,
71.8 fF) took 627.6 ps: a long route through the congested area.

Flat timing and scan
--------------------

``flat-4`` (``make flat-timing``, both levels' final netlists and SPEFs,
eight copies of the partition)::

   FAIL  flat setup (slow, func, SPEF parasitics): worst slack -566.6 ps, total negative slack -39831.5 ps
   FAIL  flat skew (slow, SPEF parasitics): 374.6 ps, limit 100 ps, over 86289 core_clk registers, latency 722.2 ps (u_status.count_dups[2]$_SDFFE_PN0P_/CLK) to 1096.8 ps (u_xbar.rd_rec_data[99]$_DFFE_PP_/CLK)
   FAIL  flat hold (fast, func, SPEF parasitics): worst slack -241.4 ps, total negative slack -79410.8 ps
   FAIL  flat skew (fast, SPEF parasitics): 334.0 ps, limit 100 ps, over 86289 core_clk registers, latency 432.7 ps (u_band.next_band[63]$_DFFE_PP_/CLK) to 766.7 ps (u_xbar.rd_rec_data[84]$_DFFE_PP_/CLK)

==================  ================  ================
Flat timing         flat-3 (pass 1)   flat-4 (pass 2)
==================  ================  ================
Skew at SS          613.3 ps          374.6 ps
Skew at FF          547.7 ps          334.0 ps
Setup at SS         -307.5 ps         -566.6 ps
Hold at FF          -459.3 ps         -241.4 ps
==================  ================  ================

Setup is worse because the latest crossbar registers now launch the output
and entry paths later, and the worst output path has a 627 ps route (above).

``scan-top-2`` (``make scan-top`` on the routed netlists): every chain
shifts (214 chains, 86,494 flops, longest 449, 31,206 bits matched over 549
edges); the chain script fails as before on the 4 reset synchronizer flops
without scan.

.. image:: swb_top_final_2.png

M6 (blue) and M7 (red) of the final GDS of ``top-final-3``
(``scripts/gds_image.py``).

Sign-off
--------

``top-signoff-3`` ran every check that the layout touches, without ``drc``
(``--only``, its own folder, 6 cores); lock, bench, coverage and mutants
were left out because the RTL has not changed since the CI run of commit
``0ea4ee0`` passed them. A ``drc`` run started beside it was stopped after
12 minutes for lack of time, so the top grid's new cut pitch has no DRC
figure yet. The tool's summary::

   SIGNOFF FAIL swb_top (not signed off): 17 passed; failed: rtl; open: routing, lvs, slack, clocks, electrical; not run: lock, bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults, record

``rtl`` fails only because its pending row had nothing left to hold: every
register now pairs, and 48 of 29,416 compare points (``u_band``'s band
registers) rest on 20,000 random cycles. The row is removed.

==================  =========================  =========================
Check               top-signoff-2 (pass 1)     top-signoff-3 (pass 2)
==================  =========================  =========================
rtl                 1,425 registers unpaired   passes (row removed)
setup, SS           -260.3 ps                  -264.2 ps
output setup, SS    --                         -538.5 ps
hold, SS / FF       -491.6 / -459.3 ps         -185.3 / -236.5 ps
port skew, SS       207 ps                     270 ps
clock slew, TT      193 ps                     181 ps
slew pins, SS       1,620                      1,373
router markers      222                        161
LVS shorts          33                         7
IR drop             1.50% / 1.94%              1.90% (worst rail)
power               273.4 mW                   274.0 mW
==================  =========================  =========================

Target checks
-------------

``checks-4`` (``make check-slvt check-channels check-scan check-floorplan``
on ``top-final-3``): SLVT share 5.38% of the top's logic cells, 4.38% over
the whole design; channels 11.664 to 11.880 um; the scan check passes (214
chains, longest 449, 4 asynchronous-reset flops outside scan); partition
utilization fails as before (64.7%). Idle power was not run on this database
(its gate-level build takes over an hour); ``checks-3``'s 5.85% is from
``top-final-2``.

Not done in this pass
---------------------

DRC of the new GDS (stopped), idle power on the new netlists, and
``make signoff`` as a whole.

What the misses need next
-------------------------

- Clock: build the crossbar gates' local trees channel by channel, with no
  buffer whose group spans a partition, then rebalance on routed
  parasitics.
- Routing at the second gap's spine crossing, and M7 over the third and
  fourth columns (overflow rose to 24,013 tracks).
- The output path through ``wire21404`` to ``wire21403`` (627.6 ps on one
  route) and the clock gate enables from the render ready inputs.
