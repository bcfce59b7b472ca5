Swath binner specification
==========================

The swath binner takes expanded mask figures, already sorted by swath, and bins
them into per-tile record lists that four rasterizer pipes drain. A figure is a
trapezoid with horizontal parallel sides. The top computes the figure's tile
range with halo overlap and broadcasts it to eight identical binning partitions.
Each partition owns a column band of the swath, cuts the figure into exact
pieces per tile, and appends one 64-bit record per piece to the tile's linked
list of eight-record pages. Four render ports request tiles and receive each
tile's records in append order.

The render chip carries two instances of the block, one per inspection channel.
Each instance runs on its own core clock (``core_clk``, 900 MHz) and is
configured over AHB-Lite on the fabric clock (``fab_clk``, 400 MHz,
asynchronous).

Port and register details are in the interface description. This document gives
the behaviour, the arithmetic and the implementation plan.

Terms
-----

=================  ==============================================================
Term               Meaning
=================  ==============================================================
swath              8 tile rows of 64 pixels, ``W`` tile columns wide (8 to 64)
tile               64 x 64 pixels, addressed by row ``r`` (0 to 7) and column ``c``
band               the contiguous columns that one partition owns in one swath
halo ``H``         0 to 15 pixels of overlap added around every tile window
piece              the part of a figure between two horizontal cuts
record             one piece in tile-local coordinates, 64 bits
page               eight consecutive records of one tile
=================  ==============================================================

Coordinates and formats
-----------------------

Coordinates are swath-local. ``y`` is an integer pixel row and grows upward, so
the bottom of a figure is its lowest row. ``x`` is fixed point in 1/8 pixel.
An edge slope is fixed point in 1/8 pixel per row, so ``x`` at any integer row
is exact and every horizontal cut gives an exact trapezoid.

Figure (``fig_tdata``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ======================================================
Bits       Name   Meaning
=========  =====  ======================================================
10:0       y0     bottom row, signed, legal range -16 to 528
21:11      y1     top row (exclusive), signed, legal range -16 to 528
39:22      xl     left x at row y0, signed, 1/8 pixel
57:40      xr     right x at row y0, signed, 1/8 pixel
69:58      sl     left slope, signed, 1/8 pixel per row
81:70      sr     right slope, signed, 1/8 pixel per row
82         pol    polarity, copied into every record
95:83      --     reserved, ignored
127:96     id     figure id, kept for error reporting only
=========  =====  ======================================================

``fig_tlast`` marks the last figure of a swath. The source sends every figure
that touches a swath's tile windows with that swath, so a figure within ``H``
rows of a swath edge is sent with both swaths (y is then outside 0 to 511 in one
of them, which the signed range allows).

A figure with ``y1 = y0`` is a null figure. It appends nothing and exists to
carry ``fig_tlast``. A swath without figures must be sent as one null figure
with ``fig_tlast``, so that swath numbering stays aligned with the render side.

The plan's 4-bit class field is dropped: no record has room for it and the
render side does not use it. Its bits are part of the reserved field.

Figure limit check
~~~~~~~~~~~~~~~~~~

The input stage computes the x values at ``y1``, ``xl1 = xl + sl*(y1-y0)`` and
``xr1 = xr + sr*(y1-y0)``. A figure is rejected when any of these holds:

* ``y0`` or ``y1`` lies outside -16 to 528;
* ``y1 < y0``;
* ``xl > xr`` or ``xl1 > xr1``.

The check comes first, so a null figure that breaks a limit is rejected too.
A rejected figure appends nothing, increments the rejected-figure counter, sets
error bit ``REJECT`` and stores its id in ``REJECT_ID``. Its ``fig_tlast`` is
kept, so a rejected last figure still ends the swath.

Tile range
~~~~~~~~~~

A figure goes to every tile whose window ``[64c - H, 64c + 64 + H)`` in x and
``[64r - H, 64r + 64 + H)`` in y it touches. The x extent is the bounding box
``xmin = min(xl, xl1)``, ``xmax = max(xr, xr1)`` in 1/8 pixel. With ``>>`` an
arithmetic shift (floor division):

::

   c0 = (xmin - 8H) >> 9          c1 = (xmax + 8H - 1) >> 9
   r0 = (y0 - H) >> 6             r1 = (y1 + H - 1) >> 6

Columns are then clipped to ``[0, W-1]`` and rows to ``[0, 7]``. If either range
is empty after clipping, or the figure is null or rejected, the figure has no
tiles. It is still broadcast, so that ``fig_tlast`` reaches every partition.

Pieces
~~~~~~

For each tile row ``r`` from ``r0`` to ``r1`` the figure gives one piece::

   yb = max(y0, 64r - H)          yt = min(y1, 64r + 64 + H)

with ``yb < yt`` always. The split lane computes the four corner values
``xl(yb)``, ``xr(yb)``, ``xl(yt)``, ``xr(yt)`` with ``x(y) = x0 + s*(y - y0)``
(23 bits signed).

For each tile column ``c`` of the partition's band from ``max(c0, band start)``
to ``min(c1, band end)``, the piece is translated to tile-local x by subtracting
``512c`` and clamped to the record range ``[-2048, 2047]`` (-256 to 255.875
pixels). Clamping an edge is harmless when both of its ends lie beyond the same
bound, because the edge then lies outside the tile window on that side. When
the two ends of either edge differ in clamp state (below the range, inside it,
above it), the record would change the shape inside the window. Such a piece is
emitted row by row instead: one record of height 1 for each row ``k`` from
``yb`` to ``yt - 1``, with the four x values at rows ``k`` and ``k + 1``. Every
record is therefore exact at every integer row inside its tile window. The
``ROW_SPLITS`` counter counts each tile piece that goes row by row. It needs an
edge that moves more than about 170 pixels within one piece.

The column range comes from the figure's bounding box, so a sloped figure also
gives records in tiles that its piece in that tile row does not reach. Such a
record lies outside its tile window and draws nothing there.

Record (64 bits)
~~~~~~~~~~~~~~~~

=========  =======  ===============================================================
Bits       Name     Meaning
=========  =======  ===============================================================
6:0        row      tile-local bottom row, ``yb - 64r + 16`` (1 to 94)
13:7       height   ``yt - yb`` (1 to 94)
25:14      xlb      left x at row yb, tile-local, signed, 1/8 pixel, clamped
37:26      xrb      right x at row yb
49:38      xlt      left x at row yt
61:50      xrt      right x at row yt
62         pol      polarity of the figure
63         clamp    1 when any of the four x values was clamped, harmless or not
=========  =======  ===============================================================

Records of one tile come out in append order: figure order, and within a
row-by-row piece, rising rows.

Figure flow
-----------

The top accepts at most one figure per core cycle on ``fig_tvalid``/``fig_tready``.
The input stage (``fig_in``) registers the beat, computes the x values at ``y1``
and the tile range, and hands the result to the broadcast pipeline (``bcast``).
The pipeline has one register stage per partition column along the spine, so
partitions in column ``k`` (``u_part_k`` and ``u_part_{k+4}``) see a figure
``k + 1`` cycles after it leaves the input stage.

Each partition has a 16-entry input FIFO. The top holds one credit counter per
partition, starting at 16, and takes one credit from every partition for each
accepted beat. Two cycles later the input stage knows the beat's column range,
and the top gives the credit straight back to every partition whose band the
beat misses (unless it carries ``fig_tlast``). A partition returns a credit only
when an entry leaves its FIFO. A credit for a miss is therefore out for two
cycles instead of the whole round trip along the spine, and nearly all 16
entries are left to absorb bursts of hits. ``fig_tready`` is high when every
counter is above zero, the core configuration is valid and the core is out of
reset.

The filter compares the figure's column range with the partition's band for
that swath. The band travels with every broadcast beat on each partition's own
``bc_band`` inputs, so figures of different swaths in one FIFO each keep the
band of their own swath. A beat that hits, or that carries ``fig_tlast``, enters
the FIFO. The entry keeps the local column range, the band start, the halo and
the tlast flag.

The split lane takes one FIFO entry at a time and emits one record per cycle.
The append unit adds each record to its tile's list in the same cycle that it is
offered. ``LANES`` (package ``swb_pkg``) is 1: every append costs exactly one
access of the binning swath's single-port bank, so a second lane could not add
append rate.

Storage
-------

Each partition has two record banks (``fakeram_256x64``) and one overflow page
pool (``fakeram_256x128``). Bank ``s mod 2`` holds swath ``s``.

=============  ===============================================================
Bank words     Use
=============  ===============================================================
0 to 63        staging word of local tile 0 to 63
64 to 255      bank pages 0 to 23, eight records each, word ``64 + 8p + offset``
=============  ===============================================================

The pool holds pool pages 24 to 87 (page ``p`` at words ``4(p-24)`` to
``4(p-24)+3``). A pool word holds the record at the even offset in bits 63:0 and
the one at the odd offset in bits 127:64. The macros have no write mask, so the
pool is written only in whole words. A record at an even offset of a pool page is
written to the tile's staging word. The record at the next odd offset reads the
staging word and writes both to the pool one cycle later. Every append is
therefore exactly one bank access. The drain reads the last record of a tile
from the staging word when it sits at an even offset of a pool page.

The bucket table (64 entries in flops) holds head page, tail page and record
count of each local tile of the binning swath. A link table in flops holds the
next page of each page (24 entries per bank and 64 for the pool). Bank pages are
taken in order from a counter that restarts with each swath. Pool pages come from
a 64-entry free queue that starts full (pages 24 to 87 in order). The next page
of each kind is always held in a register, so allocation is a select.

A tile's list takes bank pages while the bank has free ones, then pool pages.
When a new page is needed and neither kind is free, the partition holds its
input until a drain returns pool pages. To keep the allocation out of the
one-cycle loop, the input is already held while fewer than three pages are
free and an older swath still holds pool pages. Which records are stored does
not change. When the binning swath alone already
holds every pool page, the record is dropped instead, counted in ``DROPPED``,
and error bit ``DROP`` is set. Pool pages return to the free queue as the drain
reads them.

Back-to-back appends
~~~~~~~~~~~~~~~~~~~~

An append to the tile that was appended in the previous cycle must see the new
tail and count. The one-cycle loop holds only the tile's bucket state and the
held next pages: read, compare with the previous tile, select the forwarded
entry, increment and page-full test stay inside one cycle. Table, head and link
writes happen a stage later, so a record two behind takes its entry from that
write stage when the tile matches.

Swath and drain protocol
------------------------

The first swath after a core reset is swath 0 (parity 0).

* Binning of swath ``s`` ends in a partition when the beat with ``fig_tlast``
  has been appended there. The partition then copies head and count of all 64
  tiles into drain directory ``s mod 2`` in one cycle, clears the bucket table,
  and reports ``st_loaded`` with the swath's record count. The top marks swath
  ``s`` ready when all eight partitions have loaded it.
* The directory of parity ``s mod 2`` is always free at that point, because
  binning ``s`` could only start once swath ``s - 2`` had drained its bank.
* Binning of swath ``s + 1`` waits, with its figures held in the FIFO, until swath
  ``s - 1`` has drained in that partition. Swath ``s`` can be drained meanwhile,
  so the render side sees no gap at a swath change.
* Every tile of a ready swath is requested exactly once, in any order, by any
  port. A request names the swath parity, the tile row and the column. The
  answer is the tile's records in append order, with ``rd_rec_last`` on the last
  one. An empty tile gives one beat with ``rd_rec_empty`` and ``rd_rec_last``.
* A swath is drained in a partition when ``8 x`` its band width requests have
  been answered there, duplicates included. The partition then reports
  ``st_drained``, always in load order.
* The top counts requests per parity. Requests of parity ``p`` belong to the
  oldest swath of that parity until ``8W`` of them have been dispatched, and then
  to the next one. A request whose swath is not ready waits at the head of its
  own port and blocks only that port.
* The render side requests swaths in order on each port. It may request swath
  ``s + 1`` while swath ``s`` is still being requested on other ports, but asks
  for a tile of swath ``s + 2`` only after every tile of swath ``s`` has been
  answered (its last beat taken). Swath ``s + 2`` cannot be binned before swath
  ``s`` has drained anyway, so the rule costs no rate, and it keeps a request of
  swath ``s + 2`` from being counted into swath ``s``, which has the same parity.
* No more requests of a parity are dispatched in one cycle than its swath
  has left, so the ``8W``-th is exact: of the requests of that parity at the
  ports' heads that count, those of the lowest ``k`` ports may go while ``k``
  remain. A request out of range does not count and is not held back.
* A second request for a tile gives one empty beat and sets error bit ``DUP``.
  It still counts toward the ``8W`` requests of its swath, so a duplicate is a
  render-side fault after which the swath boundary is lost until a core reset.
* A column at or beyond the ``W`` of the request's swath (the swath that the
  parity rule assigns it to) gives one empty beat and sets error bit ``RANGE``.
  It does not count toward the ``8W``.

