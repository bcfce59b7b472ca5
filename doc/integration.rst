Swath binner integration notes
==============================

The swath binner is delivered to chip integration as one hard macro,
``swb_top``, which holds the top logic and eight placed copies of the
partition ``swb_part``. The render chip places two instances, one per
inspection channel. Each instance takes its figure stream on the west edge,
is configured over AHB-Lite, and feeds four rasterizer pipes from its four
render ports on the east edge. Port functions and the register map are in the
interface description, and the behaviour is in the specification.

Both levels pass sign-off. The partition passes (``SIGNOFF PASS`` in
part-signoff-3 to -7; part-signoff-7 on part-final-8, rebuilt from an empty
build folder), and so does the top (``SIGNOFF PASS swb_top``, top-signoff-19
on top-final-14, DRC on the windows that sign-off samples); flat timing of
the top with eight partitions passes too (flat-13). The kit update's ECO of
the top has not run on this top; its misses on earlier tops stand in the
sign-off pending list with their figures. The frozen views below were
written by ``make views-frozen`` from earlier signed-off databases (run
views-4: the top's from top-final-11, the partition's unchanged since
views-3 on part-final-7) and have not been written from top-final-14. The
ECO views are still those of views-3 (eco-top-6 and the partition's ECO),
which serve floorplanning and early chip timing only.

Hand-off views
--------------

``make views`` writes the views of both levels, for the frozen design
(``make views-frozen``) and for its kit-update ECO (``make views-eco``), into
``build/views/VARIANT/LEVEL/``. None of them is committed. Each file is
rewritten only when the content of its inputs changes. The targets take the
final databases as they stand and never build them. The frozen views need the
finished partition and top and the partition's views, and the ECO's views need
the ECO's final databases and its partition views.

====================================  ============================================================
File                                  Contents
====================================  ============================================================
``LEVEL.gds``                         final layout, the top's with the partitions' layout merged
``LEVEL.lef``                         abstract with pins, supply pins and obstructions
``LEVEL.v``                           netlist without taps, fill and decap
``LEVEL_SS.spef``, ``_TT``, ``_FF``   extracted parasitics, one extraction for each corner
``LEVEL_slow.lib``, ``_typical``,     timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
``_fast``                             FF (0.77 V, 0 C)
``LEVEL_func.sdc``, ``_shift.sdc``    constraints of mission mode and of scan shift
====================================  ============================================================

* The top's netlist instantiates ``swb_part`` eight times, so a flat netlist
  needs the partition's ``swb_part.v`` as well.
* The kit has one extraction rule set, so the three SPEFs of a level hold the
  same values. The ECO's views are extracted with the kit update's rules, which
  add 10% to the capacitance of M1 to M7.
* Each timing model is written from the routed and extracted database with
  propagated clocks, in a session of its own, at the periods of mission mode
  and with ``test_mode`` at 0. Scan ports keep their arcs. The models assume
  no input driver and hold no derate or uncertainty, and their setup and hold
  values do not depend on input slew. The top's models take the partitions
  from the partition views that the top was built with.
* Each SDC is the level's own constraint file read in that mode on the
  routed database, with the parasitics of all three corners, and written out
  with every command resolved. Its port delays refer to the register whose
  clock arrival is nearest the mean at every corner (``-reference_pin``), a pin
  inside the block.

The frozen views were read back. Each Liberty view parses in OpenSTA and each
LEF in OpenROAD, both GDS files load in KLayout, and each level's netlist
loads in OpenSTA with its SS and FF SPEFs and the SDC of each mode, with no
warning about the views. The TT SPEFs were compared with the SS ones and not
read. The ECO's views have not been written yet.

Outline and pins
----------------

The die is 460.728 um by 354.240 um, with the core 1.08 um inside each edge.
Pin positions below are those of the revised top's placed database (top-place-31);
the west pins did not move from top-final-3.
Signals route on M1 to M7 inside the block, and M8 and M9 carry its supply
grid. The LEF obstructs M1 to M8 over the whole outline and gives M9 as the
block's own supply straps, so the chip routes nothing across the block below
M9.

====================  =====  =====  ===================================================
Pins                  Edge   Layer  Position (um from the south-west corner)
====================  =====  =====  ===================================================
fig_*                 west   M4     y 155.7 to 180.7
core_clk, fab_clk,    west   M4     y 180.9 to 181.8
resets, scan_en,
test_mode
ahb_*                 west   M4     y 182.0 to 198.5
rd_req_*              east   M4     y 172.6 to 181.6
rd_rec_* port 0       east   M4     y 279.1 to 291.9
rd_rec_* port 1       east   M4     y 210.8 to 223.6
rd_rec_* port 2       east   M4     y 130.6 to 143.4
rd_rec_* port 3       east   M4     y 62.3 to 75.1
scan_in, scan_out     north  M5     chains 0 to 95 and 192 to 217, x 0.1 to 384.5
scan_in, scan_out     south  M5     chains 96 to 191, x 18.0 to 384.5
VDD, VSS              core   M9     21 straps each, 1.6 um wide on a 21.6 um pitch,
                                    y 1.071 to 353.169
====================  =====  =====  ===================================================

Every instance needs its own figure source, its own ``ahb_hsel`` in a 4 KB
window (``ahb_haddr`` is 12 bits) and its own four rasterizer pipes. Each
instance also drives an interrupt, ``ahb_irq``.

Clocks
------

=========  =============  ======================================================
Clock      Period         Source
=========  =============  ======================================================
core_clk   1.111 ns       the instance's core clock, one for each channel
fab_clk    2.5 ns         the configuration fabric's AHB clock, asynchronous to
                          ``core_clk``
both       10 ns          the tester, on the same two pins, in scan shift
=========  =============  ======================================================

* The two clocks may have any phase and ratio, and either may run slower than
  its period above. The handshakes and synchronizers between them need no
  particular ratio, and the minimum reset lengths are given in cycles of each
  clock.
* Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing
  uses 5% OCV, early and late.
* Every path between the two clocks ends on a two-flop synchronizer or is a
  bus held still while its request crosses. The SDC bounds these paths at
  1.111 ns with ``-ignore_clock_latency`` and has no hold check between the
  clocks. Chip timing must keep the two clocks asynchronous and keep these
  bounds.
* Port budgets count from the mean arrival of the clock at the block's
  registers, not from the clock pin. Flat timing of the routed top with eight
  partitions gave ``core_clk`` latencies of 607.5 to 701.3 ps at SS and
  371.2 to 454.6 ps at FF (run flat-13, top-final-14), so the chip's tree must
  put its neighbouring registers' clock near that mean, or take the
  difference from the budgets.
* The Liberty views give each clock pin its insertion delay as clock tree
  path arcs. In the frozen top's views as last written (``make
  views-frozen`` on the database of top-final-3, the second pass)
  ``core_clk`` spans 605 to 1,069 ps at SS and 389 to 837 ps at FF, and
  ``fab_clk`` 85 to 121 ps at SS. The views of top-final-8 are written
  (views-3); their clock arcs have not been read for this note.

