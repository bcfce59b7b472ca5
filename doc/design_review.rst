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
     - ``resets`` (reset with partitions idle); the four-state simulation
       after reset (``make reset-check``); gate-level bench runs in
       sign-off's gatesim check (part-signoff-5); no gate-level run from
       random starts exists yet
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
       ``scripts/check_floorplan.py`` (the outline of the RTL freeze; 54.1%
       on part-final-6 by the specification's rule, checks in CI on the
       placed partition)
   * - R9
     - The north channel carried 316 wires against about 330 usable tracks.
     - medium
     - Requests on the spine, broadcast trimmed, band sent per partition,
       record pins at the east end of the outer edge.
     - top global route: overflow and track use per channel (top-grt-24,
       24,013 tracks of overflow, and budget-1 for the east end); the north
       channel still overflows, so the fault is open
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
     - flat timing script at both corners (flat-3 and flat-4: skew 374.6 ps
       at SS and 334.0 ps at FF, failing)
   * - R14
     - An LVT clock gate is 21 to 39 ps slower than its SLVT twin, so the kit
       update moves gated branches.
     - low
     - The ECO rechecks skew and hold across the hierarchy.
     - post-ECO flat timing and sign-off (kit update): the partition's ECO
       is signed off (part-eco-signoff-1, skew 50.3 ps); the top's ECO and
       flat timing after it have not run. No SLVT clock gate was in either
       frozen database, so the swap had nothing to move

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
and T4 changes the top's floorplan and routing. The RTL has the fixes of T1
to T3, and the top's layout of the revision has reached global route.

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
     - ``latency`` measures first_record_cycles on tiles of every
       partition, 11 on each on the revised RTL (bench-rev-1). STA at SS
       with OCV reported by hop: not run (the revised top has reached global
       route only, top-grt-25)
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
     - ``latency``: after 120 idle cycles, one request for a tile of each
       partition in turn, records checked and first_record_cycles 11 for
       every partition on the revised RTL (bench-rev-1). The case checks
       ports only, so that sign-off's gate-level run can take it, which has
       not run on the revised top. STA to the root gates' enables: not run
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
     - ``stall`` (random ``rd_rec_ready`` drops of 1 to 40 cycles, a 30-cycle
       stall on a four-record tile, scoreboard on every beat, at least 75% per
       port) and ``rows`` (ports alternating rows with one- and two-record
       tiles, 100% per port) on the revised RTL (bench-rev-1)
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
     - top global route on the revised placement (top-grt-25): the east
       strip and the spine window route without overflow, but 3,979 tracks
       of overflow remain elsewhere (gap 2's crossing and gap 3's ends), so
       the row is not closed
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

Review of the top revision
--------------------------

