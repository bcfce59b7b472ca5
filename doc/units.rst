Swath binner units
==================

This note splits the block into RTL units and fixes the signals between them.
One module is one file in ``rtl/``, named as the module. Sizes come from
``swb_pkg``. Every unit uses ``core_clk`` (or ``fab_clk``) and an active-high
synchronous reset ``rst`` made from the synchronized reset.

Partition (swb_part)
--------------------

``swb_part`` registers its reset input once (``rst = ~core_rst_n`` delayed by one
flop), instantiates the units below, and registers every output port.

The partition is planned at about 39,000 cells, corrected from the first
synthesis. The requirements estimated 27,000, but the partition holds about
9,700 flops where the plan counted 5,200. It synthesized to 38,592 cells in
part-signoff-3.

swb_part_filter
~~~~~~~~~~~~~~~

Band filter and the 16-entry input FIFO. A beat hits when it is not
``bc_none`` and its column range ``[c0, c1]`` overlaps the band
``[start, start + width - 1]``. A hit, or any beat with ``bc_last``, is written
to the FIFO. A beat that is not written returns ``bc_credit`` in the next cycle;
a FIFO entry returns it when it is read.

FIFO entry to the lane (``fe_*``, valid/ready):

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
fe_valid        1      entry valid
fe_ready        1      lane takes the entry
fe_fig          83     bc_fig
fe_r0, fe_r1    3, 3   tile rows
fe_lc0, fe_lc1  3, 3   local columns, ``max(c0,start)-start`` and ``min(c1,end)-start``
fe_start        6      band start (global column of local column 0)
fe_width        3      band width minus 1
fe_halo         4      halo
fe_last         1      last beat of the swath
fe_marker       1      no records (a last beat that did not hit)
==============  =====  ========================================================

swb_part_lane
~~~~~~~~~~~~~

The split lane. For each entry it walks tile rows ``r0`` to ``r1`` and, in each,
local columns ``lc0`` to ``lc1``, and offers one record per cycle to the append
unit. Piece corners come from four 12 x 10 multiplies, pipelined so that a
figure with one piece per partition still flows at one figure per cycle. A piece
that needs row-by-row emission (see the specification) is walked row by row
with incremental x (add the slope each row). After the last record of a
``fe_last`` entry (or for a marker) the lane offers an end token. It pulses
``split`` once per piece that goes row by row.

Record stream to the append unit (``ap_*``, valid/ready):

==========  =====  ===========================================================
Signal      Width  Meaning
==========  =====  ===========================================================
ap_valid    1      record or end token valid
ap_ready    1      append takes it
ap_end      1      end token: the swath's last record has been offered
ap_tile     6      local tile, ``8 * row + local column``
ap_width    3      band width minus 1 of the swath, valid with ap_end
ap_rec      64     record
==========  =====  ===========================================================

swb_part_append, swb_part_drain, swb_part_mem
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``swb_part_append`` holds the bucket table, the link table, the bank page
counter, the pool free queue and the drain directories' load. ``swb_part_drain``
holds the request queue, the directories' served flags, the page walk, the
output FIFO and the record credits. A directory's swath has drained in the
partition once ``8 * width`` requests of its parity have been answered,
duplicates included, with the width that the end token carried. ``swb_part_mem`` holds the three SRAM
wrappers and the port arbitration: a bank is driven by the append unit while it
is the binning bank and free, else by the drain; the pool takes a pending append
pair write before a drain read. Their internal signals are the RTL author's
choice, as long as the specification's behaviour holds at the partition ports.

SRAM wrappers
~~~~~~~~~~~~~

``swb_sram_256x64`` and ``swb_sram_256x128`` instantiate ``fakeram_256x64`` and
``fakeram_256x128`` (instances ``u_ram``). Ports: ``clk``, ``ce``, ``we``,
``addr[7:0]``, ``wdata``, ``rdata``. Read data is valid in the cycle after the
access. A write reads the old word, which nothing uses.

Top (swb_top)
-------------

The top's own logic is planned at about 37,000 cells, where the requirements
estimated 14,000. It held 8,962 flops in its first synthesis (36,796 cells,
top-place-1), 3,264 of them in the crossbar's record buffers. With eight
partitions the block comes to about 350,000 synthesized cells at
``LANES`` = 1. No logic was cut to meet the estimates or added to reach them.

swb_rst_sync
~~~~~~~~~~~~

