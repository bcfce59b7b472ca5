Top clock tree across the hierarchy, and the global route's overflow
====================================================================

These runs start from a new top placement (``top-place-5``) with the partition
views written from the routed partition (``6_final.odb`` and its SPEF, one
session a corner). Its Liberty gives the partition's own tree as 223.1 to
296.0 ps at the slow corner and 142.2 to 195.0 ps at the fast one (rising
edge, clock pin 12.7 fF). These are larger than the clock-tree views that
``top-cts-1`` used (181 to 245 ps). The placement report::

   top cells 54804 (taps included), 6724 um2, 20.1% of the channels
   worst setup slack -107.6 ps (slow), total -1185.8 ps, 49 endpoints failing
   worst hold slack -20.2 ps (fast), total -820.9 ps, 76 endpoints failing

The failing setup paths are still the crossbar's one-cycle loop.

Clock tree
----------

The partitions' registers must be clocked about 260 ps after the
partitions' clock pins, so the eight root gates (``u_clk_ctrl.part_gate``)
have to sit near the root of the tree. The stock builder, however, puts
them at the end of a register leaf. We now take the gates off the clock net
before the tree is built and place each gate at its partition's clock pin.
After the tree, an H trunk of BUFx12f repeaters feeds the gates from the
clock port (``clock_trunk.tcl``). The partition pins then arrive within
2 ps of each other. Delay buffers ahead of the trunk, or ahead of the
register tree, centre the two latency ranges on each other.

The top's own registers were the larger problem. The stock builder gives
the 99 clock gates on ``core_clk`` a tree of their own. It builds an H-tree
of three to four BUFx24 levels below every gate, even for 64 sinks, and then
balances the ungated registers with a chain of 23 delay buffers. The
register latency is 680 to 962 ps at the slow corner. With
``-balance_levels`` it is 749 to 961 ps, and that option is now in
``CTS_ARGS``. The delay chains can only be lengthened, so
``clock_trim.tcl`` walks down the tree and puts trim buffers (BUFx4f) ahead
of the driver of every subtree whose latest register is early. The buffers
are placed as high in the tree as they serve. Inserted between a driver and
its loads, they took the whole net load and overshot (the latest register
rose from 961 to 1,191 ps in four rounds). Placed ahead of the driver's
input, each one drives a single input, and the rounds approach the latest
register from below::

   [INFO FLW-0958] Trim round 1: latest register at 961.7 ps, 389 trim buffers added
   [INFO FLW-0958] Trim round 2: latest register at 960.4 ps, 225 trim buffers added
   [INFO FLW-0958] Trim round 3: latest register at 960.4 ps, 86 trim buffers added
   [INFO FLW-0958] Trim round 4: latest register at 960.4 ps, 6 trim buffers added
   [INFO FLW-0956] Latency centres 3.2 ps apart after 14 delay buffers

Latency spread
~~~~~~~~~~~~~~

``scripts/clock_spread.tcl`` loads one corner, estimates placement
parasitics with the clock wires on M5, and reports the rising-edge arrival
at every ``core_clk`` register. Registers are grouped by root gate, and each
partition's registers are given as its pin arrival plus the view's clock
tree path. The script fails when the spread exceeds the specification's
100 ps. On the tree of the scratch run with the same scripts (trim and trunk
applied, before timing repair)::

   SPREAD_DB=... SPREAD_CORNER=slow openroad -no_init -exit -threads 4 scripts/clock_spread.tcl

=======================  ======  ===============  ===============
Group                    Sinks   Slow (ps)        Fast (ps)
=======================  ======  ===============  ===============
top, broadcast gate      672     840.0 to 869.9   514.6 to 536.0
top, crossbar gate       4,528   794.3 to 870.8   477.3 to 550.5
top, ungated             3,633   840.7 to 871.3   521.1 to 566.1
partition pins           8       570.3 to 571.3   335.6 to 336.4
partition registers      view    793.5 to 867.3   477.8 to 531.4
**whole spread**                 **77.9**         **88.8**
=======================  ======  ===============  ===============

Before the trim and the trunk, the top's registers alone spread over 212 ps
(stock tree with level balancing). In ``top-cts-1`` the spread was 622 ps.
The script failed as it should on ``3_place.odb`` ("has no clock tree
buffers") and with ``SPREAD_LIMIT_PS=50`` on the same tree ("spread 77.9 ps
exceeds 50 ps at slow").

Hold
~~~~

The tree is deep. Every register sits about 960 ps after the port at the
slow corner, and the 5% derates on the paths that are not shared add about
90 ps of hold pessimism between registers in different subtrees. The scan
hops (QN to SI) fail hold almost everywhere. The ``make top-cts`` run found
7,476 endpoints with hold violations after the trim. Hold repair was still
running at the end of the session (see below). The cure is a shallower
tree: the fine gates each drive 60 to 70 registers and could drive them
through one upsized gate and a single buffer level. That requires building
the gated nets with ``-clk_nets`` and balancing them with the same trim.

That ``make top-cts`` run sourced the SDC before the trim and the trunk, so
its port budgets took their reference pins from the registers before the
trim. The committed POST hook sources the SDC after them.

Global route
------------

The global route ran as a scratch session on ``top-place-5``: the stage's
layer settings (M2 at 0.5, M3 at 0.35, M4 to M7 at 0.25), 15 extra
iterations and ``-allow_congestion``, 28 minutes at 4 threads. It ended with
257,405 tracks of overflow:

=====  =========  ========  =======  ==========
Layer  Resource   Demand    Use      Overflow
=====  =========  ========  =======  ==========
M2     619,537    311,197   50.2%    111,167
M3     936,983    415,665   44.4%    60,417
M4     939,001    305,453   32.5%    55,709
M5     847,102    219,458   25.9%    17,379
M6     640,037    118,249   18.5%    11,344
M7     561,082    70,303    12.5%    1,389
=====  =========  ========  =======  ==========

.. image:: swb_top_cts_2.png
   :width: 600

The picture (``scripts/congestion_map.py`` on the gcell map that the POST
global-route hook now writes) shows horizontal layers on the left and
vertical on the right. Grey is under a partition, red is full, white
overflows. The partitions obstruct M1 to M6, so the only horizontal tracks
are in the three 12 um channels (north, spine, south). The route guides put
110,000 um of horizontal wire over the partitions, on 2,338 nets. That wire
lies mostly over partitions 1 to 3 and 5 to 7, in the rows nearest the spine,
and it converges on the east end of the spine, where the crossbar's select
fence holds the buffer heads and the port logic. Vertical overflow sits over
partitions 3 and 7 next to the spine, while M7 is 12.5% used over the die.
The demand that crosses a vertical cut near the east end is larger than the
spine's horizontal tracks, whatever the layer adjustments are, so no
adjustment was tried. The longest nets over the partitions are placement
buffers on inputs of ``u_part_7``, and the render request
(``rd_req_tile``, ``rq_tile``), status count (``st_count``) and broadcast
(``bc_fig``) buses.

What was not done
-----------------

- Global route does not converge. The crossbar hub must be spread along a
  direction with tracks. One option is a bit-sliced crossbar down the east
  strip and gap 3, where the vertical layers and M7 over the partitions
  serve, with each buffer's entries kept together there. No placement with
  such fences was run.
- The tree has not passed hold repair with a buffer count that fits, and the
  latency (960 ps at the slow corner) is too deep. Flat timing was not run.
  The spread above comes from the scratch tree before repair, with placement
  parasitics.
- Neither top-route nor top-final was run.
