First clock tree and routing of the partition
=============================================

Run ``part-route-1``: ``make part-cts`` and ``make part-route`` at 4 threads, in
an export of commit 99e6f28. The partition RTL is the one of that commit, from
before the timing changes to the drain, append and lane units. Timing in the
flow is in flow mode, where ``scan_en`` and ``test_mode`` are free, so shift
paths get hold repair too.

Clock tree
----------

The RAM clock pins are taken off the clock net before the tree is built, and
each is joined to the nearest ungated leaf of the register tree afterwards
(14.0, 3.8 and 5.0 um away). Clock wires are estimated on M5. The builder chose
BUFx24 and put the 60 clock gates on a tree of their own::

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 60
   [INFO CTS-0102]  Path depth 3 - 3
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 3190
   [INFO CTS-0100]  Leaf buffers 164
   [INFO CTS-0102]  Path depth 4 - 5

At the slow corner the flops are clocked between 360 and 440 ps (8,354 of
9,339 between 380 and 420 ps), and the clock gates at 180 to 200 ps. The
tool's skew of 267 ps is the clock gate enable check, from a flop at 430 ps to
a gate at 196 ps. That check sets the worst setup path after the tree::

   _67232_/ENA (ICGx1_ASAP7_75t_R)      1281.52 1281.33    0.20 (MET)

Before hold repair, 8,624 endpoints were under the 15 ps margin. The worst
were the RAM write data (-71.7 ps on ``u_mem.u_bank_0.u_ram/wd_in[29]``), and
scan inputs after them. Repair took 19 minutes, inserted 2,609 buffers (+10.4%
area) and stopped short on one scan input::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2609 hold buffers.

Global route
------------

Global routing finished without overflow at the platform's layer reduction of
0.25::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              303439        116946           38.54%             0 /  0 /  0
   M3              453650        205608           45.32%             0 /  0 /  0
   M4              346554         72901           21.04%             0 /  0 /  0
   M5              364800         52277           14.33%             0 /  0 /  0
   M6              259394          4242            1.64%             0 /  0 /  0

Repair with global-route parasitics fixed 19 setup endpoints and added 514
hold buffers, which cleared the scan input left after the tree. On that
database, with both corners loaded and the SDC read per mode:

======================  ==========  ============  ==============
Figure                  Placed      Tree built    Global route
======================  ==========  ============  ==============
Setup WNS, slow (ps)    +24.6       +6.4          +0.2 (func)
Hold WNS, fast (ps)     not timed   -18.7         +13.3 (func)
Hold WNS, shift (ps)    not timed   --            +15.0
Hold buffers            0           2,609         3,123
Cells                   38,922      52,241        52,969
Utilization             58%         --            67%
======================  ==========  ============  ==============

The placed and tree-built figures are the flow's own, in flow mode. No slew,
capacitance or fanout limit was broken after global route.

Detailed route
--------------

Fill and decap cells (48,139) are placed before the router, because the decaps
carry M1 obstructions. The first pass of the router took 62 minutes and left
15,510 markers, most of them on M2::

   [INFO DRT-0199]   Number of violations = 15510.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0    798      0    185      0     67      0      5
   Metal Spacing       35      0    386      0    889      0    122      0     61
   Short                0      1   1385     43    445     20     95     10     42
   eolKeepOut           0      0   5040      0    650      0    301      0     18

The second pass was half done after 30 minutes, at 11,480 markers. The run was
still going when this record was written. We therefore have no routed database,
no GDS and no extraction from it.

M2 carries most pin access, so we give M2 and M3 more reduction in
``flow/route/fastroute.tcl`` (0.5 and 0.35, 0.25 above). Global routing of the
same tree database alone moves a quarter of the M2 demand up, still at zero
overflow:

=======  ==============  ==============
Layer    Demand at 0.25  Demand at 0.5
=======  ==============  ==============
M2       116,946         88,810
M3       205,608         177,176
M4       72,901          94,114
M5       52,277          80,530
=======  ==============  ==============

Its effect on detailed route time and markers has not been measured yet.

Sign-off
--------

``signoff run signoff/swb_part.toml`` was run by groups on this checkout. In
the function group, design, bench, coverage and mutants pass. Gate simulation
of the synthesised netlist fails in every test from seeds 1 and 3 and from all
ones::

   BENCH FAIL ahb_irq high in fabric reset (3.413 ns, core cycle 3)

Lock and size pass, and frozen, rebuilt, levels, goals and faults have nothing
to judge. Every check that reads the routed database or the GDS fails for want
of ``6_final.odb``, and record has no row yet. Each stands in
``signoff/pending``.

What was not done
-----------------

- Detailed route did not finish, so the finishing stage, the GDS, the abstract
  views and a whole sign-off run are still to come.
- Neither the new layer reduction nor the partition RTL after commit 99e6f28
  has been routed.
- Fast-corner hold with extracted parasitics, read per corner, is unmeasured.
- The picture below shows the database after global route, before detailed
  routing.

.. image:: swb_part_route.png
   :width: 250