Request routing and order
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port accepts a request while it has fewer than 13 outstanding (accepted and
not yet answered with its last beat). A request whose tile gives one beat holds
its place for 13 cycles, 11 until its first beat is taken and two more until
the ready flag sees the release, so 13 places keep one beat a cycle on
one-record and empty tiles. With 12 places such tiles give 12 beats in 13
cycles (the bench's rows test on the RTL with 12: 98.11% over its swaths,
92.75% on empty tiles). The head of each port's queue is looked up
in the band map of its swath and dispatched to the partition that owns the
column, with the port number. A partition takes at most one request per cycle
and has a 16-entry request queue with credits. When two port heads target one
partition in the same cycle, the lower port number goes first.

A partition serves requests in arrival order and returns the port number with
each record. The crossbar keeps, per port, a queue of the partition ids of that
port's requests and, per partition, a six-entry record buffer with credits. Port
``q`` takes the head record of the partition that its oldest request went to,
once that record carries port number ``q``. Each port dispatches in its own order
and each partition serves in arrival order, so the oldest outstanding request is
always at the head of both its port and its partition, and the scheme cannot
deadlock.

A partition streams at most one record per cycle, across tile boundaries too.
Full output rate therefore needs the four ports to read tiles in different bands
at a time. In the spread order, port ``q`` takes the columns ``qW/4`` to
``(q+1)W/4 - 1``, which under an even map are the bands of partitions ``2q`` and
``2q + 1``, and reaches one record per cycle per port. Plain raster order, with all four ports in one tile
row, shares one or two bands and reaches 25 to 50%.

Band map
~~~~~~~~

The map gives each partition a band of 1 to 8 columns. Bands are contiguous and
in partition order: partition ``p`` owns columns ``start[p]`` to
``start[p+1] - 1`` with ``start[0] = 0`` and ``start[8] = W``. After a core reset
or a change of ``W``, the widths are even: ``W div 8`` each, plus one for the
first ``W mod 8`` partitions.

A swath's map is fixed at the edge that accepts its first beat. It is the next
map as it stands at that edge, which the top forms continuously from the
current map, the map of the last swath started. With ``CTRL.REBALANCE`` set,
the next map moves one column from the most occupied partition to the least
occupied one (ties go to the lower partition number) when the most occupied
holds more than twice the records of the least occupied. No column moves when
the most occupied partition has one column or the least occupied has eight.
Occupancy is the record count that each partition reported for the last swath
whose ``st_loaded`` pulse had come from all eight partitions 9 or more cycles
before that edge. The threshold keeps the map still under an even load, so
that a spread request order stays spread. The map changes only where records
are stored, never what a tile returns.

After a first beat, the band map forms the next map from the new current map
only at the second edge of its own clock, at most four cycles later (two while
its clock gate stays open). A swath whose first beat is accepted by then gets a
map formed from the same current map as the previous swath's, normally the
previous swath's map itself.

The top keeps the map of every swath from its first beat until its last request
has been dispatched, in a queue of four. A first beat that finds the queue full
waits, which happens only after a run of very short swaths.

Latency
~~~~~~~

=====  ==============  ================================================
Cycle  Where           Step
=====  ==============  ================================================
0      top, east end   request accepted into the port register
1      top, east end   request queue head
2      top, east end   band lookup and dispatch, registered
3      spine           partition request input register
4      partition       directory read into the lookup register
5      partition       SRAM address register
6      partition       SRAM read
7      partition       record output register at the outer edge
8      outer channel   crossbar record buffer
9      top, east end   crossbar select into the port output register
=====  ==============  ================================================

The lookup register takes the 128-way directory read off the SRAM issue path.
The port register in front of the request queue keeps the render request
inputs, which arrive 560 ps into the cycle, away from the queue and the
outstanding count. The two use two of the three spare cycles of the plan.

``first_record_cycles`` counts core cycles from the edge that accepts a request
to the edge that accepts its first beat, with ``rd_rec_ready`` high and no other
traffic. The table gives 10, which the latency run measures. The limit is 11.

Throughput figures
~~~~~~~~~~~~~~~~~~

``in_rate_pct`` is the share of core cycles, between the first and the last
accepted beat of the workload run, in which ``fig_tvalid`` and ``fig_tready``
were both high, with the source always valid. ``out_rate_pct`` counts, per port and
per swath, the cycles from that port's first beat of the swath to its last
one, sums the beats and the cycles over the swaths, takes the share of cycles
with a beat, and averages the shares over the four ports. The render side keeps
as many requests in flight as each port accepts, in spread order, with
``rd_rec_ready`` always high. Waiting for a swath to be binned lies outside
every window.

The workload run sets ``W`` to 32, ``H`` to 15 and ``REBALANCE`` on, and sends
four swaths of random figures 2 to 16 pixels wide and tall (15% of them up to
60), each swath with at least 1,000 records, at most 140 of them in any band of
the even map and at most seven in any tile. ``in_rate_pct`` holds for that
workload. A partition takes no record from the end of a swath until its append
pipeline has emptied and its directory has loaded, which leaves three cycles
without an append after the swath's last record, or up to five while a pool
pair write is pending. A hit's FIFO credit for a partition in column ``k``
(section Figure flow) can be taken again ``13 + k`` cycles after its beat, which
leaves ``3 - k`` of the 16 credits spare at one hit a cycle. When one partition
takes nearly every figure of two swaths in a row, one record each, and the
swath before them has drained, ``fig_tready`` therefore falls at the swath
change for up to ``2 + k`` cycles (2 in the first column, 5 in the fourth).

Two more runs measure the output under other render-side behaviour, per port,
over the same windows.

* ``rows_out_rate_pct`` is ``out_rate_pct`` for one port, with port ``q``
  reading tiles of partitions ``q`` and ``q + 4`` in turn, so that every tile
  changes the row. The tiles hold one or two records, and ``rd_rec_ready`` is
  always high. It must be 100%, since the requirements ask for one record a
  cycle on every port and the section Record path by row makes a change of row
  cost no cycle. The run ends with a swath of one-record tiles, which the
  13 outstanding requests of a port just cover (section Request routing and
  order). A swath of empty tiles read the same way is reported as
  ``rows_empty_out_rate_pct`` but not judged.
* ``stall_out_rate_pct`` takes the beats of a port's windows over those of
  their cycles in which ``rd_rec_ready`` was high and the port owed a beat,
  that is had a request accepted whose last beat had not been taken. The
  render side drops ``rd_rec_ready`` on every port at random, for one cycle
  in half the drops and for up to 40 cycles in the longest, and each port reads
  partitions ``q`` and ``q + 4`` in turn. No beat may be lost, repeated or
  reordered, and the figure must be at least 75%, the three beats in four
  cycles at which the section Stages and latency lets a port run after a
  stall until its FIFO is empty again. A stall that halves the rate fails.

Configuration
-------------

Registers sit on ``fab_clk``. Software writes ``WIDTH``, ``HALO`` and ``CTRL``
and then writes ``COMMIT``. The fabric side copies the three into a committed
set and sends the committed set to the core by a four-phase handshake. The core
holds the received set as pending and applies it at the next swath start. The
block is at a swath start after a reset and from the acceptance of a
``fig_tlast`` beat until the next beat is accepted, and a pending set is applied
as soon as the block is there, so ``STATUS`` shows the new width right after the
last beat of a swath when the set was already pending.

``fig_tready`` is low from the apply until the band map holds a map of the
applied width. That is the apply cycle and the hold cycle after it, and, when
the width changes, three more cycles while the map full flag is set. The band
map forms the map of the new width at the third edge after the apply cycle, and
the flag falls at the fourth. With the set already pending, the next swath's
first beat is accepted at the sixth edge after the last beat at the earliest,
or at the third when the width stays the same.

A write to ``WIDTH``, ``HALO`` or ``CTRL`` without a commit changes nothing in
the core. A commit while a transfer is in flight (``COMMIT.BUSY`` set) or with
``WIDTH`` outside 8 to 64 is refused with an AHB ERROR response and changes
nothing.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in a wrapper. In ``test_mode`` the synchronizer is bypassed, so the
reset pin drives the reset directly. Logic uses the synchronized reset
synchronously. The core reset reaches the partitions through two register
stages, and a partition registers it once more.

