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
``-balance_levels`` it is 749 to 961 ps (scratch session), and that option
is now in ``CTS_ARGS``. The delay chains can only be lengthened, so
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
100 ps. Run ``top-cts-2`` is ``make top-cts`` at the committed scripts, and
the figures are on its ``4_cts.odb`` after repair::

   SPREAD_DB=build/flow/swb_top/results/asap7/swb_top/base/4_cts.odb SPREAD_CORNER=slow \
     openroad -no_init -exit -threads 4 scripts/clock_spread.tcl

=======================  ======  ===============  ===============
Group                    Sinks   Slow (ps)        Fast (ps)
=======================  ======  ===============  ===============
top, broadcast gate      672     851.5 to 870.9   517.4 to 540.2
top, crossbar gate       4,528   795.8 to 872.1   491.7 to 564.7
top, ungated             3,633   837.0 to 872.3   524.5 to 566.8
partition pins           8       576.7 to 578.1   339.1 to 340.0
partition registers      view    799.8 to 874.1   481.3 to 535.0
**whole spread**                 **78.4**         **85.6**
=======================  ======  ===============  ===============

With one trim only, repair and legalization moved crossbar registers and
leaf buffers, and the spread after repair was 116.3 ps at the slow corner
(95.7 ps fast). The POST hook therefore trims again after the setup repair
(190, 21, 1 and 1 buffers in four rounds) and repairs hold once more. Before
the trim and the trunk, the top's registers alone spread over 212 ps (stock
tree with level balancing). In ``top-cts-1`` the spread was 622 ps. The
script failed as it should on ``3_place.odb`` ("has no clock tree buffers")
and with ``SPREAD_LIMIT_PS=50`` on a trimmed tree ("spread 77.9 ps exceeds
50 ps at slow").

Hold and setup
~~~~~~~~~~~~~~

The HB delay cells are freed for the repair, as in the partition. Hold
repair fits: 2,461 buffers after the first trim and 313 after the second,
against 7,254 and then ``RSZ-0060`` in ``top-cts-1``::

   [INFO RSZ-0046] Found 7461 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2461 hold buffers.
   [INFO RSZ-0046] Found 395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 313 hold buffers.

==============================  ===========  ==================
Figure (top-cts-2)              Flow mode    Mission mode
==============================  ===========  ==================
Worst setup slack (slow)        -518.0 ps    -446.4 ps
Total negative slack            -1,106 ns    -52.9 ns
Worst hold slack (fast)         -33.2 ps     +15.0 ps
==============================  ===========  ==================

The mission-mode figures come from a separate session on the same database
with ``SIGNOFF_MODE=func`` and placement parasitics. Its failing endpoints
are the enables of the fine clock gates (``_64422_/ENA`` and its clone, then
``_64421_`` to ``_64424_`` and ``_64463_`` to ``_64465_``). A gate is clocked
ahead of its registers by the subtree below it, while its enable comes from
registers at the full latency, so the clock gating check loses that subtree
delay. In flow mode ``scan_en`` is also timed as a 1.1 ns input against the
registers' mean arrival (about 960 ps after the port), and its buffer tree to
every SE pin and to the partition gates (clocked at 578 ps) fails by up to
518 ps. That path is held still by case analysis in both sign-off modes.

The tree is deep. Every register sits about 960 ps after the port at the
slow corner (in a session with both corners and the 5% derates), because the
builder gives each of the 175 gated nets an H-tree of three or four BUFx24
levels. The next step is a shallow tree below the fine gates (one buffer
level for their 60 to 70 registers), which shortens the gating checks and
the latency that the derates act on. Listing every gated net in
``-clk_nets`` did not do that: the builder still added about 420 delay
buffers, and the registers spread from 800 to 1,044 ps.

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
- Setup fails on the fine clock gates' enables in mission mode (-446.4 ps),
  and the latency (about 960 ps at the slow corner) is too deep. Flat timing
  was not run, so the spread is this script's estimate with placement
  parasitics and the partitions' views, not sign-off's figure.
- Neither top-route nor top-final was run.
