First synthesis and placement of the partition
==============================================

Run ``part-place-1``: ``make part-place`` on the RTL of 21:25 (the storage and
front-end units as first written), 4 threads, then ``make part-early``.

Synthesis
---------

The first synthesis of ``swb_part`` came out far above the planned 27,000
cells. Most of the difference is storage in flops: the 16-entry input FIFO holds
110-bit entries, the bucket table and two drain directories hold head, tail and
count for 64 tiles, and the link table covers 112 pages.

==============================  ========  ==========
Class                           Cells     Area (um2)
==============================  ========  ==========
Flops (DFFHQNx1)                9,893     2,880
Other logic                     22,029    2,312
Buffers and inverters           8,228     463
Clock gates (ICGx1)             62        16
SRAM macros                     3         2,809
Total                           40,216    8,428
==============================  ========  ==========

The RTL of 21:49 gave 39,039 cells and 9,923 flops. By threshold voltage at
synthesis: RVT 25,885, LVT 10,480, SLVT 3,848 cells. The planned size is not
corrected by padding or cutting. The limits allow 1.5 times the locked
``cells`` setting.

Outline and placement
---------------------

At 54% of the core, 8,330 um2 of cells and macros needs 15,425 um2. At 1.6 to
1 that snaps to 1,820 sites by 582 rows, a die of 100.44 x 159.30 um with a
1.08 um ring. The plan's 88 x 141 um assumed 5,200 flops.

Placed (``3_place.odb``, ``scripts/check_floorplan.py``): core 98.28 x 157.14
um, aspect 1.599, utilization 59.1% (54.9% before the scan swap), 38,434
standard cells, 6,837 of 9,893 scan flops behind a clock gate, SLVT 5.1% of
cells.

Timing at placement
-------------------

Slow corner for setup, fast for hold, ideal clocks, 5% derate (10% on the
macros), 3% setup uncertainty, scan and clock gates in::

   === MODE func
   worst slack max 166.37
   worst slack min -12.70
   tns max 0.00
   u_append.u_read_tail[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1054.04  887.67  166.37 (MET)
   u_mem.u_pool.u_ram/wd_in[52] (fakeram_256x128)   58.00   45.30  -12.70 (VIOLATED)

The worst setup path is the same-tile append loop: ``u_lane.ap_tile`` fans out
through four buffer levels to the 64-way tail select. Hold misses sit on the
pool's write data, before any clock tree or hold repair. Mode ``shift`` had
+3.9 ns setup and -6.5 ps hold.

``signoff run signoff/swb_part.toml --early`` on this database gave SIGNOFF
PARTIAL (lock, taps, sdc, constrained and exceptions pass).

What failed
-----------

Scan stitching put 9,893 flops into 16 chains, the longest 619 flops, against
the 500 limit. The partition now has 24 chains (about 413 flops each). Cells
added by placement repair had no supply connection until
``flow/connect_supplies.tcl`` ran after detailed placement.

.. image:: swb_part_place_1.png
   :width: 250
