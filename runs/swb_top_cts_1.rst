First top clock tree and global route
=====================================

These runs take the top past placement for the first time, with the
partition abstract written from the partition's clock-tree database (the
current RTL, 24 chains), so that the views carry the partition's insertion
delay. Its Liberty gives a clock pin of 4.5 fF and a clock tree path of 181 to
245 ps at the slow corner (108 to 135 ps at the fast one). The views from the
placed partition had given a clock pin of 1,613 fF and no insertion delay,
with which the tree builder inserted 5,135 delay buffers, so that run was
stopped.

Placement with these views
--------------------------

``make top-place`` with the views of the partition's clock tree (run
``top-place-4``, commit 35dd42a)::

   top cells 54823 (taps included), 6723 um2, 20.1% of the channels
   worst setup slack -88.1 ps (slow), total -3632.1 ps, 123 endpoints failing
   worst hold slack -16.5 ps (fast), total -618.7 ps, 66 endpoints failing

The new views changed the synthesized netlist, and with it the packing of
the record buffers: five buffers now hold one entry to a word and three two
to a word. The fence had taken word ``entry[0]`` as the two heads, so in five
buffers one head was left out (-85.6 ps, 75 endpoints, commit 995503c). The
heads are now found as the entries that the rest of the crossbar reads,
1,120 bits. The failing paths are still the one-cycle loop of the crossbar,
from a buffer's ``filled`` or ``pop_pending`` through the port's select and
pull to the port queue's pop (``u_xbar.g_port[1].body_read[3]``, -88.1 ps).
With the views of the placed partition the same loop gave -20 ps
(``top-place-3``), so the figure moves by about 60 ps with the netlist. The
fences alone do not hold the loop under the goal of -56 ps.

Clock tree
----------

``make top-cts`` builds the tree with the stock builder (clustering on,
clock nets repaired) and repairs timing in the POST hook with the SDC read
again and clocks propagated. On the placement of commit 995503c::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 106 sinks.
   [WARNING CTS-0041] Net "u_clk_ctrl.part_gate\[3\].u_icg.gated_clk" has 1 sinks. Skipping...
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 256 delay buffers
   [INFO RSZ-0032] Inserted 7254 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The builder puts the 175 clock gates on a tree of their own and balances the
trees below them with chains of up to 20 delay buffers (BUFx24, 26 ps each).
The result is far from balanced:

======================================  ====================
Figure (slow corner, flow mode)         Value
======================================  ====================
core_clk register latency after tree    372 to 994 ps
core_clk skew after tree                622 ps
Partition clock pin arrival             621 to 662 ps
Partition flops (pin and tree path)     about 845 to 905 ps
Worst setup slack after repair          -425.7 ps
Total negative slack after repair       -1,162 ns
Worst hold slack after repair (fast)    -170.6 ps
======================================  ====================

On the placement of ``top-place-4`` the same tree (242 delay buffers) left
7,393 hold violations, and hold repair stopped at its buffer limit
(``RSZ-0060 Max buffer count reached`` after 11,436 buffers), so the stage
failed. ``-delay_buffer_derate 0`` inserted the same 242 buffers, since these
come from the balancing below the clock gates and not from the partitions'
insertion delay.

The tree needs its own trunk: the eight partition gates placed beside their
partitions' clock pins (the builder skips their one-sink nets, and the
gates sit 3 to 132 um away), the crossbar and broadcast gates at their
groups, and a balanced trunk to the gates, built with ``-clk_nets`` below it.
The top's flops must then sit at the partition pin arrival plus the
partition's tree path.

Global route
------------

The global route ran outside the make stages, on the tree of commit 995503c,
with the timing repair skipped (``SKIP_INCREMENTAL_REPAIR=1``) and
``-allow_congestion`` added, so that the channel report runs whatever the
overflow::

   [INFO GRT-0053] Routing resources analysis:
   M2         Horizontal    1297853        619235          52.29%
   M6         Horizontal     937924        640037          31.76%
   M7         Vertical       828364        561082          32.27%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The router did not converge. After 95 iterations in four rounds (75 minutes
at 6 threads, the clock trunks' non-default rules dropped on the way) it
still reported overflow, and it was stopped, so the channel report at the
end of the stage never ran. Its congestion report keeps the first 20,000
overflowing gcells, with 46,360 tracks of overflow in all. Grouped by where
the gcell lies (round four, fifth iteration):

==================  ================  ===========  ==========
Where               Direction         gcells       overflow
==================  ================  ===========  ==========
over partitions     horizontal        8,642        18,490
over partitions     vertical          8,547        16,975
spine               horizontal        1,319        5,503
east strip          vertical          1,430        5,194
gap 3               both              32           134
gaps 1 and 2        both              19           48
south channel       vertical          3            3
==================  ================  ===========  ==========

The spine and the east strip are over capacity, and the excess spills over
the partitions, where the abstract leaves only M7. Traced back through
buffers to their drivers, the nets in the gcells over the partitions are
mostly the crossbar's record traffic: the buffer entries' outputs (6,068
gcell crossings, the tail entries shifting into the heads) and the partitions'
``rec_data`` (about 6,700, most from partitions 3, 4 and 7). The free tail
entries settled in the gap west of partitions 3 and 7 and at the east
corners, away from their heads in the spine, so each buffer became two wide
buses across the partitions. The next floorplan keeps every entry of a buffer
together, with the records running in the outer channels to the east end as
the plan has them, before the router is run again.

What was not checked
--------------------

- Slack after the tree is with placement parasitics, in the flow's mode
  (``scan_en`` free). The shift and mission modes were not timed apart.
- No detailed route, fill or final report ran. The top's detailed route
  waits for the routed partition's abstract.
- The partition views come from its clock-tree database, whose latency was
  40 ps above the routed block's in an earlier design.
