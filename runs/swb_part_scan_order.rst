Partition scan chains in clock tree order
=========================================

Runs ``part-cts-6`` (synthesis to clock tree) and ``part-final-6`` (routing
and finishing stage), both on the flow of commit f63b83a and the partition
RTL of commit 872431e. Every stage ran into an empty build folder with
``NUM_CORES=6``. The figures before are those of the signed-off build
(``part-route-4``, ``part-final-5``, ``part-signoff-3``), read from its tree
and final databases. The sign-off run ``part-signoff-5`` has not been made.

Cause
-----

The chains were cut from one serpentine walk over all placed flops, whatever
their clock. After the tree, 6,794 of the 9,638 links between two flops
joined flops on different leaf clock nets, and the flops' clock latency ran
from 167 to 395 ps: each clock gate drives a subtree of its own beside the
ungated tree. Hold repair at the tree stage then found 8,129 failing
endpoints and put in 6,695 ``HB4xp67`` delay cells (683 um2, 4.4 points of
utilization); 4,734 of them sit on chains that end at a scan input. The
routed utilization was 64.7% against the specification's 54% and the
floorplan check's band of 50 to 62%.

In the flow's own mode the partition's SDC also timed ``scan_en`` and
``test_mode`` at the mission period, with the 40% input budget. At placement
the ``scan_en`` tree to every scan flop and clock gate was the worst setup
path (+69.9 ps in ``part-route-4``). Neither sign-off mode has that path:
func holds both pins at 0 and shift at 1.

Fix
---

- ``flow/scan/stitch_scan_chains.tcl`` orders the flops by a depth-first
  walk of the clock tree from ``core_clk``. The flops on one clock net follow
  each other, nearest first, and below each net the walk goes on to the
  subtree whose centre is nearest to the last flop taken, so that neighbours
  in a chain share the deepest clock buffer they can. The walk is cut into the
  same 24 chains on the same ports, 402 or 403 flops each.
- The script still runs after global placement, when a group is a clock
  gate's net (63 groups), and runs again in ``flow/cts/post_cts.tcl`` before
  repair, when a group is a leaf buffer's net (693 groups). Placement's
  repair had buffered 27 long links; those buffers feed nothing after the
  second stitch and go through ``remove_buffers``. Deleting them in the
  database instead crashed the next ``repair_design`` (signal 11 in
  ``RepairDesign::repairDriver``), since the resizer still listed them as
  drivers from the tree build. ``repair_design`` then repairs the slew of the
  new links before the timing repair.
- The partition's SDC bounds ``scan_en`` and ``test_mode`` with
  ``set_max_delay`` at 60% of the 10 ns shift period in the flow's mode only,
  as the top's SDC does for ``scan_en``. Hold is left as it was, so shift
  links still get hold repair.

The tree stage of ``part-cts-6`` reports::

   [INFO FLW-0926] 9662 scan flops on 693 clock nets.
   [INFO FLW-0920] Chain 0: 402 flops, 36 links between clock groups, bc_band_q\[0\]$_DFFE_PP_ to u_filter.entries\[10\]\[8\]$_DFFE_PP_
   [INFO RSZ-0026] Removed 27 buffers.
   [INFO RSZ-0038] Inserted 28 buffers in 11 nets.
   [INFO RSZ-0046] Found 931 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1071 hold buffers.
   worst slack max 25.98
   worst slack min 9.63

The walk stops with ``FLW-0927`` when a scan flop is not reached from the
clock port. We saw it do so on this run's tree database with one flop's clock
pin moved to a stray net (``The clock tree reaches 9661 of 9662 scan
flops``).

Results
-------

Placement ended at +183.1 ps setup (flow SDC), against +69.9 ps in
``part-route-4``; the ``scan_en`` tree itself kept its size (250 buffers
after the tree against 265), since its buffering is for fanout and slew.
Global routing had no overflow (27.91% of the tracks used, against 27.48%)
and its repair added 184 hold buffers (156 before). The detailed router took
1 h 59 min at six threads and cleared every marker in its seventh pass
(13,445, 1,629, 1,018, 18, 2, 2, 0). The finishing stage read -29.6 ps hold
on the extracted routed database, added 44 hold buffers and 5 scan enable
buffers, and its router ended at no marker::

   [INFO RSZ-0032] Inserted 44 hold buffers.
   worst slack max 64.65
   worst slack min 5.03
   [INFO DRT-0199]   Number of violations = 0.

