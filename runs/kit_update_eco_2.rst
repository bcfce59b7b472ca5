Kit update ECO of the signed-off partition
==========================================

Runs: ``eco-part-3`` and ``eco-part-4`` (``make eco-part NUM_CORES=8``),
``part-eco-signoff-2`` and ``part-eco-signoff-3``
(``signoff run signoff/swb_part_eco.toml --record``), and ``eco-changes-2``
(``scripts/eco_changes.py`` at the partition), on commits ``62042b4`` (third
run) and the commit that carries this record (fourth). Both start from
``part-final-6``, the partition that ``part-signoff-5`` signed off, so the
ECO now starts from a signed-off frozen database at this level.

First run
---------

The repair inserted 2 buffers on one net and 147 hold buffers, and the
route left no marker. Sign-off failed one class::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_lane.rows_lt[2]$_DFFE_PP_/SI 0.3904 ns (at most 0.32), wire5949/Y 0.3883 ns (at most 0.32)

Both pins sit on one scan link of about 50 um, which ``repair_design`` had
buffered with two ``HB1xp67`` delay cells (``wire5949`` and ``wire5950``).
The stage freed the delay cells for hold repair before any repair, so the
slew repair took them as buffers too, and a delay cell drives a long wire
slowly.

Fix
---

``eco/eco_repair.tcl`` now frees the delay cells only around
``repair_timing -hold`` and bars them again after it. The second run's
repair put two ordinary buffers on the same net and the same 147 hold
buffers.

Figures
-------

===============================  ==================  ==================  ==================
Figure                           part-signoff-5      part-eco-signoff-2  part-eco-signoff-3
                                 (frozen)            (first ECO)         (fixed ECO)
===============================  ==================  ==================  ==================
Verdict                          PASS                FAIL, electrical    PASS, 29 classes
Setup, SS (ps)                   +55.2               +45.5               +45.5
Hold, FF / SS (ps)               +5.7 / +23.8        +10.0 / +26.1       +10.0 / +26.1
Slew pins over the limit         0                   2                   0
Wire capacitance, SS (pF)        40.8                44.9                44.9
Core skew (ps)                   44.4                45.1                45.1
IR drop                          0.37%               0.37%               0.37%
Power (mW)                       31.18               31.26               31.26
Placed cells                     39,316              39,465              39,465
===============================  ==================  ==================  ==================

``eco-changes-2`` on the fourth run: 0 banned instances, 149 of 39,316
standard cells changed (0.379%, all added), macros, die, core and all 269
ports unchanged; fill and taps are counted apart.

Not run
-------

The top's ECO, ``make eco-part-abstract`` for the top's use is built but not
yet read by any top, and the partition's ECO views (``make views-eco``).