Resets
------

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer on their own clock.

=============  ==================================================================
Reset          Minimum length and behaviour
=============  ==================================================================
core_rst_n     At least 8 ``core_clk`` and 8 ``fab_clk`` cycles with both clocks
               running. It empties both swaths and all queues, and outstanding
               render requests are never answered.
fab_rst_n      At least 8 ``core_clk`` and 8 ``fab_clk`` cycles with both clocks
               running. The registers return to their defaults, and the AHB
               slave takes transfers from the third rising ``fab_clk`` edge
               after the release.
=============  ==================================================================

* The length covers the synchronizer, the reset pipeline into the partitions,
  the handshake flags on the other clock and two spare cycles. At 900 and
  400 MHz it is at least 20 ns.
* While a reset is asserted no port accepts a transfer. After both resets,
  ``fig_tready`` and ``rd_req_ready`` rise only once software has written and
  committed a configuration.
* A core reset alone drops the requests in flight, so the rasterizer pipes of
  that instance must drop theirs too.
* The SDC bounds the paths from each reset pin at 1.111 ns and has no hold
  check on them. In ``test_mode`` the synchronizers are bypassed and the
  pins drive the resets directly.

Port timing
-----------

A budget is the part of the cycle that the chip uses outside the block. Every
port's minimum delay is 0, for hold. The SDCs assume a ``BUFx2_ASAP7_75t_R``
driving each input and 5 fF on each output.

========================  ========================================  ==========  ==========
Group                     Ports                                     Input       Output
========================  ========================================  ==========  ==========
Figure stream             ``fig_*``                                 500 ps      500 ps
Render ports              ``rd_req_*``, ``rd_rec_*``                560 ps      450 ps
AHB-Lite                  ``ahb_*`` (on ``fab_clk``)                1.25 ns     1.25 ns
Core scan and test        ``scan_en``, ``test_mode``, chains 0      444 ps      444 ps
                          to 215
Fabric scan               chains 216 and 217 (on ``fab_clk``)       1.0 ns      1.0 ns
Scan shift mode           every port, 40% of 10 ns                  4.0 ns      4.0 ns
========================  ========================================  ==========  ==========

The SDCs carry these budgets with the clocks, exceptions, derates and case
analysis of each mode. The Liberty views carry the block's own side, the
setup and hold at each input and the clock-to-output delay at each output,
with the clock's insertion delay included. A chip-level run that uses the
Liberty views has no ``-reference_pin`` inside the block, and must apply the
budgets against the clock pin plus the mean latency above.

