Top placement with the crossbar's delayed pop
=============================================

Run ``top-place-2``: ``make top-place`` at 8 threads in the clean clone of run
``part-place-2``, pulled to commit f559c2d, so the top sees the partition with
24 chains and the crossbar whose partition buffers pop a cycle after the pull.
The flow's own report (``flow/swb_top/report_place.tcl``, mode func, slow
corner for setup, fast for hold)::

   core area 161453 um2, partitions 128001 um2, channels 33452 um2
   top cells 53529 (taps included), 5890 um2, 17.6% of the channels
   utilization 82.9% (cells and partitions over the core)
   worst setup slack -156.3 ps (slow), total -4510.3 ps, 207 endpoints failing
   worst hold slack -5.2 ps (fast), total -415.2 ps, 100 endpoints failing

==================  ==============  ==============
Figure              top-place-1     top-place-2
==================  ==============  ==============
Worst setup         -182.3 ps       -156.3 ps
Failing endpoints   498             207
Worst hold          -5.2 ps         -5.2 ps
==================  ==============  ==============

The worst path still runs from a port's head-of-queue register
(``u_xbar.g_port[1].part``) to a partition buffer's shift control
(``u_xbar.g_part[4].shift``). It no longer reaches the head entry, but it
crosses the die twice: the port logic sits at the east end, the buffers in the
gaps between partition columns, and the path goes out to the buffer's head,
back through the port's eight-way select and out again to the shift control.
The last repeater alone drives 30.9 fF (110 ps). The goal at placement is
-56 ps, so this is still a miss.

The next step is to register the pull at the port side and let the buffers
pop two cycles late, with the ports reading entries 0 to 2, or to keep each
partition's buffer head next to the port logic.
