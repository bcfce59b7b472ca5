Partition placement on the current RTL
======================================

Run ``part-place-2``: ``bash .ci/run`` in a clean clone of commit 81f7668,
then ``flow/report_place.tcl`` on its ``3_place.odb`` (slow corner for setup,
fast for hold, placement parasitics, ideal clocks, 5% derate, 3% uncertainty).
The RTL has the drain lookup register, the trimmed append loop, the lane in
carry-save form, the credit refund and 24 scan chains.

::

   PASS  utilization: 57.5% of 15444 um2, target 54% (-4/+8)
   PASS  aspect: 1.599 height to width, target 1.6 (+-0.05)
   PASS  chains stitched: 24 chains hold 9662 of 9662 scan flops
   PASS  chain length: longest 403, limit 500
   === MODE func
   worst slack max 235.87
   worst slack min -15.25
   u_drain.look_single$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1048.99  813.12  235.87 (MET)
   === MODE shift
   worst slack max 3995.05
   worst slack min -0.01

=================  ==============  ==============
Figure             part-place-1    part-place-2
=================  ==============  ==============
Setup, func        +166.4 ps       +235.9 ps
Setup, flow mode   +73.0 ps        +72.1 ps
Hold, fast         -12.7 ps        -15.3 ps
Utilization        59.1%           57.5%
Longest chain      619             403
=================  ==============  ==============

The flow mode leaves ``scan_en`` free, so its worst paths are the scan enables
of the append unit's tail table. Hold is still before any tree or hold repair.
The whole CI script took 37 minutes on this machine: 10 minutes of mutants,
about 15 of partition synthesis and placement, and the early sign-off runs.
Its one failure was the top's design check, which wanted ``swb_part`` in the
design's macro list (fixed in caa98da).
