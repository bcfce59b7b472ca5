Shallower top clock tree
========================

In ``top-cts-3`` every top register sat 1,020 to 1,180 ps after the clock
port at the slow corner. A trace of one crossbar register's clock path
showed about 38 cells: the builder's H-tree below a separate tree for the
clock gates, a chain of 22 ``delaybuf_*_core_clk`` (BUFx24), and another
chain of 12 under the crossbar's root gate. The builder treats every clock
gate as a macro sink and balances the registers beside it against the whole
tree below the gate::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 102 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1011 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 234 delay buffers

The fine gates then sit ahead of their registers by the tree below them,
which the gating checks on their enables lose. Below a gate of 10 registers
the builder still built two levels of BUFx24.

Runs ``top-cts-4`` to ``top-cts-6`` are scratch runs of the cts stage
(``do-cts`` with ``NUM_CORES=4``) on the placement that the flow had just
finished with the crossbar's select loop fenced in the gap between the third
and fourth partition columns. That placement is not the one of ``top-cts-3``
(``top-place-11``), so the slack figures of the two differ also by
placement. Run ``top-cts-7`` repeats ``top-cts-6`` with one change, described after
the table.

Tree structure
--------------

The PRE hook now does the following before the build:

- Wire buffers that placement put on the clock nets are taken out. This
  placement had none (``Removed 0 placement buffers``). The two BUFx6f that
  still stand at the head of every path (``wire13253``, ``wire13252``) come
  from the builder's own long-wire repair (``RSZ-0047``, ``RSZ-0048``) on
  the 164 um from the port to the tree's root, so the three in
  ``top-cts-3`` were most likely the builder's too. The database of
  ``top-place-11`` was not checked.
- Every clock gate leaves the clock net. The partitions' root gates go to
  the trunk as before.
- The broadcast and crossbar root gates keep their output nets, and the
  builder is given only those and the two clock ports (``-clk_nets``). It
  therefore sees registers only and inserts no delay buffers.
- Every other gate (169 of them) gets a small tree of its own
  (``clock_local.tcl``). Its registers are split into groups of at most 24
  within a half perimeter of 40 um, with one BUFx12f a group. A gate whose
  registers fit one group drives them itself. The gate then moves to the
  centre of what it drives, since placement had put some gates beside their
  enable logic, a channel away from their registers.

After the build, ``clock_hang.tcl`` hangs each gate back on its parent's
tree. A clock of its own on each gate's CLK pin gives the gate's insertion
delay, and the parent's tree gives each net's arrival. The target is the
latest of the parent's own registers and of every gate's earliest reach
(net arrival, 0.6 ps a um of distance, gate delay). Each gate goes on the
net within 40 um that brings its registers latest without passing the
target, at most eight gates a net. A gate with no such net is fed from its
earliest net through BUFx12f repeaters. The crossbar's 60 gates are hung
first, because they set the crossbar root gate's own delay. When a gate
hangs on a leaf net, that net's registers move behind a buffer of their
own, so that the trim can still delay them::

   [INFO FLW-0975] Took 171 clock gates off the clock nets, 760 local buffers, gates by levels below: 0 82 3 22 2 50 1 15. ...
   [INFO FLW-0977] 60 clock gates back on u_clk_ctrl.u_xbar_icg.gated_clk, target 373.3 ps from its source
   [INFO FLW-0977] 102 clock gates back on core_clk, target 735.4 ps from its source
   [INFO FLW-0978] 171 clock gates back on their trees, 34 of them through 104 repeaters.

The trim (``clock_trim.tcl``) and the partition trunk then work as before.
82 gates drive their registers directly and 15 through one buffer level.
The other 72 have registers spread over two channels, which need two or
three levels.

The runs
--------

``top-cts-4`` hung each gate by buffer levels instead of delay. The top's
registers spread from 457 to 947 ps after four trim rounds (1,822, 361, 200
and 24 trim buffers), and the run was stopped after the trunk.

``top-cts-5`` hung the gates by delay, on nets without registers only. The
first trim and the trunk met their aims (``Top registers 819.5 to 844.4 ps``,
centres 3.9 ps apart), but the top ended 250 ps after the partitions.
Legalization spreads a trim chain that was measured stacked at one point, and
a chain of 26 BUFx4f grew by about 180 ps. The second trim then raised the
whole top to the new latest register, with 868 more trim buffers, after the
partitions had been centred::

   core_clk latency at slow: 749.6 to 1071.3 ps, spread 321.7 ps (limit 100)

For ``top-cts-6`` the trim legalizes after every round, the partitions are
centred again after the second trim, and gates may hang on leaf nets with
their registers isolated. The first trim now converges on legalized chains,
and the second adds only 29 buffers::

   [INFO FLW-0958] Trim round 1: latest register at 745.9 ps, 1363 trim buffers added
   [INFO FLW-0958] Trim round 4: latest register at 734.2 ps, 53 trim buffers added
   [INFO FLW-0956] Latency centres -6.9 ps apart after 2 delay buffers