* Core reset alone empties both swaths, the FIFOs and the queues, resets the
  band map and clears the core's configuration-valid flag. ``fig_tready`` and
  ``rd_req_ready`` stay low until a configuration has been applied. The fabric
  side sees the core reset through a synchronizer and resends its committed set
  by itself when the core comes out of reset, so no software action is needed.
  An AHB access to a core status register while the core is in reset completes
  with an ERROR response and never waits.
* Fabric reset alone returns the registers to their defaults and clears the
  committed-valid flag. The committed set itself has no reset, so a transfer in
  flight never sees its data change and the core takes a consistent set. The
  core keeps its applied configuration and goes on working. A new commit is
  needed before the next configuration change, or the next core reset, can reach
  the core.
* Both resets together give the power-on state. ``fig_tready`` rises once
  software has written a configuration and committed it.

While a reset is asserted, and until its logic is ready, no port accepts a
transfer: ``fig_tready``, ``rd_req_ready`` and ``rd_rec_valid`` are low in core
reset, and in fabric reset the AHB slave ignores address phases, drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

Outputs that a reset defines hold their reset values from the second rising
edge of its clock with the pin low: a pin that is already low at power-on
asserts the synchronizer only at the first edge, and the logic takes the reset
at the next. Before that the outputs are undefined.

A reset ends for its logic two rising edges of its clock after the pin rises,
when the synchronizer releases. The AHB slave takes transfers from the third
rising ``fab_clk`` edge after ``fab_rst_n`` rises, and ignores one made earlier
(OKAY, read data 0). The fabric side sees a core reset through a core ready
flag and a two-flop synchronizer on ``fab_clk``. The flag falls at the first
``core_clk`` edge of the reset and rises three ``core_clk`` edges after the
core synchronizer releases. A core status read therefore gets ERROR from at
most 1 ``core_clk`` and 3 ``fab_clk`` cycles after ``core_rst_n`` falls until
at most 5 ``core_clk`` and 2 ``fab_clk`` cycles after it rises, counted to the
read's address phase.

Each reset must be held low for at least 8 cycles of ``core_clk`` and 8 cycles
of ``fab_clk`` with both clocks running. That covers the synchronizer (2), the
reset pipeline into the partitions (3), the handshake flags on the other clock
(2 cycles of that clock) and two more cycles.

Clocks and test
---------------

=========  ==========  ==============================================
Clock      Period      Where
=========  ==========  ==============================================
core_clk   1.111 ns    everything but the register file
fab_clk    2.5 ns      AHB-Lite slave, registers, fabric side of CDC
both       10 ns       scan shift (mode ``shift``)
=========  ==========  ==============================================

The two clocks may have any phase and ratio, and either may run slower than its
period in the table. The handshakes and synchronizers between them need no
particular ratio, and the minimum reset length is given in cycles of each clock.

Root clock gates in the top stop each partition, the broadcast pipeline and the
crossbar when they have nothing to do. A partition's gate is open while the
partition reports busy, while any of its figure, request or record credits is
out, and for 8 cycles after the last of these. The synchronized reset is ORed
into every gate enable, root and fine, so reset reaches every register. Fine
gates inside the partitions and the top are inserted by synthesis on register
groups of 8 or more bits with a common enable.

Full scan uses muxed-D flops (``SDFHx*``, which have only ``QN``, so chains
invert). Chains stay inside one clock domain. Each partition has 24 chains and
the top 22 of its own (20 on ``core_clk``, 2 on ``fab_clk``), no chain longer
than 500 flops. The first synthesis gave about 9,900 flops a partition, so 20
chains is the least that keeps a chain under 500, and 24 leaves room. In mode ``shift`` ``scan_en`` and ``test_mode`` are 1, and every
clock gate is enabled by its test input, which is tied to ``scan_en``.

Every flop is on a chain except the four of the two reset synchronizers
(``u_core_rst_sync`` and ``u_fab_rst_sync``, registers ``release_stage`` and
``release_out``). They need an asynchronous clear, and the kit's cell for it
(``DFFASRHQNx1``) has no scan twin. In ``test_mode`` the synchronizers are
bypassed and each reset pin drives its reset directly, so the reset of every
scanned register is under the tester's control from the pins. Of the four
flops themselves, a tester can only clear them from the reset pins and then
clock a 1 into them (the first stage takes a constant 1, the second the
first). It can neither load a chosen value nor observe them, because the
bypass deselects their output in ``test_mode``. Scan patterns therefore cover
no fault of these flops or of the bypass multiplexer's synchronized input.
They work only in functional mode, where every reset release passes through
them.

The chain script (``make scan-top``) and the scan check (``make check-scan``)
take this list from the RTL hierarchy, as the registers of every instance of
``swb_rst_sync``. Both fail on any other flop or latch without scan and on a
synchronizer flop that is missing from the database.

Size and utilization
--------------------

The requirements estimate 27,000 cells a partition and 14,000 at the top, and
about 230,000 placed cells in all. The first synthesis showed both estimates
far too low, and the planned sizes were corrected from it. A partition holds
about 9,700 flops where the plan counted 5,200, and the top's own logic held
8,962 flops in its first synthesis, 3,264 of them in the crossbar's six-entry
record buffers. With ``LANES`` = 1 the block synthesizes to about 350,000
cells. Nothing was cut to meet the estimates, and nothing was added to reach
them.

==========  ========  ========  ================================================
Level       Estimate  Plan      Measured
==========  ========  ========  ================================================
swb_part    27,000    39,000    38,592 synthesized (part-signoff-3), 44,854
                                placed after routing without taps
swb_top     14,000    37,000    36,796 synthesized in the first pass
                                (top-place-1), 39,128 in the second
                                (top-final-3); 72,142 placed after routing
                                with 13,430 taps (top-final-3)
Block       230,000   350,000   347,864 synthesized (eight partitions and the
                                top of the second pass)
==========  ========  ========  ================================================

Partition utilization is the standard-cell area over the core area that is
left to standard cells. It is judged on the partition's final database
(``6_final.odb``, after routing and the finishing stage) by
``scripts/check_floorplan.py`` (``make check-floorplan``).

* Every standard cell counts except fill: logic and flops, clock gates, clock
  tree and repair buffers and inverters, hold delay cells and tap cells.
* Fill and decap cells (class CORE SPACER) are left out, because the fill step
  puts them into every gap that routing leaves.
* The area is the core less each SRAM's outline grown by its 1 um halo on every
  side (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``, where the rows are
  cut), clipped to the core, and less any hard placement blockage. The
  partition has none. The check also requires the rows' area to agree with
  this area within 0.5%, so a halo that differs from the rows' cut fails.

The target is 54%, judged within 50 to 62%. The band is wider above the target
because the tree, hold repair and routing repair add cells to the netlist that
the outline was sized for.

==============================  ===========  ============================
Database of part-final-5        Utilization  Buffers and delay cells
==============================  ===========  ============================
Final (``6_final.odb``)         58.7%        1,236 um2
Placed (``3_place.odb``)        49.6%        153 um2
==============================  ===========  ============================

The final database has 7,254 um2 of counted cells (logic 5,954, buffers and
delay cells 1,236, taps 64) in 12,359 um2 (15,444 um2 of core less 3,085 um2
of SRAMs with their halos). The hold delay cells (6,702 ``HB4xp6``, 684 um2),
nearly all from the repair after the tree, make 5.5 points of it. At placement
the same measure reads 49.6%, below the band, because the tree and its hold
repair come later. The check used to divide all cells with the SRAMs by the
whole core and leave out taps, which gave 64.7% for the same final database.

Floorplan
---------

Partition: about 88 um wide by 141 um tall (aspect 1.6 to 1) for 54%
utilization. The edge that faces the spine (bottom in R0) carries the broadcast,
band, request, credit and status pins on M5. The outer edge carries the record
pins at its east end and the scan pins. The pool sits on the west edge mirrored
(MY) so that its pins face east. The two banks are stacked on the east edge
(R0), pins facing west, with 2.16 um between them (one step of the macro origin
grid). Bank 1's lowest read data pin lies 48 nm above its bottom edge on M4,
and with no gap its wire met bank 0's obstruction in every route. Append logic sits near the spine edge and drain logic
near the outer edge.

Top: about 412 um by 318 um, two rows of four partitions. The north row is R0,
the south row MX, so both present their spine edge to the spine. Partitions 0
to 3 run west to east in the north row and 4 to 7 in the south row. Every top
channel is at most 12 um wide, between two partitions and from a partition to
the die edge. Figure input, AHB, clocks and resets are on the
west edge near the spine, the render ports on the east edge near the spine, and
scan pins on the north and south edges. Signals use M1 to M6 in a partition and
M1 to M7 at the top. M8 and M9 carry power.

The partitions leave the top no horizontal layer of its own over them (M7 runs
vertically), so every horizontal top wire would have to share the three 12 um
channels. The partition's view therefore obstructs M1 to M5 over its whole
outline but gives M6 only as the routed partition's own shapes, its supply
straps and signal wires. The finished partition that part-signoff-4 signed
off leaves 1,179 of its 2,489 M6 tracks (47%) free from edge to edge, and the
top routes horizontal wires over the partitions in them, which is why each
row of partitions sits on the top's M6 track grid (section Floorplan, the
outline table): off it, each partition wire takes two top tracks. A partition change that adds M6 wires then needs a new
view and the top's routes over it checked again; the flat DRC of the top's GDS
covers both levels' shapes together.

East end wire budget
~~~~~~~~~~~~~~~~~~~~

The east end carries the record crossbar, the render ports and the end of the
request path. In the second pass the crossbar is fenced in 4-bit slices, each
holding that slice of all eight partitions' record buffers and of the four
port selects, in gap 3 (the gap between the third and fourth columns), the
east strip, and the north and south channels over the third and fourth
columns. A slice in the north channel therefore takes the south row's bits
across the whole die height. The revision of the record path keeps each row's
buffers and a 4-to-1 select per port in that row's own channel over the fourth
column and its half of the east strip, and only the four port-wide results of
each row cross to the ports. We budget both against the tracks that the east
end has.

The regions, in um of the top's die:

=========================  ===================  ===================  ==========
Region                     x                    y                    Layers
=========================  ===================  ===================  ==========
North channel, column 4    348.62 to 449.06     342.36 to 354.24     M2 M4 M6
South channel, column 4    348.62 to 449.06     0 to 11.88           M2 M4 M6
Gap 3, north and south     336.74 to 348.62     each row             M3 M5 M7
East strip, north, south   449.06 to 460.73     each row             M3 M5 M7
M7 over column 3           236.30 to 336.74     each row             M7
M7 over column 4           348.62 to 449.06     each row             M7
Spine window, along        437.00 to 449.06     171.18 to 183.06     M2 M4 M6
Spine window, across       437.00 to 460.73     171.18 to 183.06     M3 M5 M7
=========================  ===================  ===================  ==========

