Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again by a second reading of the plan. After
the first full pass of the top, the plan was revised for top closure, and the
revision was reviewed in the same way. Each finding below came with a failing
case. The table gives the fix that the specification carries and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``).
No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Appends went only to bank pages and only full non-tail pages could
       spill. A 64-column swath with one record per tile pins every bank page
       as an open tail at tile 33, and the input stops for good.
     - high
     - Bank words 0 to 63 are staging words, 64 to 255 hold 24 pages. Any page,
       tails included, may be in the pool. Even pool offsets go to the staging
       word and the odd one writes the pair.
     - ``capacity`` (segment 1: one record in each of 512 tiles; segment 2:
       bank and pool full, drops), Murphi message model with more tiles than
       bank pages
   * - R2
     - Requests named only row and column. A port that finished swath s early
       asks for tile (0,0) of s+1, gets it from s as an empty duplicate, and
       s+1 never drains.
     - high
     - Requests carry the swath parity. A request for a swath that is not ready
       waits at the head of its own port. The render side asks for swath s+2
       only after s is answered (see M1).
     - ``boundary`` (ports reach the swath end at different times and request
       early), Murphi message model (three swaths, two ports)
   * - R3
     - One crossbar register per partition with registered credits gives one
       record every four cycles.
     - high
     - Six-entry record buffer per partition at the crossbar, covering the round
       trip.
     - ``workload``: FIGURE out_rate_pct
   * - R4
     - Root and fine clock gates close when their activity clears, so an idle
       partition sees no edge during reset and keeps random state.
     - high
     - The synchronized reset is ORed into every gate enable. The reset length
       covers the pipeline into the partitions plus two cycles.
     - ``resets`` (reset with partitions idle), gate-level simulation from
       random starts, four-state simulation after reset
   * - R5
     - After a core reset alone ``fig_tready`` rose before the configuration was
       reloaded, and after a fabric reset alone the core took the defaults.
     - high
     - A configuration-valid flag holds ``fig_tready`` and ``rd_req_ready`` low.
       The fabric side resends its committed set after a core reset. The core
       keeps its configuration after a fabric reset.
     - ``resets`` (beat, request and AHB access in the first cycle after each
       reset, each reset alone in mid-traffic, both together)
   * - R6
     - With four outstanding requests and one-record tiles a port gets four
       beats in nine cycles.
     - medium
     - Twelve outstanding requests per port, deeper queues, dispatch of up to
       four requests per cycle.
     - ``workload`` and ``protocol`` (short tiles back to back)
   * - R7
     - y covered only 0 to 511, so figures in the halo of the next swath could
       not be sent with it.
     - medium
     - Signed y over -16 to 528, boundary figures sent with both swaths, rows
       clipped.
     - ``boundary`` (H = 15, figures on both sides of each swath edge)
   * - R8
     - 80 x 128 um lands at 61 to 65% utilization before taps and repair.
     - medium
     - Plan 88 x 141 um. The first synthesis fixes the outline.
     - first synthesis report and placed utilization from
       ``scripts/check_floorplan.py``
   * - R9
     - The north channel carried 316 wires against about 330 usable tracks.
     - medium
     - Requests on the spine, broadcast trimmed, band sent per partition,
       record pins at the east end of the outer edge.
     - top global route: overflow and track use per channel (runs/)
   * - R10
     - A single-port bank cannot take two lanes' appends.
     - medium
     - Every append is one bank access. ``LANES`` = 1.
     - ``workload``: FIGURE in_rate_pct with H = 15
   * - R11
     - Raster order shares one or two bands and reaches 25 to 50%.
     - medium
     - The interface states the spread order.
     - ``workload`` (spread) and ``raster`` (FIGURE raster_out_rate_pct,
       recorded)
   * - R12
     - A figure-level width check flags a long thin diagonal whose pieces fit.
     - low
     - The lane checks each piece.
     - ``errors`` (a long 45 degree figure, and one that must go row by row)
   * - R13
     - A tree balanced at SS drifts about 30 ps at FF.
     - low
     - Skew judged by flat timing at SS and FF.
     - flat timing script at both corners (first full pass)
   * - R14
     - An LVT clock gate is 21 to 39 ps slower than its SLVT twin, so the kit
       update moves gated branches.
     - low
     - The ECO rechecks skew and hold across the hierarchy.
     - post-ECO flat timing and sign-off (kit update)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two band maps cannot cover three overlapping swaths. A rebalance
       between swath 5 and 6 sends a swath 5 request to the wrong partition.
     - high
     - The top keeps four map slots by swath number. Every broadcast beat
       carries its own swath's band, and each FIFO entry keeps it.
     - ``boundary`` (uneven load that rebalances between swaths)
   * - S2
     - A stopped partition clock loses record credits returned by the
       crossbar, and the partition starves.
     - high
     - The partition's root gate stays open while any record credit or any
       render request is out, and for 8 cycles after.
     - ``protocol``: port 0 is held stalled for 400 cycles with records in
       the crossbar; with the gate enable cut to busy and figure and request
       credits only, the run hangs and ``workload`` loses records
   * - S3
     - One drain directory forces an output gap at every swath change.
     - medium
     - Two directories, by parity. Swath s loads as soon as it is binned, and
       binning of s+1 waits for s-1 to drain.
     - ``workload``: FIGURE out_rate_pct
   * - S4
     - Saturating one end of a sloped edge changes the shape inside the tile.
     - medium
     - Such a piece is emitted row by row, so every record is exact at every
       integer row of its tile window. Clamping stays only where an edge lies
       wholly outside the range.
     - ``errors``, model self-checks
   * - S5
     - An empty swath cannot be sent, so later swaths shift by one.
     - medium
     - A null figure (y1 = y0) carries ``fig_tlast`` and appends nothing. A
       rejected figure keeps its ``fig_tlast``.
     - ``boundary`` (empty swath), ``errors`` (rejected last figure)
   * - S6
     - The configuration reload after a core reset was undefined.
     - medium
     - The fabric side keeps a committed set, changed only by a commit, and
       resends it after a core reset. After a fabric reset a new commit is
       needed first.
     - ``resets``, ``regs``
   * - M1
     - Found by the Murphi message model: with parity alone, port 0's first
       request of swath 2 was dispatched before port 1's last request of swath
       0, and was counted as swath 0.
     - high
     - The render side asks for swath s+2 only after every tile of s has been
       answered. Swath s+2 cannot bin before s drains, so no rate is lost.
     - Murphi message model (fails without the rule), ``boundary``

