Top first full pass: detailed route, GDS and sign-off
=====================================================

Runs: ``top-route-1`` (stopped), ``top-route-2``, ``top-final-1``,
``top-signoff-1``, ``flat-2``, ``scan-top-1`` and ``checks-2`` in the build
folder, commit ``04a6807``. The route starts from the global route of
``top-grt-23`` (commit ``3a23343``, 17,938 tracks of overflow left,
runs/swb_top_route_1.rst). Partition views and GDS from the finished
partition that ``part-signoff-4`` signed off.

Detailed route
--------------

``top-route-1`` (12 threads, detailed route limited to iterations 0 to 3):

=========  =========  ========
Iteration  Minutes    Markers
=========  =========  ========
0          27         28,476
1          30         3,476
2          8          2,509
3          6          560
=========  =========  ========

The 560 markers after iteration 3 (the router's own report): 166 end-of-line
keep-out, 148 metal spacing, 132 shorts, 43 end-of-line spacing, 36 cut
spacing, 30 rechecks, 5 cut shorts; by layer M2 112, M3 182, M4 109, M5 45,
M6 42, M7 29, and 41 on vias. The route's hook then took the 291 nets with
markers off and ran the router again on them (the partition's marker repair,
``flow/route/clear_markers.tcl``). That call has no iteration limit, and its
iteration 0 took 17 minutes and reported 4,354 markers, its iteration 1 about
17 more, so the run was stopped before it wrote a database. The top's route
stage now skips that hook and ends after iteration 5 (commit ``04a6807``).

``top-route-2`` (14 threads, iterations 0 to 5, no marker repair) repeated
``top-route-1``'s counts through iteration 3 and went on: 421 markers after
iteration 4 and 222 after iteration 5, in 76 minutes of detailed route (peak
21.9 GB). The router's report of the 222: 74 shorts, 54 metal spacing, 54
end-of-line keep-out, 18 end-of-line spacing, 15 cut spacing, 4 rechecks, 3
cut shorts; by layer M2 29, M3 50, M4 30, M5 28, M6 38, M7 29 and 18 on vias.
Most lie around x 219 to 232 um, y 168 to 173 um, where the spine crosses the
second gap: the spot that the global route left over capacity.

.. image:: swb_top_final_1.png

M6 (blue) and M7 (red) of the final GDS (``scripts/gds_image.py``, layers
60 and 70). The dense M7 lies over the third and fourth columns and the east
strip, where the crossbar's slices and their control talk across the spine.

Finishing and net names
-----------------------

``top-final-1`` wrote the GDS, but sign-off's reader stopped on the netlist
written from it: the tree scripts (``clock_local.tcl``, ``clock_trim.tcl``,
``clock_hang.tcl``) give each inserted buffer and its output net one name,
and a Verilog netlist cannot hold a wire and an instance of one name (7,240
such pairs: 3,709 ``clk_local``, 3,473 ``clk_trim``, 58 ``clk_hang``). The
same clash left those nets without parasitics in the flow's final report and
in flat timing, which made the clock look 400 to 600 ps earlier than it is
(flat-2: 21,073 loaded drivers without parasitics, stopped). The finishing
stage now renames each such net with the suffix ``_net`` before it writes
the database (``flow/swb_top/pre_final_report.tcl``, FLW 993: 7,240 nets).
``top-final-2`` is the finished top of this record. The tree scripts keep the
clash until the tree runs again.

The flow's final report (``top-final-2``, SPEF read for each corner): setup
-305.7 ps (TNS -86,697 ps), hold -491.6 ps; core_clk latency 407.8 to
1,444.4 ps at SS. Cells: 174,980 instances in the top, 157,066 um2.

The clock after routing
-----------------------

The tree was balanced on placement parasitics with the clock's wires priced
as M5 (``top-cts-13``: registers 832.0 to 878.5 ps at SS). The same database
after routing, traced in a scratch session on the final SPEF at SS:

Toward ``u_xbar.g_part[5].entry[0][108]`` (arrival at SS)::

   u_clk_ctrl.u_xbar_icg.u_icg/CLK          329.7 ps
   _65778_/GCLK (slice clock gate)          601.4 ps
   clk_local_2983/Y                         748.7 ps
   clk_local_2978/A                       1,240.0 ps  (146 um away, net fanout 6)
   flop CLK                               1,444.3 ps

One ``clk_local`` net of 146 um (driver to load) took 491 ps. The local
buffers of ``clock_local.tcl`` drive nets that span 100 to 200 um across the
crossbar's columns, and with the clock's non-default rules cleared before
global routing (a fix for the router's handling of them under congestion)
the router had no reason to keep clock nets on the upper layers: in the
crowded columns they took the lower, resistive layers with detours. Their
slew reaches 1.56 ns at SS (``clk_trim_3009/A``).

What it needs next: clock nets routed first and held to M5 to M7 (the global
router's clock layer range), local buffers clustered by location so that no
clock net spans more than about 50 um, and the tree balanced again with the
routed layers' resistance.

Sign-off
--------

``top-signoff-2``: ``signoff run signoff/swb_top.toml --record -j 8`` on
``top-final-2`` (``top-signoff-1``, on ``top-final-1``, was stopped by the
net-name clash). The tool's own lines:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 105 s
   FAIL  structure    5 of 6 items passed, 119 s
   FAIL  crossings    1 of 2 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 378 s
   FAIL  electrical   1 of 13 items passed, 379 s
   FAIL  slack        20 of 33 items passed, 392 s
   PASS  corners      11 of 11 items passed, 397 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  macros       7 of 7 items passed, 668 s
   PASS  bench        14 of 14 items passed, 740 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  gatesim      20 of 20 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  exceptions   3 of 3 items passed, 1191 s
   FAIL  clocks       11 of 16 items passed, 1193 s
   PASS  constrained  19 of 19 items passed, 1194 s
   PASS  sdc          21 of 21 items passed, 1205 s
   FAIL  lvs          6 of 7 items passed, 1417 s
   FAIL  routing      4 of 35 items passed, 1563 s
   FAIL  rtl          5 of 6 items passed, 1900 s
   PASS  mutants      2 of 2 items passed, 2223 s
   FAIL  drc          3 of 11 items passed, 4924 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL swb_top (not signed off): 20 passed; failed: rtl, structure, crossings, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The misses, and what each needs next:

* ``slack``, ``clocks``, ``electrical``: the clock after routing (above);
  setup also misses on the top's own paths (render ready inputs into the
  crossbar's clock gate enables, partition record valids into its entries).
* ``routing`` and ``lvs``: the detailed route's 222 markers and 33 shorts,
  at the second gap's spine crossing where the global route overflowed.
* ``drc`` (4,924 s): besides the routing markers' spacing faults, 41,401
  V6 spacing faults in the top grid's via arrays (for example at 230.65,
  172.26 um in the spine). The partitions' M6 to M7 connection has its cut
  pitch set, but the top grid's own M2 to M7 connection does not: it needs a
  cut pitch for V6 as well, which means a new floorplan.
* ``rtl``: 1,425 of 9,358 registers not shown equal to the RTL, nearly all
  crossbar entries of partitions 1, 5 and 7 and the ports' skid registers.
  Synthesis mapped those partitions' entry arrays as three 140-bit words
  (partition 0's as six 70-bit ones), so the names no longer pair with the
  RTL's; the equivalence of the synthesized and final netlists passes. Not
  traced further.
* ``structure`` and ``crossings``: listed after this run, passing since (below).

IR drop at the top: 1.50% (VDD) and 1.94% (VSS), within 2.2%. Power 273.4 mW
(the partitions at 31.18 mW each from their own run).

After that run, the top's configuration gained its [[allow]] entries for the
39 unread inputs (AHB ``HTRANS[0]``, ``HWDATA[31:7]``, the figure's reserved
bits 95 to 83) and its [[crossing]] entries (the two reset synchronizers,
the handshake and ready synchronizers, and the two held-data buses). Rerun
alone on the same database (``signoff run signoff/swb_top.toml --only
structure,crossings``): structure 7 of 7, crossings 6 of 6 passed. The full
run was not repeated.

Flat timing
-----------

``flat-3`` (``make flat-timing``, top and eight copies of the finished
partition with both levels' SPEFs): every loaded driver annotated; setup at
SS -307.5 ps (TNS -76,344.6 ps); hold at FF -459.3 ps (TNS -168,565.4 ps);
core_clk skew 613.3 ps at SS (latency 741.7 to 1,355.0 ps) and 547.7 ps at FF
(436.5 to 984.2 ps), against 100 ps. Its first run, ``flat-2`` on
``top-final-1``, found 21,073 loaded drivers without parasitics and was
stopped.

Scan
----

``scan-top-1`` (``make scan-top``): the partition's 24 chains (9,662 flops)
and the top's 214 chains (9,198 scan flops, all on a chain), longest 449
flops. It fails on 4 flops without scan: the two reset synchronizers'
stages (``DFFASRHQNx1``, which has an asynchronous reset and no scan twin in
the kit). The shift simulation then ran
on the netlists written from both final databases, through all 214 chains at
once: "scan_shift: 214 chains, 86494 flops, longest 449; each output unknown
until its length, then 31206 bits matched over 549 edges" (PASS). The
script's verdict stays FAIL on the four flops. ``make checks``'s scan check
counts them as asynchronous-reset flops outside scan and passes; the two
scripts disagree on them, which is listed.

Target checks
-------------

``checks-2`` (``make checks`` on the final databases): SLVT share passes
(partition 4.22% of logic cells, top 4.69%, whole design 4.29%); channels
pass (22 gaps, 11.664 to 11.880 um); the scan check passes (the top's 214
chains, longest 449 flops, 7 synchronizer first stages found and none ends a
chain, 4 asynchronous-reset flops outside scan); utilization fails as before
(64.7% of the partition); idle power had not finished within that run (its gate-level Verilator build
of the top and eight partitions took 83 minutes at 2 threads).

``checks-3`` finished it (``make check-idle-power``, same databases and
simulation build). Both bench runs pass on the routed netlists, every pin of
both levels is annotated from the simulation, and the parasitics are the
extracted ones::

   NOTE  swb_part (8 copies): standard cells 0.628 mW idle, 77.900 mW at full load, 0.81%
   NOTE  swb_top (1 copy): standard cells 5.060 mW idle, 19.260 mW at full load, 26.27%
   PASS  idle share: 5.85% of full load (5.688 of 97.160 mW), standard cells of swb_top and 8 x swb_part, SRAMs excluded, typical corner; limit 15%

The share rose from 4.01% (``checks-1``, placed top), and the top's own
from 19.7% to 26.27%. The routed top has its clock tree, trim and hold
buffers, which the placed database lacked; the idle power was not broken
down further by cell group.