We cut each region across its length every 1 um and count the wires that
cross each cut: horizontal wires along the channels and the spine window,
vertical ones in the gap, the strip, over the columns and across the spine.
The tables give the cut with the most wires.

* Demand comes from the netlist of the final top database of top-final-3.
  Each net is grouped by the registers and pins at the ends of its logic
  cones: record buses of the north and south rows (from the partitions'
  record pins into the buffers), port-wide results (to and from the
  ``rd_rec_`` pins), crossbar data (the selects inside a slice), crossbar
  control, clock, requests and credits (the render request pins, the request
  router, the partitions' request and credit pins), and the rest. Each net is
  laid as a rectilinear spanning tree over its placed pins, each edge as an L
  whose legs lie in channels where possible, since a horizontal leg over a
  partition has only the partition's free M6 tracks and a vertical one only
  M7. Edges with two equal Ls count half a wire in each, hence the halves.
* Supply is the tracks of each layer's pitch that no shape of the top grid
  touches along the whole region, and the same after the global router's
  layer adjustments (M2 by 50%, M3 by 35%, M4 to M7 by 25%). A route can jog
  around a via stack, so this is the lower bound.
* The route columns come from the global route of the same run,
  top-grt-24: its wires at the same cut from the route guides, grouped the
  same way, and the overflow in the whole region from its routing grid.

``scripts/east_end_budget.py`` writes every figure here from those two
databases and the router's layer settings, and fails on a missing database,
grid or layer setting and on a guide line it cannot read (checked with a
truncated guide file and a layer file without M4)::

   openroad -python -threads 2 scripts/east_end_budget.py \
     --db build/flow/swb_top/results/asap7/swb_top/base/6_final.odb \
     --grt-db build/flow/swb_top/results/asap7/swb_top/base/5_1_grt.odb \
     --guides build/flow/swb_top/results/asap7/swb_top/base/route.guide \
     --fastroute flow/swb_top/fastroute.tcl

Tracks and the global route by layer (top-final-3, top-grt-24). The route's
wires are counted at the cut of the demand table below:

========================  =====  ======  ==========  ==========  ======  ========
Region                    Layer  Tracks  After grid  After       Route   Overflow
                                                     adjustment  wires
========================  =====  ======  ==========  ==========  ======  ========
North channel, column 4   M2     308     271         136         121     1
North channel, column 4   M4     247     178         134         173     236
North channel, column 4   M6     185     98          74          107     122
South channel, column 4   M2     307     270         135         134     0
South channel, column 4   M4     248     178         134         186     298
South channel, column 4   M6     186     99          74          116     88
Gap 3, north              M3     330     300         195         218     2
Gap 3, north              M5     247     223         167         173     1,701
Gap 3, north              M7     185     165         124         90      641
Gap 3, south              M3     330     300         195         222     5
Gap 3, south              M5     247     223         167         170     1,453
Gap 3, south              M7     185     165         124         108     445
East strip, north         M3     324     294         191         219     0
East strip, north         M5     243     219         164         148     0
East strip, north         M7     182     162         122         62      9
East strip, south         M3     324     294         191         192     0
East strip, south         M5     243     219         164         153     71
East strip, south         M7     182     162         122         66      27
M7 over column 3, north   M7     1,570   1,390       1,042       274     2,416
M7 over column 3, south   M7     1,570   1,390       1,042       104     3,120
M7 over column 4, north   M7     1,570   1,370       1,028       323     3,286
M7 over column 4, south   M7     1,570   1,370       1,028       113     3,694
Spine window, along       M2     308     271         136         114     0
Spine window, along       M4     248     179         134         168     32
Spine window, along       M6     186     100         75          123     13
Spine window, across      M3     659     599         389         213     0
Spine window, across      M5     495     447         335         148     0
Spine window, across      M7     371     331         248         72      0
========================  =====  ======  ==========  ==========  ======  ========

The grid's M2 to M7 via stacks stand under every M7 strap on every rail, so
along a channel they take 69 of the 247 M4 tracks and 87 of the 185 M6
tracks, and the M7 straps take 20 of the 185 M7 tracks of a gap. The table
counts the stacks as the floorplans up to top-final-7 drew them, seven cuts
wide (M3 to M5 pads of about 0.5 um). Since the third route of the revised
top each stack is two cuts wide (pads of 0.106 to 0.124 um), which gives the
global router 8% more M3 and 7% more M5 capacity over the die; the budget
table has not been computed again for it.

Demand by net group at each region's busiest cut, current placement
(top-final-3), against the supply after adjustment:

=======================  =======  =====  =====  =======  =====  =======  =====  ========  =====  =====  ========  =====
Region                   Cut      Rec N  Rec S  Results  Xbar   Xbar     Clock  Requests  Other  Total  Adjusted  Route
                         (um)                            data   control         credits                 supply    wires
=======================  =======  =====  =====  =======  =====  =======  =====  ========  =====  =====  ========  =====
North channel, column 4  x 372.1  84     28.5   47       30     38       141    3         9      380.5  342       401
South channel, column 4  x 365.1  33     111.5  49       26     32       133    3         10     397.5  343       436
Gap 3, north             y 190.6  81     89     44       0      149      171    57        24     615    486       481
Gap 3, south             y 170.4  98     60     46       0      166      190    64        32     656    486       500
East strip, north        y 183.6  35     61     119      22     50       98     0         7      392    477       429
East strip, south        y 168.4  60     37     134      19     40       85     4         6      385    477       411
M7 over column 3, north  y 183.6  34     24     1        0      0        0      0         1.5    60.5   1,042     274
M7 over column 3, south  y 12.4   21.5   42.5   0        0      0        0      1         2      67     1,042     104
M7 over column 4, north  y 183.6  39.5   15     32       0      0        0      0         1      87.5   1,028     323
M7 over column 4, south  y 12.4   17.5   37     20       0      1        1      0         1      77.5   1,028     113
Spine window, along      x 447.5  63     37     134      1      33       101    49        4      422    345       405
Spine window, across     y 171.7  55.5   41.5   134      15     44       85     5.5       6      386.5  973       433
=======================  =======  =====  =====  =======  =====  =======  =====  ========  =====  =====  ========  =====

The demand passes the adjusted supply in both channels over the fourth
column (111% and 116%), in gap 3 (127% and 135%) and along the spine window
(122%). The record buses of both rows reach every one of these regions, and
clock wires are the largest group in the channels and in gap 3 (133 to 190
wires). The global route carried about as many wires as the netlist asks for
in the channels, the strip and the spine window, but 134 and 156 fewer in the
two halves of gap 3, whose excess it moved onto M7 beside the gap. The routing
grid saved in the stage's database sums to 23,905 tracks of overflow (14,787
on M7), a little below the 24,013 of the log's report, which precedes the
stage's last incremental route. Of the 12,516 on M7 over the third and fourth
columns, 8,474 lie within 30 um of gap 3. At the busiest cuts over the columns
the route has 104 to 323 M7 wires against 1,370 to 1,390 tracks, so most of
the M7 overflow is gap 3's traffic spilling sideways, where M6 over the
partitions cannot spread it further, and not a shortage of M7 across the
columns.

For the revision, the widths come from the same netlist: a record bus is 70
wires (69 record pins and the credit) and a port-wide result 68 (valid, 64
data, last, empty, ready), so a row's four buses are 280 wires and its
results 272. The row select's control has no RTL yet and is taken as 4 wires
a port (partition within the row, valid, FIFO credit), 16 a row. Clock,
requests and other wires are carried over at today's busiest cut for those
groups. Today's clock includes the crossbar slices' local trees, so each
total is also given with no clock wires at all. The results reach the ports
either down the strip half (M3, M5, M7) or on M7 over the fourth column and
then east through the spine window, as the revision describes.

* The channel over the fourth column carries three buses where it starts
  (210) and all four east of partition 3's record pins (280). When the
  results go down the strip, the channel's east end carries either the
  results (272) or the buses.
* A strip half carries its row's results when they go down the strip, plus
  from none to all four of the row's buses, as the buffers sit in the channel
  or in the strip.
* Across the spine window, every result crosses the spine's height, since the
  render record pins lie on both sides of it.

===========================  ========  ===================  ===================  ===================  ===================
Region                       Adjusted  Results down the     Same, no clock       Results through the  Same, no clock
                             supply    strip                                     window
===========================  ========  ===================  ===================  ===================  ===================
North channel, column 4      342       442 to 450, 131%     302 to 310, 91%      380 to 450, 131%     240 to 310, 91%
South channel, column 4      343       438 to 446, 130%     304 to 312, 91%      376 to 446, 130%     242 to 312, 91%
Gap 3, north                 486       276, 57%             81, 17%              276, 57%             81, 17%
Gap 3, south                 486       288, 59%             96, 20%              288, 59%             96, 20%
East strip, north            477       410 to 690, 145%     296 to 576, 121%     138 to 418, 88%      24 to 304, 64%
East strip, south            477       397 to 677, 142%     301 to 581, 122%     125 to 405, 85%      29 to 309, 65%
M7 over column 3, each row   1,042     3, 0%                3, 0%                3, 0%                3, 0%
M7 over column 4, each row   1,028     2, 0%                1, 0%                274, 27%             273, 27%
Spine window, along          345       157, 46%             56, 16%              701, 203%            600, 174%
Spine window, across         973       394, 40%             315, 32%             394, 40%             315, 32%
===========================  ========  ===================  ===================  ===================  ===================

Shares are of the adjusted supply, for the larger figure of a range. Every
channel is budgeted at no more than 75% of its adjusted tracks. The
revision's budget does not close at the east end as written. Neither way of
bringing the results to the ports stays within 75% everywhere:

* With the results down the strip, the channel over the fourth column needs
  302 to 310 wires (88% to 91%) even with no clock wires, against 257 at 75%.
  With no clock wires either, the strip half stays within 75% (358) only if
  at most 62 of its row's bus wires enter it (57 in the south half), less
  than one partition's bus, so nearly all buffers must sit in the channel.
  A row's buffer registers alone are 612 um2, 63% of the 976 um2 of rows in
  that channel.
* With the results on M7 over the fourth column, M7 has room (27%), but the
  turn east through the spine window needs 544 result wires and 56 request,
  credit and other wires against 345 adjusted tracks (174% with no clock
  wires). The channel still starts with three buses, 240 wires with no clock
  (70%), and rises to 310 (91%) wherever all four pass.