Each output's clock-to-output arc in a Liberty view is that of the latest
path to the output, and a hold check through the view uses it too. Where an
output has an earlier path, the view reads hold better than the netlist
does: inside a partition, ``rec_data[27]`` reads 224.0 ps in the fast view
and 208.6 ps by its earliest path in flat timing (flat-12). A chip-level
hold check at the block's outputs through the views needs a margin of that
order, or flat timing with the netlist and SPEF.

The block meets its port budgets. In top-signoff-19 (top-final-14) every
output meets its budget (worst +71.0 ps, ``fig_tready``) and every input
(worst +23.7 ps, ``fig_tvalid`` into the band map's ``current_band``
registers, at SS). Hold is met at every corner (worst +2.0 ps at FF, the
``fig_tdata[116]`` input), and registers on port paths spread 39.8 ps in
clock arrival at SS.

Power and IR drop
-----------------

The block has one supply, VDD and VSS, fed at its M9 straps. Sign-off feeds
each rail at all 21 of its straps, so the chip grid must connect every one.

* Power is about 274 mW per instance at the typical corner over the
  testbench's workload: 274.2 mW in the top's sign-off, which counts each
  partition at its own sign-off's figure (top-signoff-19; 31.18 mW a
  partition, part-signoff-7), and 274.8 mW for the ECO of an earlier top
  (eco-top-signoff-3).
  Two instances take about 550 mW.
* Idle standard-cell power is 6.44% of full load (6.469 of 100.490 mW, typical
  corner, SRAMs left out), measured on top-final-14 with part-final-8
  (checks-13).

The specification's static IR drop limit of 3% per rail is shared between the
levels, since their drops add. The chip grid's drop to the straps comes on top
of these figures.

==========  ======  =============================  ===============
Level       Share   Measured, worse rail           Run
==========  ======  =============================  ===============
swb_part    0.8%    0.37%                          part-signoff-7
swb_top     2.2%    1.96%                          top-signoff-19
==========  ======  =============================  ===============

Scan and test
-------------

The block has 218 scan chains of muxed-D flops, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain ``n``. The flops have only an inverted
output, so chains invert.

=============  =========================================  ==========
Chains         Flops                                      Clock
=============  =========================================  ==========
24p to 24p+23  partition ``u_part_p`` (p = 0 to 7)        core_clk
192 to 215     top logic                                  core_clk
216, 217       top logic, fabric side                     fab_clk
=============  =========================================  ==========

=========  ==================  ===========  ==========================================
Mode       scan_en             test_mode    Conditions
=========  ==================  ===========  ==========================================
func       0                   0            mission clocks, synchronized resets
shift      1, 0 for capture    1            both clocks at 10 ns, both resets held
                                            released
=========  ==================  ===========  ==========================================

``scan_en`` is no at-speed signal. It reaches every scan flop and clock gate
test pin through a buffer tree, and timing in shift mode leaves it free, so
its change between shift and capture is timed at the 10 ns period from an
input budget of 4.0 ns. In flat timing of the final databases (flat-13: top-final-14 with
eight copies of part-final-8 and their parasitics) its latest arrival at SS
is 9.86 ns after the launching ``core_clk`` edge, at a crossbar flop's SE
pin, which leaves 370.4 ps. The tester must therefore change ``scan_en`` at
least 5.63 ns ahead of the next capture edge, counted like the port budgets
from the registers' mean clock arrival. Its earliest arrival at FF leaves
46.5 ps of hold.

The longest chain has 465 flops, within the 500 of the specification, and the
shift simulation of the routed netlists passes through every chain
(scan-top-11 on top-final-14). The four flops of the two reset synchronizers have an
asynchronous clear and no scan twin, so they are on no chain and scan
patterns cover none of their faults.

Estimates
---------

The SRAM macros (``fakeram_256x64`` and ``fakeram_256x128``) have a typical
timing view only, and the top is timed with the partitions by their abstract
views. These figures are therefore estimates:

* every setup and hold slack at SS and FF, because the SRAMs are timed from
  their typical view with twice the standard-cell derate (10%, early and late);
* the top's sign-off figures and the top's Liberty views, which take the
  partitions from their abstract Liberty views;
* the flat timing figures and the ``core_clk`` latency (flat-4), which read
  the SRAMs' typical view;
* power, in which the SRAMs count 21.8 mW of a partition's 31.1 mW
  (part-signoff-1), and the IR drop, which assumes 4 mW per ``fakeram_256x64``
  and 7 mW per ``fakeram_256x128`` as the specification does.

The port arcs of the partition's Liberty views do not pass through an SRAM,
because every partition port is registered.