Review of the top-closure revision
----------------------------------

One reader had only the requirements and the revised plan. The fixes of T1
to T3 change the RTL, which the freeze allows with this review as the reason,
and T4 changes the top's floorplan and routing. None of the four is in the RTL
or the layout yet, so their tests have not run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The revision gave the spare latency cycle to a register stage on the
       record hop alone. The request dispatch from the east end to partition
       0's spine pins is as long (240 to 440 um in the busiest channel), and
       the row result adds up to 170 um on its way to the port. With a stage
       on each, request to first record takes 12 cycles.
     - high
     - The specification lists every stage with its hop length for partitions
       0 and 4. The dispatch register moves toward the middle of the spine, or
       a hop that misses gets a register stage in its channel. The latency
       counts every stage and stays at most 11 cycles.
     - ``latency`` (FIGURE first_record_cycles) on tiles of partitions 0 and
       4, and STA at SS with OCV reported by hop (dispatch, record, result):
       not yet run
   * - T2
     - A request arrives for partition 0 while its root gate is closed. The
       wake-up starts at the registered band lookup at the east end and runs
       up to 440 um to the gate's enable, whose clock pin is early by the
       partition's insertion delay (about 400 ps). The enable path is left a
       few hundred ps short, the failure that gave the second pass -264 ps on
       a crossbar gate's enable.
     - high
     - Each root gate's enable is launched a cycle ahead from a register beside
       the gate. An accepted request wakes every partition that may serve it,
       before the band lookup narrows it down.
     - STA at SS with OCV to the eight root gates' enables, and a gate-level
       bench case with every partition idle and gated, then one request for a
       tile of partition 0 whose records arrive correct within 11 cycles: not
       yet run
   * - T3
     - The record buffers and 4-to-1 selects sit in the row channels, up to
       280 um from the port register, and ``rd_rec_ready`` is registered, so a
       stall either halves the rate or loses a popped record whose credit has
       gone back. A port that moves from a north-row tile to a south-row tile
       needs a same-cycle signal across 330 um, so each change of row costs a
       cycle (67% for two-record tiles, 50% for alternating empty tiles).
     - high
     - A FIFO of three or four entries per port and row beside the port
       register, filled by the row selects under credit. The partition-id
       queue, the 2-to-1 merge and the registered ready work locally.
     - a bench run with a scoreboard and random ``rd_rec_ready`` stalls,
       one-cycle drops included, and ``workload`` in a spread order that
       alternates rows with one- and two-record tiles (out_rate_pct per
       port): not yet run
   * - T4
     - The revision counted about 1,500 M7 tracks over the fourth column for
       the row results. M7 is vertical only, so each result wire has to turn
       east through the spine over the fourth column (about 247 tracks, 56 to
       88 of them taken by requests and credits), and the east strip has 184
       M7 tracks. The budget does not close.
     - medium
     - The wire budget is written against the spine window at the east end
       and the strip's M3, M5 and M7, with routing guides or pin placement
       where needed.
     - top global route on the revised placement, with congestion reports for
       the spine window (x 437 to 461 um, y 171 to 183 um) and the strip and
       zero overflow before detailed routing: not yet run
   * - T5
     - The plan's 16 chains a partition cannot hold 9,700 flops at 500 a chain
       (606 each).
     - low
     - None needed in the design, which has 24 chains a partition (longest
       403 flops). The plan was corrected.
     - scan check in CI on the placed partition, ``make check-scan`` on the
       final databases (checks-4: longest 403 in the partition, 449 at the
       top), scan shift simulation of the final netlists (``make scan-part``
       on part-final-5, scan-top-2)