``scripts/clock_spread.tcl`` on its ``4_cts.odb``, one corner a session:

=======================  =======  ================  ================
Group (top-cts-6)        Sinks    SS (ps)           FF (ps)
=======================  =======  ================  ================
top, broadcast gate      672      660.3 to 676.7    387.0 to 425.9
top, crossbar gate       4,604    657.6 to 678.9    387.0 to 455.2
top, ungated             3,693    654.3 to 677.5    392.0 to 424.8
partition pins           8        422.6 to 424.7    251.4 to 252.9
partition registers      view     645.7 to 720.7    393.6 to 447.9
**whole spread**                  **75.0**          **68.2**
=======================  =======  ================  ================

Before and after
----------------

Mission mode is a separate session on the same database with
``SIGNOFF_MODE=func``, both corners and placement parasitics, as in the run
record *Top clock tree across the hierarchy, and the global route's
overflow*. It was not run on ``top-cts-3``.

====================================  ==================  ================  ===============  ===============
Figure                                top-cts-3           top-cts-5         top-cts-6        top-cts-7
====================================  ==================  ================  ===============  ===============
Latency at SS (all registers)         1,022.7 to 1,099.7  749.6 to 1,071.3  645.7 to 720.7   645.7 to 720.7
Latency at FF (all registers)         608.7 to 726.4      452.4 to 699.8    387.0 to 455.2   387.0 to 455.2
Spread SS / FF                        77.0 / 117.7        321.7 / 247.4     75.0 / 68.2      75.1 / 68.2
Builder clock buffers (dummy loads)   1,382 (669)         128 (99)          128 (99)         128 (99)
Builder delay buffers                 234                 0                 0                0
Local, repeater and isolation bufs    --                  760 + 191         760 + 104        760 + 104
Trim buffers                          799                 4,271             1,879            1,879
Hold buffers (two repairs)            15 (RSZ-0064)       3,345 + 482       7,190 + 202      7,190 + 200
Pins over the slew limit              73                  not counted       144              5
Worst setup, flow SDC                 -704.6              -742.2            -353.1           -352.9
Worst hold, flow SDC                  -70.3               -26.6             +15.0            +15.0
Worst setup, mission mode             not run             -341.8            -310.8           -310.8
Worst hold, mission mode              not run             -12.4             +15.0            +15.0
====================================  ==================  ================  ===============  ===============

All latencies are at the rising edge in ps, from ``clock_spread.tcl``.
Buffer counts are instance counts by name in ``4_cts.odb``.

Moving the fine gates to their registers lengthened their enable and test
nets. In ``top-cts-6`` the flow's slew check reported 144 pins over the
320 ps limit, against 73 in ``top-cts-3``. 77 of them were enable or test
pins of clock gates, up to 562.5 ps on ``_65799_/ENA``. For ``top-cts-7`` the
POST hook runs ``repair_design`` ahead of the setup repair::

   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 36 nets.

The tree is the same as in ``top-cts-6`` (the stages before repair are
identical), and the slew violators fell to five.

In ``top-cts-6`` the worst mission-mode endpoints are crossbar record
buffer entries (``u_xbar.g_part[4].entry[2][23]``, -310.8 ps) and the enable
of one fine gate (``_65799_/ENA``, -204.3 ps, against -446.4 ps for the
worst enable in ``top-cts-2``). In ``top-cts-7`` the five worst endpoints
are all crossbar entries.

What failed or is still open
----------------------------

- Hold buffers rose to 7,392. In ``top-cts-3`` the repair stopped early
  (``RSZ-0064``) with -70.3 ps left, so the counts do not compare
  directly. The trim chains sit high in the tree and make the paths of
  neighbouring registers diverge early, and the 5% derates then act on
  several hundred ps of unshared latency.
- The trim adds 1,879 BUFx4f. The latency is set by the crossbar branch
  (the root gate at the east end, 180 ps from the port through repeaters,
  and fine gates whose registers spread over two channels), and the
  ungated tree, which arrives at about 260 ps by itself, is raised to it by
  chains.
- Five pins stay over the slew limit in ``top-cts-7``. Two are the
  ``test_mode`` input and its first load (644 ps), which ``repair_design``
  leaves alone because the flow SDC holds the port by case analysis. The
  other three exceed the limit by less than 1 ps.
- The spread is this script's estimate with placement parasitics and the
  partitions' views. Flat timing with extracted parasitics, global route and
  sign-off were not run on these databases.
- Clock gate cloning, which would serve the gates with registers in two
  channels, was not tried.
- The mission-mode failures left are data paths into the crossbar's record
  buffer entries (-310.8 ps, 48.6 ns in all in ``top-cts-7``). They were not
  traced here.