Cell counts and areas below are standard cells without taps and fill, read
from the databases with a scratch OpenROAD script. Utilization is
``scripts/check_floorplan.py``'s, which counts the macros too. Slack is the
flow SDC's, on placement parasitics after the tree and on the extracted
routed database in the finishing stage's report (``6_corners.rpt``).

==================================  ================  ================
Figure                              before            after
==================================  ================  ================
Tree stage                          part-route-4      part-cts-6
Links across leaf clock nets        6,794 of 9,638    690 of 9,638
Scan link length (flop to flop)     16.6 mm           29.2 mm
Hold endpoints failing before       8,129             931
repair
Delay cells (``HB*xp67``)           6,695             1,071
Delay cells on scan links           4,734             85
Delay cell area                     683.3 um2         109.3 um2
Buffers (``BUF*``, tree included)   2,653             2,669
Buffer area                         538.9 um2         536.7 um2
Cell area                           7,176.2 um2       6,599.3 um2
Utilization                         64.7%             60.9%
Setup after the tree (SS)           +0.5 ps           +26.0 ps
Hold after the tree                 +9.8 ps           +9.6 ps
Finished                            part-final-5      part-final-6
Delay cells                         6,702             1,115
Buffers                             2,817             2,862
Cell area                           7,189.6 um2       6,618.4 um2
Utilization (routed)                64.7%, FAIL       61.0%, PASS
Utilization, specification's rule   58.7%             54.1%
Setup, SS (flow report)             +16.5 ps          +54.7 ps
Hold, FF (flow report)              +5.0 ps           +5.7 ps
Clock skew (flow report, rise)      209.5 ps          212.5 ps
Router markers                      0                 0
Sign-off                            part-signoff-3    part-signoff-5
Setup, func, SS                     +64.7 ps          +55.2 ps
Hold, func, FF                      +5.0 ps           +5.7 ps
Hold, func, SS                      +22.8 ps          +23.8 ps
Clock skew at flops                 49.9 ps           44.4 ps
Placed cells                        44,854            39,316
Power (workload)                    31.18 mW          31.18 mW
==================================  ================  ================

The scan links are longer, since a leaf group's flops lie among those of
other groups; 11 links are longer than 50 um, the longest 111 um. They run at
the 10 ns shift period, and the new links' slew is repaired at the tree stage.

``make scan-part`` on the final database of ``part-final-6`` passed: 24
chains, 9,662 flops, longest 403, every chain shifted in simulation of the
final netlist (2,434 bits matched over 503 edges). ``make check-floorplan``'s
script on the same database passed all ten checks, utilization included.

What failed or was not checked
------------------------------

- ``part-signoff-5`` ran after ``make top-abstract NUM_CORES=4`` with
  ``signoff run signoff/swb_part.toml --record -j 5`` (26 minutes):
  ``SIGNOFF PASS swb_part: 28 passed``, the ``die_area_um2`` goal included,
  and ``runs/signoff.csv`` holds its figures. The utilization figures above
  are the earlier measure (all cells and the SRAMs over the whole core); the
  specification's rule reads 54.1% on this database.
- Three tree stages came before ``part-cts-6`` in this build folder. The
  first stitched the chains again in serpentine order without any repair
  after it: 1,507 delay cells, but the new links reached 515 ps slew, so
  ``repair_design`` was added. The second deleted the dead link buffers in the
  database and crashed in ``repair_design`` (signal 11); a scratch copy that
  deleted them with ``delete_instance`` crashed the same way. In another
  scratch try ``remove_buffers`` was given the names as one word, found
  nothing, and removed every buffer in the design; the script now stops with
  ``FLW-0929`` unless it finds each buffer it names, a guard that has not
  been seen to fail. The final fix was tried on a scratch copy of this run's
  placement, and the flow's ``part-cts-6`` gave the same database, byte for
  byte.
- The top was not rebuilt on the new partition, and flat timing was not run.
  The top's second pass and the kit update's ECO ran on ``part-final-5``.
- Clock skew at the tree stage is unchanged in kind (212 ps at the flops'
  rising edge in the final report); the remaining 1,030 delay cells sit on
  functional paths, mostly from inputs and to the RAM write data.