* Gap 3, column 3 and the spine window's crossing of the spine height close
  in both variants once the slices leave gap 3. Gap 3's remaining demand is
  mostly today's clock wires (260 of 276 north, 193 of 288 south).

The clock figures carried over are today's. A tree built by channel, as the
revision intends, has not been measured.

Request and record stages
~~~~~~~~~~~~~~~~~~~~~~~~~

Every register stage from the render request to the first record, with the
Manhattan length of each hop between cell locations, on the final databases
of top-final-3 and part-final-5 (``scripts/request_record_hops.py``, which
fails when a stage's registers or pins are not found, checked by giving it
the top database as the partition's). A stage's number is the clock edge,
counted from the one that accepts the request, at which its hop is captured.
The longest length is over every bit of the bus, the median over the same
pairs. The hops inside the partition, the second one at edge 3 and those at
edges 4 to 7, are the same for every copy.

=====  ================================================  ===============  ===============
Edge   Hop                                               Partition 0      Partition 4
                                                         longest, median  longest, median
=====  ================================================  ===============  ===============
0      render request pins to port register              302.6, 299.6     302.6, 299.6
1      port register to request queue head               34.6, 30.5       34.6, 30.5
2      queue head and band lookup to dispatch register   82.0, 76.7       86.2, 80.0
3      dispatch register to partition request pins       173.7, 171.9     158.5, 155.9
3      partition request pins to request input register  76.6, 71.0       76.6, 71.0
4      request input register to lookup register         66.8, 47.6       66.8, 47.6
5      lookup register to SRAM address register          75.8, 48.4       75.8, 48.4
6      SRAM address register to macro address pins       74.2, 52.5       74.2, 52.5
7      macro read data pins to record output register    185.6, 134.0     185.6, 134.0
8      record output register to partition record pins   16.2, 5.8        16.2, 5.8
8      partition record pins to crossbar buffer entries  645.0, 488.6     646.6, 497.5
9      buffer head entries to port output register       72.1, 26.5       61.8, 19.7
10     port output register to render record pins        368.3, 205.8     368.3, 205.8
=====  ================================================  ===============  ===============

Lengths are in um. The credits close two loops beside this path. The record
credit runs from the crossbar's pop register to the partition's pin (411.0 um
for partition 0, 400.7 um for partition 4) and 39.7 um on to its register.
The request credit runs 9.1 um from the partition's register to its pin and
196.2 um (175.6 um) on to the request router.

These stages give 10 cycles from the edge that accepts a request to the edge
that accepts its first beat, the count that the latency run measured, one
below the limit of 11. Today the long hops are the render request input into
the router's fence in the second gap (303 um), the record hop into the
buffer entries (up to 647 um, median about 490 um) and the port output
register to the pins (368 um). Each is one cycle.

In the revision's floorplan the dispatch from the east end of the spine
(x 449.06, y 177.12) to the request pins of partition 0 or 4 is 362.6 um, the
record hop from their record pins to the row's buffers is 245.7 um to the
nearest point of the channel over the fourth column and 558.1 um to the far
end of the strip half by the spine, and the row's result from that channel to
the render record pins is up to 319.7 um (316.7 um for the south row). With
one spare cycle, at most one of these three hops can take a register stage of
its own, and a stage on two of them gives 12 cycles. Which of them fits one
cycle at SS with 5% OCV has not been measured by hop.

Revision of the top
-------------------

The RTL implements this section: the record path by row, the 27 root gates
with the wake, and the 218 scan bits. The top's layout of it is being built,
and the section Open items lists what no run has measured yet. It follows the second pass of the
top, which ended with 24,013 tracks of global route overflow (top-grt-24),
374.6 ps of flat core skew (flat-4), and setup of -264.2 ps into a crossbar
clock gate enable from a render ready input and -538.5 ps on outputs
(top-signoff-3). The RTL change that it needs rests on the design review,
rows T1 to T4 and U1 to U8.

The revision splits the record path by partition row, lists every stage of
the request and record paths, launches every root gate enable from a
register beside the gate, balances the clock trunk and builds the rest of the
top's clock channel by channel. The partition, the outline, the partitions'
places and their pins stay as they are. The one functional port that
changes is ``rd_req_ready``, which now stays high up to 13 outstanding
requests instead of 12, since the added stage lengthens each request's hold
on its place (section Stages and latency). The scan ports change as well:
the top needs 24 chains of its own on ``core_clk`` instead of 20, so
``scan_in`` and ``scan_out`` widen from 214 to 218 bits (section Scan chains
below). The interface description follows both. The render record pins
move along the east edge, each port's pins beside its output logic. Once implemented, this
section replaces the crossbar parts of the section Request routing and
order, the table of the section Latency, the gating rules and the top's chain
count of the section Clocks and test, and the render pin placement of the
section Floorplan.

Record path by row
~~~~~~~~~~~~~~~~~~

Each partition's six-place record buffer is split in two. The record data
(data and empty, 65 bits a place) sits in the partition's own row, in the
outer channel east of its record pins. The fill and port state of the
buffer (filled flags, the port and last flag of each place, the pop, and the
registered front copies of today's crossbar) sits in the row select over the
fourth column, with the four port selects of that row. The record data unit
keeps its own copy of the fill state, updated from the arrival at its input
and from the select's take, registered beside it. Both copies therefore
change on the same edges. East of a record data unit only its head runs,
with the arrival's valid, last and port (70 wires with the take back), as
many wires as the record bus. The pull loop from the front copies through
the match and the pull to the take stays inside the row select.

In normal operation a partition sends a record with its port number. The
record data unit writes it at its first free place, and the row select
writes its port and last flag at the same place of its copy. For each port,
the row select keeps a queue of the partitions of its row to which that
port's requests went, in request order (the partition queue, placed at the
end of gap 3 on the row's side), filled by the router. A port's select pulls the head record of the partition at the head
of its queue once that record carries the port's number and the port's FIFO
for this row has a credit. The pulled beat is registered where the row's
results enter the east strip (the row result register), and in the next
cycle it is written to the port's FIFO for that row. When that FIFO is
empty, the port's row-order queue names the row, and the output register is
empty or being taken, the beat goes straight into the output register
instead (the bypass).

In the RTL a port's pull select in the row select holds the head of its
partition queue, one-hot and zero when the queue is empty, and the queue
holds the requests behind it. The queue takes a push at the edge after the
router's push register (edge 3) and the pull select takes it one edge later,
well before the first record reaches the row select at edge 8.

The port output logic fills the east strip between the two row result
register regions, ports 0 and 1 north of the spine and ports 2 and 3 south
of it, and each port's 68 record pins sit on the east edge beside its
logic. The request pins stay at the spine beside the port registers.

Each port keeps a row-order queue, the row and range flag of each of its
requests in request order, also filled by the router. The merge takes beats
from the FIFO of the head row until the last beat of the tile and then pops
the queue. A range entry gives one empty beat without either row. A FIFO
returns a credit to its row select for every beat that leaves it or
bypasses it. The FIFOs of one port fill under credit while the port is
still on a tile in the other row, so a change of row between tiles costs no
cycle. A beat leaves a FIFO only into the output register, and its credit
goes back only then, so a stall on ``rd_rec_ready`` neither halves the rate
nor loses a beat.

Order is kept as in today's crossbar. Every port's requests and every
partition's queue follow the router's dispatch order, so the oldest
outstanding request is at the head of its partition and of its port's
row-order queue, and any beats in its port's FIFO for that row are its own.
A port whose FIFO for one row has no credit holds back only younger
requests, its own later tiles in that row and the requests queued behind
them in that row's partitions. The oldest request always makes progress.

``rd_rec_ready`` drives only the last select of the output register's hold
multiplexer and of the FIFO and queue read pointers, beside the pins, and
never a clock gate enable.

===================  ======  ==================================================  ==================================
Unit                 Copies  Registers                                           Region
===================  ======  ==================================================  ==================================
record data          8       6 places of 65 bits, filled copy (6), shift (5),    outer channel east of the
                             pop copy, which drives ``rec_credit``               partition's record pins
row select           2       per partition: port and last of each place (30),    outer channel over the fourth
                             filled (6), shift (5), pop, front port and last     column
                             (5); per port: pull select (4), FIFO credits (2)
partition queue      8       13 places of the partition within the row, two      north or south end of gap 3
                             pointers, count, one a port and row
row result register  8       valid, data, last, empty (67 bits), one a port and  end of the east strip on the row's
                             row                                                 side
port output          4       two row FIFOs of 3 places (66 bits), valid bits     east strip, beside the port's pins
                             and pointers, row-order queue (13 places of row
                             and range), output register, credit returns, ready
port register        4       request valid and tile, ready flag, outstanding     east strip at the spine
                             count, placed in the strip instead of the router
===================  ======  ==================================================  ==================================

The router keeps the request queues, the band lookup, the arbitration and
the dispatch registers in gap 2, at the middle of the spine. Its pushes to
the partition queues (push and partition within the row, 3 wires a port and
row) and to the row-order queues (push, row and range, 3 wires a port) are
registered and may take further register stages, since the first record of
a request reaches its row select six edges after the router's push
register.

The wires run as follows, for the north row. The south row mirrors it.

* The record buses of partitions 0 to 2 (70 wires each) run from their
  record pins along the north channel on M2, M4 and M6 to their record data
  units. Partition 2's bus turns down into the north end of gap 3 (M3, M5,
  M7), and its head comes back up.
* The heads of partitions 0 to 2 run along the north channel over the third
  and fourth columns into the row select. Partition 3's record data unit
  sits east of the row select, beside its record pins, and its head runs
  west into the select.
* The results of ports 0 and 1 (68 wires a port with the FIFO credit back)
  run east along the channel and through the corner into the strip. The
  results of ports 2 and 3 drop on M7 over the fourth column into the outer
  40 um of the partition (the band) and run east on M6 over the partition's
  free tracks into the strip. In the strip both reach the row result
  registers and then run along the strip (M3, M5, M7) to the ports' FIFOs.
  The north row's results of ports 2 and 3 and the south row's of ports 0
  and 1 cross the spine inside the strip.
* The router's partition queue pushes for the north row and the row-order
  pushes of ports 0 and 1 leave gap 2 upward and run along the north channel
  over the third column, the row-order pushes on through the fourth column
  and the corner. Nothing of the record path runs along the spine.

No routing guide is planned, since the placement regions make each of these
routes the shortest. The band is the partition's own M6 where its view
leaves tracks free from edge to edge. Over the fourth column's outer 40 um,
515 of 625 tracks are free of the partition's shapes and the top grid, 386
after the router's adjustment, and the global route of top-grt-24 put 48
and 36 wires in the north and south bands.

Record path wire budget
~~~~~~~~~~~~~~~~~~~~~~~

We budget the record path at each region's busiest planned cut against the
adjusted supply, counted as in the section East end wire budget and, over
the band, also clear of the partition's own M6 shapes. The widths come from
the same netlist of top-final-3. A record bus and a head are 70 wires and a
port's result 68. Kept traffic is the requests, credits and other nets
without an end in the crossbar, the record buses or the render record pins,
at the region's busiest cut of today's placement. The clock is an allowance
of 16 wires across any cut of a region that holds top cells, which the tree
by channel must keep to. ``scripts/east_end_budget.py`` writes the figures
with ``--arrangement`` (run on top-final-3 and top-grt-24). It fails on the
same missing inputs as before, and on a top database without the
partition's M6 shapes or without the buffer and queue registers that it
counts::

   openroad -python -threads 2 scripts/east_end_budget.py \
     --db build/flow/swb_top/results/asap7/swb_top/base/6_final.odb \
     --grt-db build/flow/swb_top/results/asap7/swb_top/base/5_1_grt.odb \
     --guides build/flow/swb_top/results/asap7/swb_top/base/route.guide \
     --fastroute flow/swb_top/fastroute.tcl --arrangement

===========================  ========  ======  ====  =====  =====  =====  =============
Region                       Adjusted  Record  Kept  Clock  Total  Share  Without the
                             supply    path                                band
===========================  ========  ======  ====  =====  =====  =====  =============
North channel, column 3      342       228     11    16     255    74%    74%
South channel, column 3      343       228     8     16     252    74%    74%
North channel, column 4      342       216     8     16     240    70%    89%
South channel, column 4      343       216     9     16     241    70%    89%
Gap 3, north                 486       140     9     16     165    34%    34%
Gap 3, south                 486       140     46    16     202    42%    42%
M6 band over column 4, each  386       136     0     0      136    35%    0%
M7 over column 4, north      1,028     136     0     0      136    13%    7%
M7 over column 4, south      1,028     136     1     0      137    13%    7%
M7 over column 3, north      1,042     0       1.5   0      2      0%     0%
M7 over column 3, south      1,042     0       2     0      2      0%     0%
East strip, north            477       278     6     16     300    63%    63%
East strip, south            477       278     10    16     304    64%    64%
Spine window, along          345       0       54    16     70     20%    60%
Spine window, across         973       272     42    16     330    34%    34%
Spine, column 3              345       0       395   16     411    119%   119%
Spine, column 4              345       0       240   16     256    74%    114%
===========================  ========  ======  ====  =====  =====  =====  =============

The record path closes at 75% in every region. The channel over the third
column is the tightest, with three partitions' records and the router's
pushes at its east end. The spine over the third column is above 75% without
any record path wire, from the kept traffic at gap 2's crossing (the band
map, the router and the broadcast), and the revision adds nothing to it.