One reader had only the requirements and the specification, and worked the
section Revision of the top through the cases below. We found no fault in the
order of each tile's records, in the port FIFOs and credits under
``rd_rec_ready`` drops and row changes (a cycle model of one port kept every
beat in order and one beat a cycle for alternating one- and two-record tiles),
in the placement regions and their flop counts, in the count of 11 cycles from
request to first record, or in the record path's own wires, whose budget
``scripts/east_end_budget.py --arrangement`` reproduced on top-final-3 and
top-grt-24. Hold path by path, the render record output budget, idle power
and the fabric clock were not worked through with figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Every port holds twelve requests of swath s+1, which wait because
       partition 7 is still binning it, so no request has been accepted for
       ten cycles and the wake register is low. Partition 0 has loaded s+1 and
       drained s, and its gate closed 8 cycles after its busy fell. When s+1
       turns ready, the router dispatches to partition 0 at edge D. The
       request credit goes out at D, the enable register rises at D+1 and the
       gate first passes D+2, but the request input register must capture at
       D+1. The request and its credit are lost, the port waits for the tile
       for good and s+1 never drains. The push into the row's partition queue
       at D+1 is lost the same way. The workload meets this at every swath
       change at which one partition finishes binning nine or more cycles
       before the last.
     - high
     - The wake register takes the port registers' outstanding counts as well
       as their valid, so every partition and crossbar row gate stays open
       while an accepted request is unanswered, as the rule of S2 had it. Idle,
       with no request, is unchanged.
       Now in the specification, Revision of the top, section Root gate
       enables.
     - ``boundary``: twelve requests a port wait for a swath that partition 7
       bins long after the others, every tile checked, on the revised RTL
       with its root gates (bench-rev-1)
   * - U2
     - The crossbar row's gate follows the wake, the row's record credits out
       and the hold, so it closes 8 cycles after the row holds no record while
       records and FIFO credits are still owed to it. A request wakes the row
       and its gates pass edges 3 to 11. When partition 0's drain read waits
       four cycles behind back-to-back pool pair writes of the next swath, the
       first record reaches its record data unit at edge 12 and is written
       into a stopped unit. In a second case port 0 takes a four-record tile
       with ``rd_rec_ready`` low from edge 10 to edge 40. One beat waits in the
       output register and three in the FIFO, the partition's credits are back
       by about edge 13 and the row stops near edge 21. The three FIFO credits
       returned at edges 40 to 42 meet a stopped counter, which stays at 0, so
       no beat of that row is pulled for port 0 again and the partition's
       buffer blocks every port behind it.
     - high
     - The fix of U1, since every record and FIFO credit is owed to an
       outstanding request and the 8-cycle hold covers the last credit's
       return. The row's enable also takes its port FIFO credits out.
       Now in the specification, Revision of the top, section Root gate
       enables.
     - ``stall``: a four-record tile with ``rd_rec_ready`` low from edge 10
       to 39 (last beat taken at edge 43), and pool-page tiles drained while
       the next swath's pool pair writes run, with drops of 1 to 40 cycles and
       a scoreboard on every beat (bench-rev-1)
   * - U3
     - Beats A and B are accepted at edges 0 and 1 after an idle cycle. The
       ungated input register takes B at edge 1. The input stage's enable
       register takes the input register's valid at edge 1, so the gate first
       passes edge 2. The register behind the input register must take A at
       edge 1, since the column range is known two cycles after acceptance,
       and gets no edge, so A is lost. A lost figure keeps the credit that it
       took from every partition, so sixteen such losses hold ``fig_tready``
       low for good, and a lost ``fig_tlast`` leaves its swath open.
     - high
     - The register behind the input register goes on the ungated clock with
       it, as the router's queue heads do, and the input stage's gate serves
       the registers from edge 2 on.
       Now in the specification, Revision of the top, section Root gate
       enables.
     - ``stall`` with one-cycle and 20- to 40-cycle figure gaps, and the
       first beats after 120 idle cycles in ``boundary``, scoreboard on every
       record (bench-rev-1)
   * - U4
     - The trunk runs from the west pin along the spine and taps the columns
       in turn, and the delay buffers bring a segment only to the partitions
       of its own branch. Partition 3's tap lies 337 um further along the
       trunk than partition 0's. With a repeater every 80 um on M6, the
       fastest stage in the kit's SS library (SLVT, 33.6 ps a stage, estimated
       with the platform's M6 resistance and capacitance) puts partition 3's
       registers about 140 ps after partition 0's, about 160 ps with LVT and
       about 105 ps at FF, before the partitions' own spread of 216 to 287 ps.
       The specification's limit is 100 ps between any two registers.
     - high
     - Delay buffers at the taps of the first three columns, the west strip
       and the gaps bring every branch to the latency of the fourth column's
       tap, or the trunk is fed from the middle of the spine in equal
       branches. The larger insertion delay of the east strip's output
       registers is then checked against the render record output budget
       (1,111 less 450 less 33 ps).
       Now in the specification, Revision of the top, section Top clock by
       channel (a balanced trunk).
     - flat timing at SS and FF on the revised top: not run (global route
       only). On placement parasitics the trunk brings the eight partition
       clock pins to 378.5 to 380.8 ps at SS (top-cts-16)
   * - U5
     - After an idle period a request accepted at edge 0 sets the wake
       register at edge 1 and the partitions' enable registers at edge 2. The
       band map's enable register takes those at edge 3, so its gate first
       passes edge 4. When the request is the last of its swath, the router
       dispatches it at edge 2, and the band map must then release the swath's
       map from its queue of four. A release signalled on the dispatch finds
       no edge and the slot stays taken. Once such swath ends have taken the
       free slots, the first beat of a swath waits for good. A job whose last
       requests come slowly ends this way every time.
     - medium
     - The band map's enable also takes the port registers' valid and requests
       outstanding, as the router's does, so its gate passes edge 2.
       Now in the specification, Revision of the top, section Root gate
       enables.
     - ``boundary`` with the last request of each of six swaths issued 20
       cycles after the block went idle (bench-rev-1)
   * - U6
     - The final netlist of top-final-3 has 9,202 flops, 4,588 of them in the
       crossbar and at most 435 on ``fab_clk`` or in the reset synchronizers,
       so at least 8,767 sit on the 20 core chains (longest 449). The
       revision's register table replaces the crossbar with 6,528 flops
       (record data 3,216, row selects 424, partition queues 288, row result
       registers 536, port output 2,064). That makes at least 10,707 core
       flops and a longest chain of at least 536 against the limit of 500.
       With 22 or more chains ``scan_in`` and ``scan_out`` grow beyond 214
       bits, while the revision leaves the interface description unchanged.
     - medium
     - At least 22 core chains at the top (24 leave room), with the
       interface's scan ports and the section Clocks and test changed to
       match.
       Now in the specification, Revision of the top, section Scan chains
       (24 chains, 218 scan bits), and in the interface description.
     - the chain script on the revised top's placement (top-place-29: 24
       core chains of 458 or 459 flops, two fabric chains); ``make
       check-scan`` and the scan shift simulation: not run
   * - U7
     - Rerun on top-final-3 and top-grt-24, the record path budget gives the
       spine over the third column 411 wires against 345 adjusted tracks
       (119%, where 75% is 259), 395 of them kept traffic at gap 2's crossing
       (band map, router and broadcast). The revision moves none of it, so the
       top's route still overflows there.
     - medium
     - None in the revision. The specification lists this traffic as an open
       item that needs a budget of its own, and the top's route stays open
       until it has one.
       Now in the specification, Revision of the top, section Open items.
     - top global route on the revised placement (top-grt-25): about 2,400
       tracks of overflow at gap 2's crossing of the spine. Most of it came
       from 989 router cells that no fence held and that gathered in the
       spine there; fenced with the router, the crossing kept under 250
       tracks (top-grt-28 to top-grt-32), and the route's overflow moved to
       gap 3's ends. No budget of its own has been written, so the row stays
       open
   * - U8
     - With ``core_rst_n`` low from power-on, the synchronizer asserts at the
       first edge. The reset reaches the port output gate only through its
       enable register, which rises at the second edge, so the gate first
       passes the third. ``rd_rec_valid`` comes from a gated register and is
       undefined until the third edge, while the section Resets gives reset
       values from the second.
     - low
     - The four output valid flops go on the ungated clock beside their pins,
       so ``rd_rec_valid`` is defined from the second edge.
       Now in the specification, Revision of the top, section Root gate
       enables.
     - ``make reset-check`` on the revised RTL: 232 control output bits
       known from the second edge of each reset (bench-rev-1's commit)
