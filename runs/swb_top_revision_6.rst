Revised top, fourth build: swath-end dispatch and scan_en in shift mode
=======================================================================

Two faults of the signed-off top (top-final-11) changed its RTL and its
constraints, so the top was laid out again. The build folder was empty at
the start, so the partition was rebuilt from committed files as well; its
RTL and flow mode are unchanged.

Request router at the end of a swath (commit ``e574346``)
----------------------------------------------------------

Once fewer than four requests of a parity remained, the arbitration let only
the lowest live port of that parity dispatch in a cycle. Three requests for
three partitions, presented at one edge on ports 1, 2 and 3 after port 0 had
taken the swath's first 61 tiles, took 11, 12 and 13 cycles to their first
records. The router now ranks the live heads of a parity that are in range
from the lowest port, and the head of rank k may go while at least k
requests remain. The flags that give "at least k remain" are the registered
``at_least`` comparisons picked by the pending count, as before, so the
arbitration still starts from registers. A head out of range is not counted
and holds none back.

The latency test gained two swaths of one record a tile at W 8, with the
last three requests on ports 1, 2 and 3 and on ports 1, 1 and 3. Local
Verilator builds of the bench, old and new router::

   old router   FIGURE swath_end_first_record_cycles_three_ports 13
                FIGURE swath_end_first_record_cycles_two_ports 13
                BENCH FAIL last three requests of a swath on ports 1, 2 and 3: a first record after 13 cycles, limit 11
   new router   FIGURE swath_end_first_record_cycles_three_ports 11
                FIGURE swath_end_first_record_cycles_two_ports 11
                BENCH PASS

The first sign-off bench run on the new RTL (bench-rev-2) failed its
capacity run at seed 1: a core reset that fell on a core edge read
``rd_req_ready`` high with no configuration, because the monitor read the
outputs from before the edge and the model's configuration after it. The
bench's two configuration checks now need the reset pin high (commit
``6f0433b``), and bench-rev-3 passed 16 of 16.

scan_en in shift mode (commit ``55b7e62``)
-------------------------------------------

Both SDCs held ``scan_en`` at 1 by case analysis in shift mode and at 0 in
func, so no sign-off mode had a path from it, and only the flow's own mode
bounded it. Shift mode now keeps ``test_mode`` (and, at the top, both
resets) at 1 and leaves ``scan_en`` free. Its paths to every scan flop's SE
pin and every clock gate's test pin are timed at the 10 ns period with the
40% input budget, at the top to the partitions' ``scan_en`` pins by their
timing views, and in the partition's own sign-off to its pins. Flat timing
in shift mode times the whole tree at once (``make flat-timing``).

Partition rebuilt (part-final-8, part-signoff-7)
------------------------------------------------

``make part-final NUM_CORES=12`` at commit ``55b7e62`` into an empty build
folder, 1 h 32 min from synthesis to GDS beside the bench runs. The
partition's RTL and its flow mode are those of part-final-7, and the
finishing stage gave the same counts (44 hold buffers, 5 scan enable
buffers, 0 router violations). ``signoff run signoff/swb_part.toml --record
-j 3`` (part-signoff-7): ``SIGNOFF PASS swb_part: 28 passed``, with
part-signoff-6's figures (setup +55.2 ps at SS, hold +5.7 ps at FF, skew
44.4 ps, clock slew 35.7 ps, 39,316 cells, power 31.1828 mW, IR drop
0.366%). Shift mode now times 49,290 endpoints (39,566 with ``scan_en``
held) and passes at +3,788.6 ps at SS, its worst path the ``rq_valid``
input into a clock gate. The ``scan_en`` paths alone, from the same
sessions with ``report_checks -from scan_en`` added::

   corner  setup slack   arrival    hold slack
   SS      +4,633.8 ps   5,306.3 ps   +92.7 ps
   FF      +5,055.4 ps   4,688.7 ps   +48.7 ps

Tree and global route (top-cts-25, top-grt-35)
----------------------------------------------

``make top-grt NUM_CORES=12`` at commit ``1811d6b`` on the views of
part-final-8, from synthesis (40 minutes in all). The tree put core_clk
registers at 611.0 to 700.6 ps (89.7 ps; top-cts-24 94.8 ps), and setup read
-91.3 ps after it. The global route::

   M2              610265        215366           35.29%             4 /  0 / 204
   M3             1016861        335563           33.00%             1 /  3 / 24
   M4              938881        272518           29.03%             5 /  0 / 213
   M5              902909        220049           24.37%             0 /  4 / 40
   M6             1386171        140477           10.13%             4 /  0 / 426
   M7             2061302         57175            2.77%             0 /  5 / 890
   Total          6916389       1241148           17.95%            14 / 12 / 1797

The overflow lies at the north and south ends of gap 3, as in top-grt-34
(1,661 tracks), where the detailed route cleared it before. The stage's
repair took setup from -221.2 to +1.0 ps in the flow's reading (676
endpoints to none) and inserted 16 hold buffers. Its hold table ends at
-7.5 ps on a port's ``tile_done`` register with RSZ-0064 (not every hold
check repaired within the 15 ps margin), which the finishing stage's hold
cells address. With setup met, the detailed route was started.

.. image:: swb_top_grt_35.png