Without the band no arrangement closes within the fixed outline, partition
pins and channels. The channel over the fourth column carries the three
western heads at its west end (210 wires), and its rows are the only ones
near enough for the row select and partition 3's record data (455 um2 of
cells in 976 um2 of rows). One of the two lies east of the other, and the
cut between them carries partition 3's head and every result that stays in
the channel. With three ports' results there the channel needs 304 wires
(89%). With two it needs 236 (69%), but the other two ports of both rows
then cross the spine window with 342 wires (99%). A row select east of
partition 3's record pins, in the corner and the strip, brings four record
buses across the channel's east end, 310 wires (91%). Partition 3's record
data has no room in the spine below its pins either, where partitions 3 and
7 would need 492 um2 of cells in 437 um2 of rows east of x 404.12.

Placement regions of the north row, with cells at the top's measured 0.68
um2 of logic a um2 of flops (top-final-3) and 0.3645 um2 a flop, and the
four one-hot selects as two AO22 and an OR2 a result bit. Each record data
region is sized to 50% utilization from its end:

===============================================  =======================  ======  ======  ===========
Contents                                         Region (um)              Cells   Rows    Utilization
                                                                          (um2)   (um2)
===============================================  =======================  ======  ======  ===========
record data of partition 0                       x 235.33 to 286.04,      246     493     50%
                                                 north channel
record data of partition 1                       x 286.04 to 336.74,      246     493     50%
                                                 north channel
record data of partition 2, partition queues     gap 3, y 253.80 to       349     885     39%
                                                 343.44
row select, record data of partition 3           north channel over the   455     976     47%
                                                 fourth column
row result registers                             east strip, y 319.68     164     330     50%
                                                 to 354.24
output logic and port registers of four ports    east strip, y 34.56 to   1,303   2,852   46%
(both rows)                                      319.68, spine window
===============================================  =======================  ======  ======  ===========

The gap 3 region stops at the channel's rows: with the partition queues in
the channel's rows at gap 3, the record buses running east to the row select
crossed them and that corner overflowed by 327 horizontal tracks
(top-grt-28); it was made deeper at the same time. That region's row comes
from the floorplan settings of top-grt-30; its cell figure is still that of
the earlier netlist, so its utilization here is an estimate (the floorplan
of top-grt-30 reported 37% for the synthesized netlist of that run).

The cell figures count 12 places in each partition queue and row-order
queue, as the netlist of top-final-3 has them. The thirteenth place adds two
flops to each queue, at these rates about 5 um2 in each gap 3 region (51%)
and 5 um2 in the strip, and one place of 10 bits to each of the router's
four request queues in gap 2. It adds no wire, since the pushes keep their
widths.

The flow fences each unit in its region, in place of today's crossbar
slices. Each row's gates of the crossbar go with the units of their segment.
Ports 0 and 3 take the outer halves of the strip on their side of the spine
and ports 1 and 2 the inner halves, and each port's record pins sit at the
middle of its half. A column of 1.08 um at the east and west die edges stays
outside the fences for the port buffers. Each partition gate with its enable
register is fenced in a small box on the spine row next to its partition,
below its clock pin, and each broadcast gate beside its column's clock
pins. The floorplan stage fails when any unit or gate of these names
matches no register of the netlist.

Stages and latency
~~~~~~~~~~~~~~~~~~

Every register stage from the render request to the first record in the
revised floorplan, with the longest Manhattan length of each hop from the
partition's pins in top-final-3 to the planned regions of the table above
(``--arrangement``). The hops inside the partition are those measured in
the section Request and record stages. An edge is counted from the one that
accepts the request.

=====  =========================================  ===========================  ===========  ===========
Edge   Captured by                                Hop                          Partition 0  Partition 4
=====  =========================================  ===========================  ===========  ===========
0      port register, east strip at the spine     render request pins          21.3         21.3
1      request queue head, router in gap 2        port register                268.2        268.2
2      dispatch register, router                  queue head, band lookup,     43.8         43.8
                                                  arbitration
3      partition request input register           dispatch register to         175.8        163.7
                                                  request pins, then 76.6
                                                  inside
4-7    lookup, SRAM address, SRAM read, record    inside the partition,        185.6        185.6
       output register                            longest of the four
8      record data places                         16.2 inside, then record     230.3        230.3
                                                  pins to record data
8      fill and port state, row select            16.2 inside, then record     393.3        393.3
                                                  pins to row select
9      row result register                        record data to row select,   372.3        372.3
                                                  225.6, then 146.7
10     port output register (bypass) or FIFO      row result register          331.3        331.3
11     render side takes the first beat           output register to pins      11.7         11.7
=====  =========================================  ===========================  ===========  ===========

Lengths are in um. The record credit runs 230.9 um from the record data unit
to the partition's pin (411.0 um today) and the request credit 179.7 um
(167.6 um for partition 4) from the partition's pin to the router.

Request to first record is 11 cycles, the limit. The one added stage is the
row result register, on the record path where the results enter the strip.
Without it the hop from a record data unit through the row select to the
farthest port's FIFO would be up to 703.6 um, the sum of the three legs.
Its credit is in the port FIFOs. A pull takes a credit, the beat lands in
the row result register one edge later and bypasses into the output
register the next, and the credit is back in the select's counter for the
third cycle after the pull, so three places keep one beat a cycle. After a stall the beats go through the FIFO,
the loop is a cycle longer, and the port runs at three beats in four cycles
until its FIFO is empty again. The partition's six record credits keep
today's loop, since the record hop takes no added stage.

The added stage also holds each request one cycle longer on its port's
outstanding count. The last beat of a tile taken at edge T releases the
request's place through the registered ``tile_done`` and ready flag, so a
new request is accepted at edge T + 2 at the earliest. A one-beat tile
therefore holds its place from edge 0 to edge 13, and a port keeps one beat
a cycle on one-beat tiles only with 13 places, where 12 covered the
10-cycle path before the revision. The limit is 13 (section Request routing
and order). ``rd_rec_ready`` stays out of the release, as the section
Record path by row requires.

No spare cycle is left. A hop that misses at SS with 5% OCV must be closed
within its cycle by placement, layer and repeaters, since a stage on any
other hop gives 12 cycles. The record hop (edge 8) can take no stage in any
case, because the partition's six credits cover no further cycle. The
longest hops are the fill state's 393.3 um at edge 8, the strip's 331.3 um
at edge 10 and the request's 268.2 um at edge 1, all shorter than today's
645.0 um record hop.

Root gate enables
~~~~~~~~~~~~~~~~~

A root gate's clock pin is early against the registers it serves by their
tree below it, 216 to 287 ps for a partition from its pin to its registers
on placement parasitics (top-cts-15). No gate enable therefore comes from an
input port or a long wire. Each root gate's enable is a register beside the
gate, clocked from the same tap as the gate, behind a chain of delay buffers
of its own that brings its clock to the floor of the top's register window,
so that it is not a core register hundreds of picoseconds earlier than the
rest (flat-5 read 329.7 ps for them on the trunk against 614.1 ps and up for
every other register). Its path to the gate then runs from about that floor
to the gate's clock pin one period after the gate's edge, and its hold from
the floor to the gate's own edge. An enable register that takes a
term at edge k lets its gate pass edge k + 1, and every later edge while the
term stays. A term must therefore be known a cycle before the first edge
that its unit needs, and a register that must capture at the edge that
accepts a transfer, or at the next one, stays on the ungated clock. Every
enable register also takes each stage of the core reset pipeline, and holds
for 8 cycles after its last term falls. The hold lets a unit's pipelines
empty before its gate stops, and gives the edge that clears any one-cycle
pulse that the unit sends to an ungated register.

