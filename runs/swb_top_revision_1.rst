Top revision, passes to global route
====================================

Runs: ``top-synth-7`` to ``top-synth-10`` and ``top-floorplan-29`` (failed or
probes), then ``top-grt-25`` (``make top-grt NUM_CORES=8``, synthesis
through global route in 33 minutes, with ``top-place-29`` and ``top-cts-16``
as its stages), on the integration of the record path by row, the 27 root
gates, the 218 scan bits and the top's clock by channel (commits up to
``e294d51`` with the tree stage's fix of ``1aed81f``; the band map's slot
write of ``1aed81f`` was not in this run's netlist). The partition views
are those of ``part-final-6``. Two more runs followed, ``top-grt-26`` and
``top-grt-27`` (below).

What stopped the first attempts
-------------------------------

- Synthesis failed to elaborate: the partition queue's file,
  ``swb_part_queue.sv``, matched the flows' ``rtl/swb_part*`` pattern for
  the partition's files, so the top left it out (and the partition would
  have read it). The module is now ``swb_xbar_part_queue``.
- Without any synthesis clock gate, every enabled register took a hold
  multiplexer. The top's cells grew from 5,379 um2 (top-final-3) to
  7,759 um2, and the floorplan stopped::

     [ERROR FLW-0962] Fence record_data_0 would be 56% full, over 55%

  with the row result regions at 92% and the port outputs at 69% on the
  synthesized netlist. Yosys's ``clockgate`` acts only on whole modules, so
  the top now keeps its hierarchy until after it, gates the modules whose
  enables come from registers (record data, row results, partition queues,
  the row FIFOs' places, now a module of their own, and the router), and
  flattens after. That gave 6,818 um2 and 157 gates, 27 of them root gates.
  The ports' selects in front of the row result registers are fenced with
  the row select, as the specification places them, which took the row
  result regions to 35%.
- The tree stage stopped on ``CTS-0056``: the builder's ``-clk_nets`` list
  carried list quoting around names with brackets. The names are now joined
  as the database spells them.

Figures
-------

==============================  ===================  ===================
Figure                          top-grt-24 (second   top-grt-25
                                pass, top-final-3)   (revision)
==============================  ===================  ===================
Top cells, synthesized          39,128 (5,379 um2)   49,523 (6,818 um2)
Clock gates at the top          179                  157 (27 root)
Top flops                       9,202                11,235
Setup at placement (flow)       -355.5 ps            -471.5 ps
Setup after the tree (flow)     -216.9 ps            -0.4 ps
Hold after the tree (flow)      +14.9 ps             +14.5 ps
Hold buffers after the tree     352                  39
Global route overflow           24,013 tracks        3,979 tracks
Of it on M7                     14,800               2,214
==============================  ===================  ===================

The placement's worst path ran from the band map's full flag through the
first-beat handshake into the enable of every slot's map register (316
flops), 1,520 ps with 20 buffers. The repair after the tree closed it, and
the band map now writes the slot one edge later, so that the handshake
drives only a stage register.

The clock: the balanced trunk brings every partition clock pin to 378.5 to
380.8 ps at SS on placement parasitics, and the partitions' registers lie
at 614.8 to 678.2 ps. The top's registers lie at 575.5 to 715.2 ps, a spread
of 139.7 ps, most of it inside the crossbar rows' column 3 segments (575.5
to 711.6 ps), where the synthesis gates' own trees sit below the root gate.
Core skew across the hierarchy is therefore not within 100 ps yet, and the
segment delays have not been set on routed parasitics.

Congestion
----------

.. image:: swb_top_grt_25.png

The overflow left is in two places. About 2,400 tracks lie at gap 2's
crossing of the spine (x 200 to 280 um, y 120 to 200 um), mostly vertical
M3, M5 and M7 in gap 2 south of the spine: 934 nets cross y 163 to 171 um
there, nearly all of the router's and the band map's own logic, whose
regions are 9.9 um wide and up to 160 um tall. This is the kept traffic of
the specification's open item on the spine over the third column. About
1,050 tracks lie at the north and south ends of gap 3 (x 320 to 360 um),
where three partitions' record buses turn into the gap for the record data
of the third partition and the partition queues. The channels over the
third and fourth columns, which carried 14,800 tracks of M7 overflow in the
second pass, are clear.

.. image:: swb_top_place_29.png

Second and third runs
---------------------

``top-grt-26`` (commit ``a8989dd``: 13 outstanding requests a port, the
band map's slot write one edge later) kept the route about where it was,
3,958 tracks of overflow, but lost the tree stage: its first repair after
the tree fixed setup and hold together, before the taps were measured again,
and put 6,241 delay cells on scan links (``RSZ-0032``), after which setup
stood at -309.2 ps (``top-cts-17``). Top-grt-25 had met the same 6,773 hold
checks there and inserted 12 buffers before giving up (``RSZ-0064``), and
its second round, after the taps, found 25. The stage now repairs setup
first and hold only after the second tap round. Its placement
(``top-place-30``) also showed the render outputs timed from the
synchronized reset, a die-wide net: ``rd_rec_valid[2]`` at -800.2 ps and
``rd_req_ready`` at -765.6 ps. ``rd_rec_valid`` now comes straight from its
flop, which the reset clears at the first edge. ``rd_req_ready`` keeps its
reset term, since the interface holds it low from the moment the reset
asserts, and the bench's ready check fails without it.

``top-grt-27`` (commit ``698b392``: ``rd_rec_valid`` from its flop, the stage repairing setup
first, 10 threads) placed at -858.1 ps, now led by ``rd_req_ready`` from
the same reset (-858.1 ps) and the port registers' request enables behind
it (-634.0 ps, ``top-place-31``); the request accept no longer takes the
reset term since commit ``43721b7``, which no layout run has used yet. Its
tree (``top-cts-18``) added 156 delay buffers at the taps, and hold repair
after the second tap round still met 6,914 failing hold checks and put
6,201 delay cells on them, the worst a scan input of a broadcast stage
register in the spine (-276.2 ps before repair), leaving setup at
-439.3 ps and hold at +14.8 ps. So the hold cells of top-cts-17 were not
an effect of the repair order. Top-cts-16 had the same number of failing
hold checks before its first repair, but its second round found 25; the
cause of the difference between the runs has not been found. Of the loads
behind top-cts-18's hold cells, 5,261 are scan inputs (``SI``), 206 data
inputs and the rest logic, spread over the record data (1,825), the port
outputs (1,590), the router, the figure input and the band map: the top's
chains are stitched by location at placement and link flops of different
clock segments and local gates. The partition cured the same fault by
restitching its chains in clock tree order after the tree; the top has not
had that yet. The top's
registers lie at 575.4 to 716.4 ps and the partitions' at 614.9 to
679.0 ps. Its global route left 4,241 tracks of overflow (M7 2,342), in
the same two places as top-grt-25's.

Not run
-------

Timing at global route, detailed route, extraction, flat timing, sign-off
and the project's checks on this top. Detailed routing waits for zero
overflow.
