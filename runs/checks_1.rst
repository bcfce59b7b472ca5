First run of the target checks
==============================

Run ``checks-1``: ``make checks NUM_CORES=2`` with ``CHECK_PART_DB`` set to the
partition after global route from the build of commit 872431e, ``CHECK_TOP_DB``
to the top database of run ``top-place-2`` and ``CHECK_PART_LIB`` to the
typical partition view that the top was placed with. No final database exists
yet, so these are the figures of the method on the nearest databases, with
parasitics estimated from placement at both levels and no clock tree at the
top.

==========================  ==================================================  ========
Check                       Figure                                              Verdict
==========================  ==================================================  ========
SLVT share                  4.15% partition, 4.03% top, 4.14% overall           pass
Partition utilization       64.7% of 15,444 um2 (54%, -4/+8)                    fail
Partition aspect            1.586 die, 1.599 core (1.6 +-0.05)                  pass
Top channels                22 gaps, 11.664 to 11.880 um                        pass
Partition chains            24, longest 403 flops                               pass
Top chains                  22 own chains not stitched, 9,062 flops unscanned   fail
Synchronizer first stages   7 of 7 found, none ends a chain                     pass
Idle share                  3.70% (3.746 of 101.340 mW)                         pass
==========================  ==================================================  ========

While the run went on, the build of 872431e reached its final partition
database. Its netlist, taps, fill and decap aside, equals the one after global
route, so the same dumps serve it. On that database (``make check-idle-power``
with ``CHECK_PART_DB`` set to it and ``-o build/power/swb_part.v``, so that
the equal netlist did not rebuild the simulation) the partition is extracted,
and its full load
falls from 85.430 to 77.500 mW, which gives an idle share of 4.01% (3.746 of
93.410 mW). The SLVT share, utilization and chains are the same there. Taps, fill
and decap make 184,924 of its 229,805 cells, and with them its SLVT share is
4.48%.

Utilization
-----------

The partition read 57.4% when placed and 64.7% after global route. The growth
is buffers, nearly all of them from hold repair after the tree::

   PASS  utilization: 57.4% of 15444 um2 (macros 2809, buffers 152, other cells 5908 um2)
   FAIL  utilization: 64.7% of 15444 um2 (macros 2809, buffers 1235, other cells 5954 um2)

The check holds the final database to the same band as the placed one. Fewer
hold buffers, or a floorplan sized for them, would bring it back.

Idle power
----------

The partition and top netlists ran in the top bench (``+test=idle`` and
``+test=workload``). Both runs passed on the netlists, with in_rate_pct 100,
out_rate_pct 100 and 1,966 cycles, as on the RTL. The loaded window of the
workload was 124.921 to 2,082.041 ns, the idle window 423.037 to 2,647.037 ns.
Every pin of both levels was annotated from the dumps.

==============================  ==========  ==============  ========
Standard cells (typical)        Idle (mW)   Full load (mW)  Share
==============================  ==========  ==============  ========
swb_part, 8 copies              0.618       85.430          0.72%
swb_top                         3.128       15.910          19.66%
Whole design                    3.746       101.340         3.70%
==============================  ==========  ==============  ========

The top's idle power is its ungated registers on ``core_clk``. The partitions
are down to leakage, because all root gates are closed in the idle window.

OpenSTA gives every pin of a clock network the activity of its SDC clock,
whatever the activity file says (``set_power_activity`` on a flop's clock pin
changed nothing either). With the design SDC, copy 0 of the partition read as
if its gated clock were running. The report script therefore defines the clocks
only for the reader and removes them before the report:

==========================  ==============  ==============
Partition copy 0 (mW)       SDC clocks      Clocks removed
==========================  ==============  ==============
Idle window                 7.61            0.077
Loaded window               10.73           10.71
==========================  ==============  ==============

The loaded figures agree within 0.2%, so only the stopped clock changed.

A first simulation used the partition of run ``part-route-1``, whose RTL comes
from before the credit refund at the top. The workload run failed on the
netlists::

   BENCH FAIL workload segment 0, STATUS.IDLE clear after the traffic (2563.713 ns, core cycle 2306)

That partition returned a FIFO credit for a beat that the top had already
refunded, so the top's credit count overran and the partition gates never
closed. The current partition cured it.

Verilator had not finished elaborating the kit's own cell models (UDP tables)
for both levels after 36 minutes, so the bench runs on models that
``flow/power/cell_models.py`` makes from the Liberty files. The netlist build
then took about an hour at 2 threads, most of it compiling the trace code.

Not checked
-----------

* The final top database, and parasitics extracted at the top.
* Leakage at the slow corner, where the idle share would be higher.
* The other eight bench runs on these netlists. With the partition of
  ``part-route-1`` the latency and regs runs failed in the same way as the
  workload.