Requests wake the request and record paths through one signal, requests
busy. It is the OR of the four ports' busy signals, each the port
register's valid or a nonzero outstanding count, formed beside the port
registers from their outputs. A request is outstanding from the edge that
accepts it until the edge after its last beat is taken. Every record, record
credit, request credit and FIFO credit that the path owes belongs to an
outstanding request, so no unit of the path stops while one is owed. The wake register sits in
the spine at gap 2, takes requests busy, and drives the enable registers of
the partitions and of the crossbar rows. The router's and the band map's
enable registers beside it, and the crossbar rows' at the end of the east
strip, take requests busy directly, and each port output's takes its own
port's busy. The render request inputs are registered in the port
registers, and ``rd_rec_ready`` reaches a gate enable only through the
registered outstanding count. With the input empty and no request, every
term is low, so the idle state is unchanged.

============  ======  ===========================  ==========================================  ===========  ===========
Gate          Copies  Segment                      Enable register's terms                     First edge   First edge
                                                                                               passed       needed
============  ======  ===========================  ==========================================  ===========  ===========
partition     8       spine, at the partition's    wake, the partition's busy, its figure      R 3, F 3     R 3, F 7
                      clock pin                    credits out
input stage   1       west strip                   valid of the input register and of every    F 2          F 2
                                                   stage but the last
broadcast     4       spine over column k          valid of the register two stages upstream   F 5 + k      F 5 + k
                                                   of the column's own
band map      1       gap 2, north of the spine    requests busy, the input stage's enable,    R 2, F 3     R 3, F 6
                                                   a configuration pending or a next map
                                                   whose width is not the applied one, any
                                                   partition's enable
router        1       gap 2, south of the spine    requests busy                               R 2          R 2
crossbar row  8       per row: outer channel over  wake (requests busy at the strip's end),    R 3          R 3
                      columns 3 and 4, gap 3's     places filled or beats held in the
                      end, end of the east strip   segment, and in the row select its port
                                                   FIFO credits out
port output   4       east strip beside the pins   its port's busy, a beat held                R 2          R 3
============  ======  ===========================  ==========================================  ===========  ===========

R is a request and F a figure accepted at edge 0 after an idle period, and k
is the column, 1 to 4. The crossbar row's segment at the end of the east
strip passes edge 2 after a request. The figure edges count five register
stages in the input stage behind the input register, and the figure credit
counters taking a beat's credit at edge 1, as in today's RTL. The first edge
needed is the first capture behind the gate, in the order of the table: the
request input register and the broadcast input of the first column's
partitions, the input stage's second stage, the column's broadcast stage,
the release of a swath's map after its last dispatch and the fill pointer
when a first beat leaves the input stage, the dispatch register, the
partition queue push, and the row-order queue push.

The cases of the design review, section Review of the top revision, run as
follows.

* A request after an idle period (rows U1 and U5). It is accepted at edge 0,
  and requests busy rises with the port register. The router's and the band
  map's enable registers take it at edge 1, so their gates pass edge 2, when
  the dispatch register first captures, and edge 3, when the band map takes
  the release of a swath's map after that swath's last dispatch. The wake
  register takes it at edge 1 and the partitions' and crossbar rows' enable
  registers at edge 2, so their gates pass edge 3, when the request input
  register and the partition queue first capture. While the request waits
  for its swath to be ready, requests busy stays high, so a dispatch at any
  later edge D finds the partition and its row running at edge D + 1.
* The end of a request (row U2). Its last beat is taken at edge T. The beat
  entered the output register at edge T - 1 at the latest, so its FIFO credit
  is back in the row select by edge T, and the partition's record credit for
  it earlier still. Requests busy falls at edge T + 1 when no other request
  is outstanding, the wake at T + 2, and the enables stay high 8 cycles
  more. In the review's stall case, a four-record tile waits with
  ``rd_rec_ready`` low from edge 10 to 40, and the request stays outstanding
  until its last beat is taken, at edge 43 at the earliest, so the FIFO
  credits returned at edges 40 to 42 reach a running counter. A first record
  that reaches its record data unit at edge 12 or later, behind a drain read
  that waited for pool pair writes, finds the row running for the same
  reason.
* Beats after an idle period (row U3). Beats A and B are accepted at edges 0
  and 1. The input register takes A at edge 0 and B at edge 1, and the stage
  behind it, now on the ungated clock, takes A at edge 1 and B at edge 2.
  The input stage's enable register takes A's valid from the input register
  at edge 1, so the gate passes edge 2, when the second stage takes A, and
  every edge while a beat is in the input register or a stage but the last.
* A configuration applied while the band map is stopped. The band map's
  enable register takes the pending configuration, so its gate passes the
  edge after the apply and stays open until the next map has the applied
  width. The ungated map full flag holds ``fig_tready`` low at the swath
  start until then, for three cycles after the apply's hold cycle (section
  Configuration). Without that term a first beat could pass with a map of
  the old width.
* Reset (row U8). With ``core_rst_n`` low from power-on, the enable registers
  take the reset at the second edge, so a gated register first sees it at
  the third, one edge after an ungated one. No control output therefore
  comes from a gated register. The four render output valid flops are on
  the ungated clock beside their pins, so ``rd_rec_valid`` is low from the
  second edge, as the section Resets gives, and ``fig_tready`` and
  ``rd_req_ready`` come from ungated registers. The partitions' logic takes
  the reset through its own pipeline stage, within the minimum reset length
  of 8 cycles as before.

The RTL fixes these details of the table:

