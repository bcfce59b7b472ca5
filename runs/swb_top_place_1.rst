First placement of the top
==========================

Run ``top-place-1``: ``make -f flow/top.mk top-place`` at 4 threads, with the
partition abstract written from the placed partition of run ``part-place-1``
(16 chains, no clock tree, ideal clocks inside the views).

The top's own logic synthesized to 36,796 cells (8,962 flops, 175 clock gates,
10 of them root gates), 5,096.5 um2, 9.5% SLVT. The crossbar alone is about
13,750 cells, of which 3,264 flops are the six-entry record buffers. The
specification's estimate was 14,000 cells. The locked size setting allows 1.5
times 28,000 cells, which this netlist meets.

Floorplan
---------

The die is 460.728 x 354.24 um. Channels are 11.664 um (west and east strips)
and 11.88 um (spine, north and south channels, gaps between partitions), all
under the 12 um limit. The partitions are on the track and row grid and LOCKED,
north row R0 and south row MX. ``check_power_grid`` passes on VDD and VSS.

Timing at placement
-------------------

Slow corner, ideal clocks, 5% derate, 3% uncertainty, partition views at the
slow corner:

======================  ===========  ===========
Figure                  func         flow mode
======================  ===========  ===========
Worst setup slack       -182.3 ps    -182.3 ps
Total negative slack    --           -58.6 ns
Worst hold (fast)       -5.2 ps      --
======================  ===========  ===========

The worst path is inside the record crossbar, from a port's head-of-queue
partition register ``u_xbar.g_port[1].part`` through the eight-way select of
the buffer head's port field, the match, the pull, and the per-partition OR of
the four pulls, to ``u_xbar.g_part[5].head_record``: 22 stages and a fanout-35
net, 1240 ps against 1057.7 ps required. The placer put the record buffers in
the gaps between partition columns (x 227 to 346 um) and the port logic at the
east end, so the path also crosses 100 to 200 um of wire. The fix is in the
RTL: the select and the buffer update must not share a cycle.

What is left
------------

The placed database predates the partition's move to 24 chains, so it must be
rebuilt once the partition is placed again. Synthesizing the top against a
stale abstract drops the extra scan pins without a warning. The top's own scan
swap and stitching, the clock tree and everything after it were not run.

.. image:: swb_top_place_1.png
   :width: 400
