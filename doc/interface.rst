Swath binner interface
======================

The block has a figure stream input, four render ports and an AHB-Lite register
slave. All ports but the AHB group and ``fab_clk``/``fab_rst_n`` are on
``core_clk``. Every input is sampled on the rising edge of its clock.

Top ports (swb_top)
-------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
core_clk         in   1      core clock, 900 MHz
core_rst_n       in   1      core reset, active low, asynchronous assert
fab_clk          in   1      fabric clock, 400 MHz, asynchronous to core_clk
fab_rst_n        in   1      fabric reset, active low, asynchronous assert
scan_en          in   1      scan shift enable, 0 in mission mode
test_mode        in   1      bypasses the reset synchronizers, 0 in mission mode
scan_in          in   218    chain inputs: 24 per partition (partition p uses 24p to
                             24p+23), then 24 top core chains (192 to 215) and 2 top
                             fabric chains (216 and 217)
scan_out         out  218    chain outputs, same order
===============  ===  =====  ==========================================================

Figure stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===  =====  ====================================================
Port          Dir  Width  Function
============  ===  =====  ====================================================
fig_tvalid    in   1      figure beat valid
fig_tready    out  1      beat accepted when both are high
fig_tdata     in   128    figure, format in the specification
fig_tlast     in   1      last figure of a swath
============  ===  =====  ====================================================

``fig_tready`` is low during core reset and until a configuration has been
applied, and while any partition has no FIFO credit. It may change while
``fig_tvalid`` is low. ``fig_tdata`` and ``fig_tlast`` are held by the source
while ``fig_tvalid`` is high and ``fig_tready`` low, as AXI4-Stream requires.

Render ports (4, packed, port q in bits q)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  =============================================================
Port            Dir  Width  Function
==============  ===  =====  =============================================================
rd_req_valid    in   4      tile request valid
rd_req_ready    out  4      request accepted when both are high
rd_req_tile     in   40     per port 10 bits: [9] swath parity, [8:6] row, [5:0] column
rd_rec_valid    out  4      record beat valid
rd_rec_ready    in   4      beat taken when both are high
rd_rec_data     out  256    per port 64 bits: the record, or zero on an empty beat
rd_rec_last     out  4      last beat of the tile
rd_rec_empty    out  4      empty beat (empty tile, duplicate or out-of-range request)
==============  ===  =====  =============================================================

``rd_req_ready[q]`` is high while port ``q`` has fewer than 13 requests
outstanding, the configuration is valid and the core is out of reset. A request
is outstanding from the cycle it is accepted until the cycle after its last beat
is taken, so ``rd_req_ready`` can fall for one cycle when a thirteenth request and a
last beat meet on one edge.
``rd_req_ready`` rises within three cycles of ``fig_tready`` after the first
configuration. ``rd_rec_valid`` stays high, with data held, until the beat is
taken.

AHB-Lite slave
~~~~~~~~~~~~~~

=============  ===  =====  ======================================================
Port           Dir  Width  Function
=============  ===  =====  ======================================================
ahb_hsel       in   1      slave select
ahb_haddr      in   12     byte address
ahb_htrans     in   2      transfer type, NONSEQ (2) and SEQ (3) start a transfer
ahb_hwrite     in   1      write
ahb_hsize      in   3      transfer size, only 2 (word) is legal
ahb_hwdata     in   32     write data, in the data phase
ahb_hready     in   1      bus ready, an address phase is taken when high
ahb_hrdata     out  32     read data
ahb_hreadyout  out  1      slave ready
ahb_hresp      out  1      0 OKAY, 1 ERROR
ahb_irq        out  1      interrupt, high while ``ERROR & IRQ_EN`` is not zero
=============  ===  =====  ======================================================

Every OKAY transfer completes with no wait state. An ERROR response takes the
usual two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
A transfer gets ERROR when:

* the address is not one of the registers below, or not word aligned;
* ``ahb_hsize`` is not 2;
* it writes a read-only register;
* it writes ``COMMIT`` while ``COMMIT.BUSY`` is set, or with ``WIDTH`` outside
  8 to 64;
* it reads a core status register (offset 0x020 and above) while the core is in
  reset.

A transfer that gets ERROR changes no register.

Registers
---------

The map is on ``fab_clk``. Offsets are byte addresses.

=======  ==========  ======  ==========  ======================================================
Offset   Name        Access  Reset       Fields
=======  ==========  ======  ==========  ======================================================
0x000    ID          RO      0x53574201  block identifier and version
0x004    CTRL        RW      0x00000001  [0] REBALANCE: move columns between bands by occupancy
0x008    WIDTH       RW      64          [6:0] swath width in tile columns, 8 to 64
0x00C    HALO        RW      0           [3:0] halo in pixels
0x010    COMMIT      RW      0           write [0]=1: send CTRL, WIDTH, HALO to the core;
                                         read [0] BUSY (a transfer in flight, the
                                         automatic resend after a core reset, or the drop
                                         of a transfer that a core reset cut off), [1]
                                         VALID (a committed set exists since the fabric
                                         reset)
0x014    IRQ_EN      RW      0           [3:0] interrupt enable per ERROR bit
0x018    ERROR       W1C     0           [0] DROP, [1] DUP, [2] RANGE, [3] REJECT
0x020    STATUS      RO      --          [0] CFG_VALID, [1] IDLE (every root clock gate
                                         closed), [4:2] swaths loaded in every partition
                                         and not yet fully requested, [15:8] applied
                                         WIDTH, [19:16] applied HALO
0x024    FIGURES     RO      --          beats accepted, 32 bits, wraps
0x028    SWATHS      RO      --          swaths loaded in all eight partitions, 16 bits,
                                         wraps