* The crossbar row's places filled or beats held are, per segment, the
  filled flags of its record data units (columns 3 and 4, gap 3's end), the
  row select's filled copies (column 4) and the valid flags of the row
  result registers (the strip). A partition queue holds only outstanding
  requests, so gap 3's end needs no term of its own for them. A port
  output's beat held is its output valid flop.
* ``rd_rec_last`` and ``rd_rec_empty`` come from the output register behind
  the port output's gate, so they are masked with the ungated valid flop,
  which makes them known from the second edge of a reset like
  ``rd_rec_valid``.
* The router's queue heads on the ungated clock are each port queue's head
  valid and tile. The queue body stays behind the router's gate, since a
  request only enters the body while an older one of its port waits at the
  head.
* The router's enable also takes a parity whose swath has turned ready, or
  whose ready flag has fallen after its last dispatch. Its swath state is
  behind the gate, and without these terms a swath that turns ready while
  no request is outstanding would become active only at the router's first
  edge after the next request (edge 2). That request's dispatch would slip
  to edge 3, and its first record to 12 cycles.

The clock control (the wake, enable and hold registers), the reset pipeline,
the port registers, the router's queue heads, the figure input register, the
core side of the CDC and the status counters stay on the ungated clock, and
so do these registers of the gated units:

* the stage behind the figure input register (191 flops), which takes a
  beat at the edge after it is accepted
* the figure credit counters (57 flops), which decide ``fig_tready`` at the
  edge that accepts a beat and take back credits that the partitions return
  at any time
* the band map's allocation, about 400 flops that take a first beat at the
  edge that accepts it (the slot pointer, the slots' busy flags, the map full
  flag, the current map and the map written into a slot)
* the four render output valid flops

These 27 root gates take the place of the 171 clock gates of today's top
besides the partition gates, which are the broadcast and crossbar gates and
those that synthesis put on the top's enable groups. Full gating measured
5.85% of full load against the limit of 15% (checks-3). The idle check on
the new netlists decides, with the 650 or so flops listed above clocked in
idle.

Below the root gates, synthesis gates the enable groups of 8 bits or more
in the record data places, the row result registers, the partition queues,
the row FIFOs' places and the router, whose enables all come from registers
of the record path. Without these local gates every enabled register takes
a hold multiplexer, and the top's cells grew from 5,379 um2 before the
revision to 7,759 um2, with the row result regions at 92% of their rows on
the synthesized netlist. With them the top has 6,906 um2 of cells and 161
gates, 27 of them root gates (the synthesis of top-grt-26). The port outputs, port registers, figure
input, band map allocation, broadcast credits and fabric side keep their
multiplexers, so no input port reaches a gate enable and ``rd_rec_ready``
still drives only the output register's hold and the read pointers. Each
local gate sits in its unit's region, below its unit's root gate.

Top clock by channel
~~~~~~~~~~~~~~~~~~~~

The top places cells only in channels, so its tree follows the floorplan.
The trunk runs in the spine on M4 and M6 and is balanced, so that every
partition's clock pin is the same length of trunk from the ``core_clk`` pin,
through the same repeaters. A feed runs from the pin on the west edge to a
root node in the spine at the east edge of gap 2. The root node drives two
equal branches to leaf nodes at the east edges of gaps 1 and 3. Each leaf
node drives two equal branches to the column buffers below the partitions'
clock pins, and each column buffer drives the gates of its column's north and
south partitions. No repeater is more than 80 um from the last, so the feed
has three repeaters and each branch from the root node one.

==============  ==================================  ======================================  ======
Piece           From                                To                                      Length
==============  ==================================  ======================================  ======
feed            ``core_clk`` pin (0, 180.9)         root node (236.9, 177.1)                240.6
branch          root node                           leaf node (124.6 or 349.2, 177.1)       112.3
column branch   leaf node                           column buffer (68.4, 180.7, 293.1 or    56.2
                                                    405.4, at y 177.1)
drop            column buffer                       partition gate at the clock pin         6.0
                                                    (y 183.2 north, 171.1 south)
==============  ==================================  ======================================  ======

Positions and lengths are in um, from the pins in top-final-3. Every
partition's clock pin is 415.2 um of trunk from the ``core_clk`` pin. A
trunk that taps the columns in turn from the west pin runs 70.7 um to
partition 0's pin and 407.7 um to partition 3's. The 337.0 um between them
come to about 140 ps at SS with SLVT repeaters, 160 ps with LVT and 105 ps
at FF, at 33.6 ps for an 80 um stage (0.42 ps/um), an estimate from the
kit's SS library and the platform's M6 resistance and capacitance (design
review, section Review of the top revision, row U4). Against the skew limit
of 100 ps, with the partitions' own 70 ps, that gradient cannot stay.

Delay buffers on the early taps could make up the difference at one corner.
They would sit on the unshared part of each path, though, and a delay cell
and a wire-dominated repeater stage scale differently between SS and FF (a
tree balanced at SS drifted about 30 ps at FF, design review row R13). In
the balanced trunk every path has the same wire and the same repeaters, so
it has no gradient at any corner. Two partitions differ in at most 174.5 um
(a branch, a column branch and a drop), about 73 ps at SS, on which 5% OCV
gives about 7 ps. Every partition is as late as partition 3 on the tapped
trunk, plus 7.5 um of wire.

The partitions' registers lie at the pin's latency plus 216 to 287 ps of
their own tree (top-cts-15: pins at 577.2 to 578.9 ps, registers at 794.6
to 864.5 ps). Every top segment takes its clock from the nearest node or
column buffer of the trunk, and the delay buffers at its tap bring its
registers to the middle of that window. The skew across the hierarchy is
then the partitions' 70 ps plus what the trunk and the segments add, which
must stay within 30 ps. Each segment tap is one buffer input on its node, so
the nodes of a level differ in load by a few buffer inputs. The flow gives
the lighter nodes of each level tap buffers that drive nothing, up to the
heaviest node's count.

===========================  ====================================================================
Sinks                        Levels from the ``core_clk`` pin
===========================  ====================================================================
partition registers          root buffer, three feed repeaters, root node, branch repeater, leaf
                             node, column buffer, partition gate, the partition's own tree
top registers in the spine   trunk to the nearest column buffer, delay buffers, segment gate, up
                             to two buffer levels
top registers in an outer    trunk to the node beside the nearest gap, up to two gap repeaters,
channel or a gap end         segment tap with delay buffers, segment gate, up to two buffer levels
top registers in the east    trunk to the fourth column's buffer, strip repeaters, delay buffers,
strip                        segment gate, up to two buffer levels
top registers in the west    trunk to the first column's buffer, repeaters back west, delay
strip                        buffers, segment gate, up to two buffer levels
ungated top registers        as their segment, without the gate
===========================  ====================================================================

A tap to an outer channel segment rises up or down its gap on M5 and M7.
Every gated group is split by segment, with its own gate in that segment, so
no gated net and no tree level spans a partition. Every tree buffer goes to
a legal site inside its segment, found from the rows of that segment, and
never to a group's centre over a partition. A segment gate drives at most
eight buffers and a buffer at most 24 registers within 40 um. The delay
buffers are set on routed and extracted parasitics of both levels and
checked by flat timing at SS and FF against the 100 ps limit. We expect a
segment with one or two gates to carry about six clock wires across a cut,
and the trunk adds at most three in the spine, within the budget's 16.

The flow builds the trunk and the taps ahead of the tree builder, each
buffer on the free legal site nearest its planned point, placed FIXED. The
partition gates are ``ICGx4`` cells of the same threshold in place of the
RTL's ``ICGx1``, which gave a partition's clock pin about 150 ps of slew at
SS, and so are the segment gates: the column 4 gate's ``ICGx1`` drove its
routed first branch at 245 ps of slew and 154 ps of delay in the first
routed top, 80 ps more than its neighbour's. The ungated top registers are grouped by channel and by the node that
serves the channel, and each group takes a tap and a segment buffer at its
centre in place of a gate. The tree builder gets only the segments' nets
and the nets behind any further clock gate. The trunk takes the default
wire width, since the spine over the third column is already above its
budget, and a wider rule would take tracks there. The delay buffers are set
first at the tree stage on placement parasitics, each segment to within
15 ps of the middle of the partitions' register window.

The port output registers in the east strip sit in the same window. The
port budgets count from the mean clock arrival at the registers (the top
SDC's reference pin), and about 77,600 of the 86,289 core registers (flat-4)
are the partitions', so the mean lies in that window too. The later
insertion delay of the east strip therefore costs the render outputs
nothing. An output register is at most the window's 70 ps after the mean,
and with about 100 ps from clock to ``QN`` (an RVT ``SDFHx4`` into 10 fF at
40 ps input slew, kit's SS library) and 11.7 um to its pin, its path needs
about 180 ps of the 628 ps that the budget leaves (1,111 less 450 less 33
ps).

Scan chains
~~~~~~~~~~~

The final netlist of top-final-3 has 9,202 flops at the top, 4,588 of them
in the crossbar and at most 435 on ``fab_clk`` or in the reset
synchronizers. The revision's record path replaces the crossbar with 6,528
flops (record data 3,216, row selects 424, partition queues 288, row result
registers 536, port output 2,064), and the 27 enable registers with their
hold counters and the wake register take 136 flops where today's clock
control has 50. That makes at least 10,793 flops on ``core_clk`` chains,
540 a chain on today's 20 against the limit of 500.

The top takes 24 chains of its own on ``core_clk``, 450 flops a chain with
the chain script's even split, which leaves 50 flops of room a chain (22
chains would give 491). With its two ``fab_clk`` chains the
top has 26, and ``scan_in`` and ``scan_out`` widen from 214 to 218 bits:
bits 0 to 191 for the partitions (24 each, as today), 192 to 215 for the
top's ``core_clk`` chains and 216 and 217 for its ``fab_clk`` chains. This
is an interface change, for the scan ports only, and the scan pins on the
north and south edges gain four inputs and four outputs. The top's own 52
scan pins stay together on the north edge over the west strip, where they
take 10 um of its 11.7 um at four M5 tracks apart. Appending top flops
to the partitions' chains would keep 214 bits, but it would join the two
levels' chains, which the chain script and the scan check keep apart by
level.

Open items
~~~~~~~~~~

* The interface description, the integration notes, the top's RTL scan
  ports and the flow give ``scan_in`` and ``scan_out`` as 218 bits in the
  order above, with 24 top ``core_clk`` chains. No chain of the revised top
  has been traced or shifted yet.
* The band is the partition's free M6. A partition change that adds M6
  wires there, the kit update's ECO included, needs the band's tracks
  checked again. The top's wires over the partition are not in the
  partition's SPEF, so flat timing does not see their coupling to the
  partition's M6 wires. The band is planned at 35%.
* The spine over the third column carries 411 wires at its busiest cut
  against 345 adjusted tracks (119%, where 75% is 259), 395 of them kept
  traffic at gap 2's crossing (band map, router and broadcast). The
  revision moves none of that traffic, so the top's global route stays open
  there until it has a budget of its own. The spine over the fourth column
  is at 74% (256 wires, where 75% is 259).
* The enable terms that run between regions (requests busy and the wake
  along the spine and up gap 3, the partitions' enables to the band map and
  their figure credits out) are single wires that the record path budget
  does not count. They belong in the spine's own budget.
* The hop lengths and the utilization come from planned regions, not from a
  placement, and no STA by hop has run. The clock allowance of 16 is a
  planning figure, and with it the channel over the third column is at 74%.
* The trunk's delays are estimates at 0.42 ps/um, and the partitions'
  window comes from placement parasitics. Flat timing of the revised top at
  SS and FF, between the registers of partitions 0 and 3 and between the
  west and east strips and the partitions, decides.
* The bench runs the latency of every partition, from busy and from idle,
  the random ``rd_rec_ready`` stalls and the alternating rows on the revised
  RTL (tests latency, stall and rows), with the review rows that each test
  covers listed in the design review. The idle power of the root gates and
  the gate-level runs of these tests need the revised top's netlists.

RTL freeze
----------

The RTL is frozen as it stands at commit ``c9cd747``, the last commit that
changed ``rtl/`` (the partition's RTL last changed at ``872431e``). The first
full pass took that RTL through routing, GDS and sign-off at both levels.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its commit message names that reason. CI runs the coverage
check with the bench.

The freeze uses these outlines, in um, from the flow's configuration:

==========  ===================  ==========================================
Level       Die                  Core
==========  ===================  ==========================================
swb_part    100.44 x 159.30      x 1.08 to 99.36, y 1.08 to 158.22
swb_top     460.728 x 354.240    x 1.08 to 459.648, y 1.08 to 353.160
==========  ===================  ==========================================

The partition is larger than the plan's 88 um by 141 um because it holds
about 9,700 flops where the plan counted 5,200; its aspect is 1.586 to 1.
The top's die follows from the partition's outline and channels of at most
12 um (columns in whole sites and M5 tracks). Each row of partitions sits
where its partitions' M6 tracks fall on the top's: the north row (R0) a
whole number of M6 pitches (0.064 um) from the die's origin, at y 183.04 um,
and the south row (MX), whose tracks run downward from its top edge, at
y 11.868 um. These are the M6 positions nearest to where whole rows of
0.27 um would put them, and leave channels of 11.868 (south), 11.872
(spine) and 11.900 um (north).

Budgets
-------

* Timing: SS 0.63 V 100 C for setup with 5% OCV, FF for hold. Setup uncertainty
  3% of each period, hold uncertainty 8 ps. Partition ports are registered on
  both sides.
* Static IR drop: 3% per rail, 0.8% inside a partition and 2.2% for the top grid.
  The SRAMs count 4 mW (256x64) and 7 mW (256x128).
* Skew: at most 100 ps between any two ``core_clk`` registers across the
  hierarchy, judged by flat timing at SS and at FF.
* SLVT at most 28% of the logic cells, at each level and over the whole block
  (the top and eight partition copies). Taps, fill and decap are left out,
  because the fill step picks their threshold to suit their neighbours.
* Idle standard-cell power at most 15% of full load, at the typical corner and
  without the SRAMs. Idle is the testbench's idle window. Full load is the
  workload run from the edge that takes its first figure to the edge that takes
  its last record. Both runs are simulated on the final netlists of the top and
  all eight partitions, and every pin, gated clocks included, takes its
  activity from the simulation.

Protocol models
---------------

Two Murphi models in ``model/murphi`` (``make model``) check the protocol at
the smallest size at which requests collide. Rumur explores every interleaving.

* The message model has two partitions with two tiles each, one bank page per
  bank and one pool page of two records, two ports, three swaths and up to
  three records a swath. It checks that every record read is the one stored
  there, that each port gets its tiles whole and in its own order, that every
  request reaches the swath that the port meant, and that nothing deadlocks.
  It found that parity alone misroutes a request when one port asks for swath
  ``s + 2`` while another still holds an undispatched request of swath ``s``,
  which led to the render side's rule on swath ``s + 2``. The model's ports keep
  that rule and never all leave a swath with tiles still unrequested. A tile is drained and taken as one step,
  so beat-level interleaving, credits and the band map are left out. Queues are
  one entry deep.
* The append model steps the append pipeline cycle by cycle: bucket read with
  forwarding of the previous cycle's update, page allocation from held
  registers, staging writes and pool pair writes one cycle later, and drain
  reads that yield the pool port. Three tiles, one bank page, three pool pages
  of two records and eight appends. It checks every list after the pipeline
  empties. Without the forwarding it fails. A drain read can wait one cycle for
  each tile that has an open pool page, when odd appends of different tiles
  come back to back.