Reset synchronizer: two flops with asynchronous clear, released by the clock.
``test_mode`` selects the raw reset pin. Output ``rst_n_sync``. The two flops
have no scan twin and stay off the scan chains.

swb_sync
~~~~~~~~

Two-flop synchronizer for one level signal, parameter ``RESET_VALUE``.

swb_icg
~~~~~~~

Clock gate wrapper around ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``,
``GCLK``). Ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``.

swb_fig_in
~~~~~~~~~~

AXI4-Stream slave and the input pipeline: input register, x at ``y1`` (two
12 x 10 multiplies), limit check and tile range, registered. It holds the
applied configuration (width, halo, rebalance, ``cfg_valid``), applies a pending
set at a swath start, and drives ``fig_tready``. Output beat to ``swb_bcast``
(``ib_*``): ``ib_valid``, ``ib_fig[82:0]``, ``ib_rows[5:0]``, ``ib_cols[11:0]``,
``ib_none``, ``ib_last``, ``ib_first`` (first beat of a swath), ``ib_halo``,
and pulses ``reject`` with ``reject_id[31:0]`` and ``accepted``. The beat also
carries ``ib_width[6:0]`` so that the band unit can allocate the swath's map.

swb_band
~~~~~~~~

The map queue of four slots, indexed by swath number mod 4. A slot holds the
eight band starts and ``W`` of one swath and a mask of the partitions that have
loaded it. ``ib_first`` allocates the next slot with the next map; the slot's
map is the one that ``swb_bcast`` sends with every beat of that swath
(``band[p]``, 9 bits each). ``st_loaded[p]`` pulses set the mask bit of the
slot that partition ``p`` loads next, and ``st_count[p]`` updates its
occupancy. To ``swb_req_route`` it gives, per parity, the slot's readiness
(mask full), its starts and ``W``. ``req_done[parity]`` frees that parity's slot.
``map_full`` holds the input while no slot is free for a first beat.

swb_bcast
~~~~~~~~~

The four-stage broadcast pipeline, one stage per partition column, and the FIFO
credit counters. Partitions ``k`` and ``k + 4`` take their ``bc_*`` from stage
``k``. ``bc_credit`` from each partition is registered at the partition's stage
and counted. ``credit_ok`` tells ``swb_fig_in`` that every counter, after the
beats it has already accepted, is above zero.

swb_req_route
~~~~~~~~~~~~~

Per-port request queues, per-parity request counts, band lookup and dispatch
with per-partition request credits. It takes each port's registered request
(``req_valid[q]``, ``req_tile[q]``) from the port registers in ``swb_xbar``.
Per partition it drives ``rq_valid``, ``rq_tile``, ``rq_port`` from
registers. At dispatch it pushes, from registers, the partition within its
row into that row's partition queue of the port (``part_push[r][q]``,
``part_index[q][1:0]``) and the row, or a range flag, into the port's
row-order queue (``order_push[q]``, ``order_row[q]``, ``order_range[q]``).

The dispatch of one cycle changes the request counts that the next cycle's
arbitration reads. So that the arbitration starts from registers, each parity
keeps registered flags of its remaining count being at least 1 to 8, and the
pending dispatches of the last cycle (at most four) only select among them,
giving whether at least 1 to 4 requests remain. The heads of a parity that
are in range are ranked from the lowest port, and the head of rank ``k`` may
go while at least ``k`` remain; a head out of range is not counted.

The queue heads (valid and tile) are on ``core_clk``, and everything else is
behind the unit's root gate ``u_gate``. Its enable takes requests busy, and
a parity whose swath has turned ready or whose ready flag has fallen after
its last dispatch, so that the parity state follows the band unit while no
request is outstanding.

swb_xbar
~~~~~~~~

The record path by row, as a wrapper of named units and their root gates.
Partitions 0 to 3 form the north row (row 0) and 4 to 7 the south row (row
1). The flow fences each unit by its instance name.

=====================  ====================  ===================================================
Instances              Module                Contents
=====================  ====================  ===================================================
u_port_reg_0 to 3      swb_port_reg          request register, ready flag, outstanding count
u_rec_data_0 to 7      swb_rec_data          six record places (data and empty), fill state,
                                             record credit
u_row_sel_0, 1         swb_row_sel           fill and port state of the row's four buffers, the
                                             four port selects, the FIFO credit counters