0x02C    DROPPED     RO      --          records dropped, 16 bits, wraps
0x030    DUPS        RO      --          duplicate requests, 16 bits, wraps
0x034    RANGES      RO      --          out-of-range requests, 16 bits, wraps
0x038    REJECTS     RO      --          rejected figures, 16 bits, wraps
0x03C    REJECT_ID   RO      --          id of the last rejected figure
0x040    ROW_SPLITS  RO      --          pieces emitted row by row, 16 bits, wraps
=======  ==========  ======  ==========  ======================================================

Reserved bits read 0. Before the first configuration, STATUS shows the reset
values of WIDTH and HALO (64 and 0) with CFG_VALID low. The same holds after a
core reset until a set is applied. A core reset alone leaves the ERROR bits as
they are. A read whose address phase falls in the data phase of a write to the
same register returns the new value.

Registers from 0x020 on are core status. The core sends a snapshot of them to the
fabric side continuously, through a four-phase handshake, so a read returns a
value at most 6 ``core_clk`` and 9 ``fab_clk`` cycles old, counted from the
``core_clk`` edge that took the snapshot to the end of the read's data phase.
The counters take their events later than the ports show them. ``FIGURES``
counts a beat at the second ``core_clk`` edge after the edge that accepts it.
``REJECT_ID`` takes a rejected figure at the sixth edge after the edge that
accepts it, and ``REJECTS`` counts it at the seventh. ``RANGES`` counts an
out-of-range request at most one edge after the edge at which its empty beat
is first valid; ``DUPS`` counts a duplicate request before its empty beat is
valid. ``SWATHS`` counts a swath at the 23rd edge after the edge that accepts
its last figure, or later while the partitions still append it. A read
therefore counts every beat accepted at least 8 ``core_clk`` and 9 ``fab_clk``
cycles before the end of its data phase, and every figure rejected at least 13
``core_clk`` and 9 ``fab_clk`` cycles before it (12 for ``REJECT_ID``).
``DROPPED`` and ``ROW_SPLITS`` count events inside the partitions. A core
reset clears the core's counters and ``REJECT_ID``. ``ERROR`` bits are set
on the fabric side when a snapshot shows that the matching counter has changed,
and are cleared by writing 1. The first snapshot after a core or fabric reset is
not compared, so a reset never sets an ``ERROR`` bit.

Where requests meet
-------------------

==================================================  =================================================
Case                                                Outcome
==================================================  =================================================
Back-to-back appends to one tile                    both appended, in order; the second sees the
                                                    first's tail and count in the next cycle
Two port heads to one partition in a cycle          lower port number dispatched first, the other
                                                    one cycle later
Two ports streaming from one partition              the partition serves in arrival order; each port
                                                    gets its own tiles in its own order
Duplicate tile request                              one empty beat, DUP set, counts toward 8W
Column at or beyond the W of the request's swath    one empty beat, RANGE set, not counted
Request for a swath that is not ready               waits at the head of its port, blocks only that
                                                    port
Append while the pool is read by a drain            the pool write goes first, the drain read waits
                                                    while pair writes come back to back
AHB status read during core reset                   ERROR response, no wait
Register write without commit                       no effect on the core
Commit during a transfer                            ERROR response, nothing changes
Commit mid-swath                                    applied at the next swath start
Core reset mid-swath                                both swaths and all queues emptied; outstanding
                                                    requests are dropped and never answered
Fabric reset mid-transfer                           the core keeps its applied configuration and
                                                    takes the committed set that was in flight; a
                                                    reset in the cycle right after the COMMIT write
                                                    may also cancel the transfer, so the core keeps
                                                    its old set; it never mixes the two
==================================================  =================================================

Partition ports (swb_part)
--------------------------

Every partition input is driven from a top register and every partition output
comes from a partition register. ``core_clk`` is the partition's gated clock.

=============  ===  =====  ==============================================================
Port           Dir  Width  Function
=============  ===  =====  ==============================================================
core_clk       in   1      gated core clock
core_rst_n     in   1      synchronized core reset, active low, synchronous
scan_en        in   1      scan shift enable
test_mode      in   1      test mode
scan_in        in   24     chain inputs
scan_out       out  24     chain outputs
bc_valid       in   1      broadcast beat valid
bc_fig         in   83     fig_tdata[82:0]
bc_rows        in   6      [5:3] r1, [2:0] r0
bc_cols        in   12     [11:6] c1, [5:0] c0, global columns
bc_none        in   1      the figure has no tiles
bc_last        in   1      fig_tlast
bc_halo        in   4      halo of the beat's swath
bc_band        in   9      [8:6] band width minus 1, [5:0] band start, for this beat's swath
bc_credit      out  1      one FIFO credit returned
rq_valid       in   1      tile request valid
rq_tile        in   7      [6] parity, [5:3] row, [2:0] column within the band
rq_port        in   2      requesting port
rq_credit      out  1      one request queue credit returned
rec_valid      out  1      record beat valid
rec_data       out  64     record
rec_last       out  1      last beat of the tile
rec_empty      out  1      empty beat
rec_port       out  2      port of the tile
rec_credit     in   1      one record credit returned by the crossbar
st_loaded      out  1      pulse: the swath just binned is loaded into its directory
st_count       out  10     records stored in that swath, valid with st_loaded
st_drained     out  1      pulse: the oldest loaded swath has drained
st_dup         out  1      pulse: duplicate request answered
st_drop        out  1      pulse: record dropped
st_split       out  1      pulse: piece emitted row by row
st_busy        out  1      level: FIFO, lane, append or drain not idle
=============  ===  =====  ==============================================================

Credits start at 16 (FIFO), 16 (request queue) and 6 (record buffer) after reset.