u_part_queue_R_Q       swb_xbar_part_queue   partitions within row R of port Q's requests
u_row_result_R_Q       swb_row_result        row result register of port Q and row R
u_port_out_0 to 3      swb_port_out          row FIFOs, row-order queue, merge, output register
u_gate_R_col3          swb_root_gate         record data of the row's first two partitions
u_gate_R_gap3          swb_root_gate         record data of the row's third partition, the
                                             row's partition queues
u_gate_R_col4          swb_root_gate         row select, record data of the row's fourth
                                             partition
u_gate_R_strip         swb_root_gate         row result registers
=====================  ====================  ===================================================

The wrapper forms ``requests_busy``, the OR of the four ports' busy flags.
The gates of the outer segments take ``wake`` and the strip's gate takes
``requests_busy``. Each gate also takes the records or beats that its
segment holds, and the column 4 gate takes the row's FIFO credits out.
``rec_busy[p]`` tells the clock control that partition ``p``'s places hold a
record.

swb_port_reg
~~~~~~~~~~~~

The render request inputs arrive 560 ps into the cycle, so they only load
the port register and the ready flag. The outstanding count holds the
requests past the port register and drops on ``tile_done`` from the port
output. ``busy`` is the register's valid or a nonzero count. The ready
flag falls at 13 requests, one more than the 12 before the revision, because
a one-beat request now holds its place for 13 cycles.

swb_rec_data and swb_row_sel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's record buffer is split between its record data unit and its
row's select. Both keep a copy of the fill state (filled flags, shift, pop),
take the arrival from the partition's record pins and register the row
select's ``take``, so the copies agree at every edge. The pop is applied one
cycle after the take, and meanwhile the head is the place behind it. The
pop register drives ``rec_credit``.

The row select keeps the port and last flag of each place and registered
front copies of them. A port's pull select is a one-hot register of the
partition at the head of its queue for the row, zero when the queue is
empty. The port pulls when the front record of that partition carries its
number and its FIFO credit count (three at reset) is above zero. The pull of
one cycle decides the fronts of the next, so this select is a one-cycle loop
inside the row select. It is kept short in two ways:

- each buffer keeps its front's port and last flag in registers of their own,
  and the take only selects between the two candidates for the next front;
- the pull select is one-hot, and the last record of a tile loads it from the
  partition queue's head, which is a read of a small register file.

swb_xbar_part_queue and swb_row_result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition queue is a 13-place ring of two-bit partition numbers, pushed by
the router and advanced when the row select loads its pull select. The row
result register takes every port's pulled beat in every cycle, and its
valid flag only on a pull.

swb_port_out
~~~~~~~~~~~~

Two FIFOs of three beats, one a row, and a 13-place row-order queue of row
and range flag. The merge takes beats of the head row's FIFO, or straight
from its row result register when that FIFO is empty, until the last beat
of the tile, and then pops the queue. A range entry gives one empty beat
with last. Every beat that leaves a FIFO or bypasses it returns a credit to
its row select one cycle later. ``rd_rec_ready`` only selects between the
next states of a taken and a held beat. ``tile_done`` pulses the cycle after
the last beat of a tile is taken, and ``range_err`` when a range beat enters
the output register.

The render output valid flop is on ``core_clk``, and the rest is behind the
unit's root gate ``u_gate``, whose enable takes the port's busy and a held
beat. ``rd_rec_last`` and ``rd_rec_empty`` are masked with the valid flop.

swb_regs
~~~~~~~~

AHB-Lite slave and the register file on ``fab_clk``, and the fabric half of the
configuration and status handshakes. Error bits from snapshot changes, the
interrupt.

swb_cdc
~~~~~~~

The core half of both handshakes: it takes the committed set into a pending set
and hands it to ``swb_fig_in``; it captures a status snapshot from
``swb_status`` for the fabric side. A core-ready flag (low in core reset) is
synchronized to the fabric side.

swb_status
~~~~~~~~~~

Core counters: figures accepted, swaths binned in all partitions, records
dropped, duplicate and range requests, rejected figures and the last rejected
id, and row-by-row pieces.

swb_clk_ctrl
~~~~~~~~~~~~

Root clock gate enables for each partition, the broadcast pipeline and the
crossbar, from busy flags and outstanding credits, held 8 cycles after the last
activity, ORed with reset, and the ``swb_icg`` instances.
