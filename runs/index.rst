Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner for setup and the fast corner for hold, in ps. Area is the
standard-cell and macro area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-place-1
     - swb_part
     - placement
     - +166
     - 0
     - -12.7
     - --
     - --
     - 8,428 (synthesis)
     - `swb_part_place_1.rst`
   * - top-place-1
     - swb_top
     - placement
     - -182
     - -58,600 (flow mode)
     - -5.2
     - --
     - --
     - 5,097 (top cells, synthesis)
     - `swb_top_place_1.rst`
   * - part-place-2
     - swb_part
     - placement
     - +236 (func), +72 (flow)
     - 0
     - -15.3
     - --
     - --
     - 57.5% of 15,444
     - `swb_part_place_2.rst`
   * - top-place-2
     - swb_top
     - placement
     - -156
     - -4,510
     - -5.2
     - --
     - --
     - 5,890 (top cells)
     - `swb_top_place_2.rst`
   * - top-place-3
     - swb_top (scan, crossbar fences)
     - placement
     - -26.7
     - -84.6
     - -0.3
     - --
     - --
     - 6,679 (top cells)
     - `swb_top_place_3.rst`
   * - top-place-4
     - swb_top (partition clock-tree views)
     - placement
     - -88.1
     - -3,632
     - -16.5
     - --
     - --
     - 6,723 (top cells)
     - `swb_top_cts_1.rst`
   * - top-cts-1
     - swb_top
     - clock tree (stock builder, 622 ps skew)
     - -425.7
     - -1,162,000 (flow mode)
     - -170.6
     - --
     - --
     - --
     - `swb_top_cts_1.rst`
   * - top-grt-1
     - swb_top
     - global route stopped unconverged after 95 iterations
     - --
     - --
     - --
     - 46,360 tracks in the first 20,000 gcells
     - --
     - --
     - `swb_top_cts_1.rst`
   * - top-place-5
     - swb_top (routed partition views)
     - placement
     - -107.6
     - -1,186
     - -20.2
     - --
     - --
     - 6,724 (top cells)
     - `swb_top_cts_2.rst`
   * - top-place-6
     - swb_top (f1a7746, crossbar loop registered)
     - placement
     - -120.3
     - -1,483
     - -20.0
     - --
     - --
     - 6,782 (top cells)
     - `swb_top_place_6.rst`
   * - top-place-7
     - swb_top (f1a7746, router fenced east)
     - placement
     - -137.0
     - -10,610
     - -19.6
     - --
     - --
     - 6,866 (top cells)
     - `swb_top_place_6.rst`
   * - top-place-8
     - swb_top (c9cd747, router fenced east)
     - placement
     - -182.9
     - -21,056
     - -17.4
     - --
     - --
     - 6,916 (top cells)
     - `swb_top_place_6.rst`
   * - top-place-9
     - swb_top (c9cd747, router port register)
     - placement
     - -80.7
     - -743
     - -20.3
     - --
     - --
     - 6,839 (top cells)
     - `swb_top_place_6.rst`
   * - top-place-10
     - swb_top (c9cd747, router fenced west)
     - placement
     - -434.7
     - -51,812
     - -20.2
     - --
     - --
     - 6,857 (top cells)
     - `swb_top_place_6.rst`
   * - top-place-11
     - swb_top (b76acdc, as top-place-9)
     - placement
     - -80.7
     - -743
     - -20.3
     - --
     - --
     - 6,839 (top cells)
     - `swb_top_place_6.rst`
   * - top-cts-3
     - swb_top (b76acdc, top-place-11)
     - clock tree with trunk and trim (spread 77.0 ps slow, 117.7 ps fast)
     - -704.6 (flow)
     - --
     - -70.3 (flow)
     - --
     - --
     - --
     - `swb_top_place_6.rst`
   * - top-cts-4
     - swb_top (placement with the select loop in the third gap, scratch)
     - clock tree, gates hung by levels; stopped after the trunk (top registers 457 to 947 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_cts_4.rst`
   * - top-cts-5
     - swb_top (as top-cts-4)
     - clock tree, gates hung by delay (spread 321.7 ps slow, 247.4 ps fast)
     - -742.2 (flow), -341.8 (func)
     - -1,515,000 (flow)
     - -26.6 (flow), -12.4 (func)
     - --
     - --
     - --
     - `swb_top_cts_4.rst`
   * - top-cts-6
     - swb_top (as top-cts-4)
     - clock tree, trim legalized, partitions centred twice (646 to 721 ps slow, spread 75.0 ps slow, 68.2 ps fast; 7,392 hold buffers)
     - -353.1 (flow), -310.8 (func)
     - -817,600 (flow)
     - +15.0 (flow), +15.0 (func)
     - --
     - --
     - --
     - `swb_top_cts_4.rst`
   * - top-cts-7
     - swb_top (as top-cts-4)
     - top-cts-6 with repair_design after the tree (spread 75.1 ps slow, 68.2 ps fast; 5 slew violators)
     - -352.9 (flow), -310.8 (func)
     - -897,400 (flow)
     - +15.0 (flow), +15.0 (func)
     - --
     - --
     - --
     - `swb_top_cts_4.rst`
   * - top-cts-2
     - swb_top
     - clock tree with trunk and trim (spread 78.4 ps slow, 85.6 ps fast; 2,774 hold buffers)
     - -518.0 (flow), -446.4 (func)
     - -1,106,000 (flow)
     - -33.2 (flow), +15.0 (func)
     - --
     - --
     - --
     - `swb_top_cts_2.rst`
   * - top-grt-2
     - swb_top (top-place-5, scratch session)
     - global route with congestion, 15 extra iterations
     - --
     - --
     - --
     - 257,405 tracks (M2 111,167, M3 60,417, M4 55,709)
     - --
     - --
     - `swb_top_cts_2.rst`
   * - top-place-12
     - swb_top (f03a3ba and the gap-column fence)
     - placement
     - -162.3
     - -3,224
     - -16.6
     - --
     - --
     - 6,786 (top cells)
     - `swb_top_grt_1.rst`
   * - top-cts-8
     - swb_top (top-place-12)
     - clock tree of top-cts-3 (latest register 1,088.7 ps; 8,779 hold buffers)
     - -707.8 (flow)
     - --
     - +9.9 (flow)
     - --
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-grt-3
     - swb_top (top-cts-8)
     - global route, stopped at extra iteration 15 of 30
     - --
     - --
     - --
     - at least 16,222 H and 20,321 V (capped report)
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-place-13
     - swb_top (85d111d, crossbar slices)
     - placement
     - -121.0
     - -16,955
     - -20.0
     - --
     - --
     - 6,853 (top cells)
     - `swb_top_grt_1.rst`
   * - top-cts-9
     - swb_top (top-place-13)
     - clock tree of top-cts-3 (latest register 850.4 ps; 1,989 hold buffers)
     - -453.2 (flow)
     - --
     - +12.6 (flow)
     - --
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-grt-4
     - swb_top (top-cts-9)
     - global route, stopped at extra iteration 25 of 30
     - --
     - --
     - --
     - at least 89,824 H and 44,383 V (capped report)
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-place-14
     - swb_top (164c443, control in the gap)
     - placement
     - -482.6
     - -250,983
     - -20.3
     - --
     - --
     - 7,087 (top cells)
     - `swb_top_grt_1.rst`
   * - top-cts-10
     - swb_top (top-place-14)
     - clock tree of top-cts-3 (latest register 917.9 ps; 9,493 hold buffers)
     - -535.7 (flow)
     - --
     - +14.5 (flow)
     - --
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-grt-5
     - swb_top (top-cts-10)
     - global route, stopped after extra iteration 25 of 30
     - --
     - --
     - --
     - at least 45,998 H and 23,342 V (capped report)
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-place-15
     - swb_top (3a58c63, input stage, band map and router fenced)
     - placement
     - -826.2
     - -856,761
     - -25.1
     - --
     - --
     - 7,570 (top cells)
     - `swb_top_grt_1.rst`
   * - top-cts-11
     - swb_top (789c3be, top-place-15)
     - shallower tree of swb_top_cts_4.rst (top registers 927 to 996 ps; 2,094 hold buffers)
     - -746.7 (flow)
     - --
     - -48.5 (flow)
     - --
     - --
     - --
     - `swb_top_grt_1.rst`
   * - top-grt-6
     - swb_top (top-cts-11)
     - global route, report at extra iteration 5 of 30, still running at the record
     - --
     - --
     - --
     - at least 14,914 H and 13,649 V (capped report)
     - --
     - --
     - `swb_top_grt_1.rst`
   * - cov-top-1
     - swb_top (f03a3ba)
     - bench and coverage (``signoff run signoff/swb_top.toml --only lock,design,bench,coverage -j 2``, 4.5 min): 99.6% of lines, 99.2% of branches
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - part-route-1
     - swb_part (RTL of 99e6f28)
     - global route; detailed route stopped unfinished
     - +0.2
     - --
     - +13.3
     - 0
     - 15,510 markers after the first pass
     - 67% utilization
     - `swb_part_first_route.rst`
   * - part-route-2
     - swb_part (RTL of 872431e)
     - clock tree; stopped in hold repair (RSZ-0060)
     - +186 (placed)
     - 0
     - -39.9 after 8,037 buffers
     - --
     - --
     - 58% placed
     - `swb_part_route_2.rst`
   * - part-route-3
     - swb_part (RTL of 872431e)
     - routed, finished, GDS
     - +124.4 (signed off)
     - 0
     - -21.9 (SS), -7.5 (FF)
     - 0
     - 1 router marker
     - 65.2% routed
     - `swb_part_route_2.rst`
   * - part-signoff-1
     - swb_part, database of part-route-3
     - full sign-off run
     - +124.4
     - 0
     - -21.9
     - 0
     - 1 router marker, kit deck clean
     - 7,189 (cells), 65.2%
     - `swb_part_route_2.rst`
   * - part-final-1
     - swb_part, database of part-route-3
     - finishing repair; router stopped by hand in its third pass
     - --
     - --
     - +5.3 (session, before routing)
     - --
     - 557 markers after the second pass
     - --
     - `swb_part_final_1.rst`
   * - part-final-2
     - swb_part, database of part-route-3
     - finishing repair; router stopped with DRT-1231 in its third pass
     - --
     - --
     - +5.3 (session, before routing)
     - --
     - 2 markers after the second pass
     - --
     - `swb_part_final_1.rst`
   * - part-final-4
     - swb_part (332b95b, finishing repair)
     - finished database and GDS
     - --
     - --
     - --
     - --
     - 4 router markers on 2 nets
     - --
     - `swb_part_final_1.rst`
   * - part-signoff-2
     - swb_part (part-final-4)
     - sign-off: 23 passed, routing open, three stale pending rows
     - +124.6
     - --
     - +6.1
     - --
     - 4 router markers
     - --
     - `swb_part_final_1.rst`
   * - part-route-4
     - swb_part (559d2dc, banks 2.16 um apart)
     - placed, tree, routed
     - +69.9 placed, +0.5 after the tree (flow)
     - 0
     - -14.5 placed, +9.8 after the tree (flow)
     - 0
     - 0 router markers
     - 65% routed (10,061)
     - `swb_part_final_2.rst`
   * - part-final-5
     - swb_part (559d2dc, part-route-4)
     - finished database and GDS
     - +16.5 (flow)
     - 0
     - +5.0 (FF)
     - --
     - 0 router markers
     - --
     - `swb_part_final_2.rst`
   * - part-signoff-3
     - swb_part (part-final-5)
     - SIGNOFF PASS, 26 checks passed
     - +64.7
     - --
     - +5.0
     - --
     - 0 router markers, kit deck clean
     - 7,190 (cells), 65.2%
     - `swb_part_final_2.rst`
   * - part-signoff-4
     - swb_part (rebuilt from 21a9d7c into an empty build folder, 8 threads)
     - SIGNOFF PASS, 27 checks passed, every figure as part-signoff-3
     - +64.7
     - --
     - +5.0
     - --
     - 0 router markers
     - 7,190 (cells), 65.2%
     - `swb_top_grt_2.rst`
   * - part-cts-6
     - swb_part (f63b83a, chains in clock tree order, 6 threads)
     - synthesis to clock tree
     - +183.1 placed, +26.0 after the tree (flow)
     - 0
     - +9.6 after the tree (flow), 1,071 delay cells
     - --
     - --
     - 6,599 (cells), 60.9% by the earlier measure
     - `swb_part_scan_order.rst`
   * - part-final-6
     - swb_part (f63b83a, part-cts-6)
     - routed, finished, GDS
     - +54.7 (flow)
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers
     - 6,618 (cells); 54.1% by the specification's rule (61.0% by the earlier measure)
     - `swb_part_scan_order.rst`
   * - part-signoff-5
     - swb_part (part-final-6)
     - SIGNOFF PASS, 28 checks passed
     - +55.2
     - --
     - +5.7 (FF), +23.8 (SS)
     - --
     - 0
     - 6,618 (cells); 54.1%
     - `swb_part_scan_order.rst`
   * - top-place-16
     - swb_top (21a9d7c, partition tree views)
     - placement; probe top-grt-7 (placement alone, 10 extra iterations)
     - --
     - --
     - --
     - 157,980
     - --
     - --
     - `swb_top_grt_2.rst`
   * - top-place-17
     - swb_top (placer buffers dropped, band map and router in one gap fence)
     - placement; probe top-grt-8
     - -365.8
     - -133,864
     - -22.3
     - 69,247
     - --
     - 7,598 (top cells)
     - `swb_top_grt_2.rst`
   * - top-place-18
     - swb_top (band map above, router below the spine)
     - placement; probe top-grt-9
     - -384.1
     - -124,466
     - -22.8
     - 66,152
     - --
     - 7,576 (top cells)
     - `swb_top_grt_2.rst`
   * - top-place-19
     - swb_top (fences off the spine crossing, request pins at the spine)
     - placement; probe top-grt-10
     - -368.4
     - -135,094
     - -22.6
     - 59,459
     - --
     - 7,601 (top cells)
     - `swb_top_grt_2.rst`
   * - top-place-20, -21
     - swb_top (top-place-19 legalized again, buffers over partitions moved to channels)
     - legalization; probes top-grt-11 and -12
     - --
     - --
     - --
     - 53,449 (nearer channel), 43,309 (toward the source)
     - --
     - --
     - `swb_top_grt_2.rst`
   * - top-place-22
     - swb_top (d8ce4b3 with channel_cells.tcl of the next commit, finished partition's views)
     - placement; probe top-grt-13
     - -398.8
     - -161,948
     - -28.2
     - 43,404
     - --
     - 7,597 (top cells)
     - `swb_top_grt_2.rst`
   * - top-place-23
     - swb_top (TOP_LOGIC_FENCES = channels)
     - placement; probe top-grt-14
     - -476.7
     - -198,103
     - -28.1
     - 36,142
     - --
     - 7,890 (top cells)
     - `swb_top_grt_2.rst`
   * - top-place-24
     - swb_top (as 23, XBAR_CONTROL_UTILIZATION = 35, loads' columns; not kept)
     - placement; probe top-grt-15
     - -755.1
     - -573,779
     - -27.9
     - 35,683
     - --
     - 7,891 (top cells)
     - `swb_top_grt_2.rst`
   * - top-cts-12
     - swb_top (6320c10, top-place-22)
     - tree (top registers 1,062.5 to 1,147.0 ps; about 7,900 trim, 3,804 local and 1,626 hold buffers)
     - -776.7 (flow)
     - -3,447,453 (flow)
     - -90.3 (flow)
     - --
     - --
     - 65,888 cells
     - `swb_top_grt_2.rst`
   * - top-grt-16
     - swb_top (top-cts-12)
     - global route, stopped at extra iteration 10 of 30 (not converging)
     - --
     - --
     - --
     - at least 12,856 H and 15,056 V (capped report; 13,621 and 14,680 at iteration 5)
     - --
     - --
     - `swb_top_grt_2.rst`
   * - top-place-25
     - swb_top (6320c10 with a crossbar clock gate copy for each fence group; not kept)
     - placement, tree stopped after its first trim round (5,510 trim buffers, gates hung at 1,433.7 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_grt_2.rst`
   * - top-grt-17
     - swb_top (top-place-22's flow, partition view with M6 as routed; scratch)
     - probe: global route of the placement alone, 10 extra iterations
     - --
     - --
     - --
     - 6,179
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-place-27
     - swb_top (67deee6: new view, flow-mode scan_en bound)
     - placement
     - -450.5
     - -163,693
     - -28.3
     - --
     - --
     - 56,657 top cells
     - `swb_top_route_1.rst`
   * - top-cts-13
     - swb_top (top-place-27, trim band 40 ps)
     - tree (top registers 832.0 to 878.5 ps; 3,473 trim, 3,709 local and 8,329 hold buffers)
     - -233.1 (flow)
     - -57,218 (flow)
     - +15.0 (flow)
     - --
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-grt-18
     - swb_top (top-cts-13, 30 extra iterations)
     - global route, stopped at extra iteration 19 (vertical overflow 13,380 at iteration 10, 11,671 at 15)
     - --
     - --
     - --
     - 13,654 listed at iteration 15
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-grt-19
     - swb_top (top-cts-13, 10 extra iterations)
     - global route, stopped: the router dropped the clock roots' non-default rules one net at a time, 10 iterations each
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-grt-21
     - swb_top (fd365be, top-cts-13)
     - global route with overflow left; the stage's setup repair stopped after 40 minutes with no gain
     - -287.7 before repair
     - -62,006 before repair
     - --
     - 17,938 (M7 12,459)
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-grt-22
     - swb_top (8236bfd, top-cts-13, no repair after the route)
     - global route, then stopped by EST-0005 after the antenna repair
     - --
     - --
     - --
     - 17 minutes, 60,541 nets routed with congestion
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-grt-23
     - swb_top (3a23343, no antenna repair at global route)
     - global route with overflow left, database written (5_1_grt.odb); no detailed route started
     - --
     - --
     - --
     - 17,938 (as top-grt-21)
     - --
     - --
     - `swb_top_route_1.rst`
   * - top-route-1
     - swb_top (3a23343, top-grt-23, 12 threads)
     - detailed route iterations 0 to 3 (560 markers), then stopped in the marker repair round
     - --
     - --
     - --
     - --
     - 560 markers
     - --
     - `swb_top_final_1.rst`
   * - top-route-2
     - swb_top (04a6807, 14 threads)
     - detailed route to iteration 5, 76 minutes
     - --
     - --
     - --
     - --
     - 222 markers
     - --
     - `swb_top_final_1.rst`
   * - top-final-1
     - swb_top (04a6807)
     - finished, GDS; netlist names clash (7,240 nets), parasitics missing on them
     - -479.8 (flow, misread)
     - -552,497
     - -196.6
     - --
     - --
     - --
     - `swb_top_final_1.rst`
   * - top-final-2
     - swb_top (c12692d)
     - finished, GDS, nets renamed
     - -305.7 (flow)
     - -86,697
     - -491.6
     - --
     - --
     - 72,789 top cells (fill not counted)
     - `swb_top_final_1.rst`
   * - top-signoff-1
     - swb_top (top-final-1)
     - sign-off, stopped: its netlist reader failed on the name clash
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_final_1.rst`
   * - top-signoff-2
     - swb_top (top-final-2)
     - sign-off: SIGNOFF FAIL; DRC not finished
     - -260.3
     - --
     - -491.6 (SS), -459.3 (FF)
     - --
     - 222 router markers, 33 LVS shorts
     - --
     - `swb_top_final_1.rst`
   * - flat-2
     - swb_top flat (top-final-1)
     - flat timing, stopped: 21,073 loaded drivers without parasitics
     - -510.3
     - -704,927
     - --
     - --
     - --
     - --
     - `swb_top_final_1.rst`
   * - flat-3
     - swb_top flat (top-final-2), eight copies of swb_part
     - flat timing with both levels' SPEFs; skew 613.3 ps (SS), 547.7 ps (FF)
     - -307.5
     - -76,345
     - -459.3
     - --
     - --
     - --
     - `swb_top_final_1.rst`
   * - scan-top-1
     - swb_top and swb_part (top-final-2, part-final-5)
     - chains traced, shift simulation of all 214 chains passes; fails on 4 flops without scan
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_final_1.rst`
   * - checks-2
     - swb_part (part-final-5), swb_top (top-final-2)
     - target checks (make checks)
     - --
     - --
     - --
     - --
     - --
     - SLVT 4.29% overall; partition utilization 64.7%
     - `swb_top_final_1.rst`
   * - top-place-28
     - swb_top (b25ffef: crossbar entries kept at 70 bits, top grid cut pitch)
     - placement
     - -355.5
     - -182,163
     - -28.2
     - --
     - --
     - 56,705 top cells
     - `swb_top_final_2.rst`
   * - cts-probe-1, -2
     - swb_top scratch (top-final-2 placement, halving local trees; -2 with a buffer at each gate)
     - tree step only (targets 850.5 / 1,231.2 ps, then 510.5 / 912.2 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_final_2.rst`
   * - top-cts-14
     - swb_top (b25ffef, top-place-28)
     - tree, stopped in its hold repair: one register 320 ps early, partitions centred on it
     - --
     - --
     - -270 (flow, before repair)
     - --
     - --
     - --
     - `swb_top_final_2.rst`
   * - top-cts-15
     - swb_top (0ea4ee0, top-place-28)
     - tree (core registers 794.6 to 864.5 ps; 352 hold buffers)
     - -216.9 (flow)
     - -54,796 (flow)
     - +14.9 (flow)
     - --
     - --
     - --
     - `swb_top_final_2.rst`
   * - top-grt-24
     - swb_top (top-cts-15)
     - global route, overflow left
     - --
     - --
     - --
     - 24,013 (M7 14,800)
     - --
     - --
     - `swb_top_final_2.rst`
   * - top-synth-7
     - swb_top (30c2e89, revised RTL)
     - synthesis failed: the partition queue file matched the partition pattern
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_1.rst`
   * - top-floorplan-29
     - swb_top (b06bdee, no synthesis gating)
     - floorplan stopped: record data fence 56% full (FLW-0962)
     - --
     - --
     - --
     - --
     - --
     - 7,759 um2 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-25
     - swb_top (e294d51, local gates on register enables)
     - placement, tree by channel, global route (top-place-29, top-cts-16)
     - -471.5 (place), -0.4 (tree)
     - -153,774 (place)
     - +14.5 (tree)
     - 3,979 (M7 2,214)
     - --
     - 6,818 um2 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-26
     - swb_top (a8989dd, 13 outstanding, band slot write a cycle later)
     - placement, tree, global route (top-place-30, top-cts-17)
     - -800.2 (place), -309.2 (tree)
     - -97,141 (place)
     - +15.0 (tree, 6,241 hold buffers)
     - 3,958
     - --
     - 6,906 um2 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-27
     - swb_top (698b392, setup repaired before hold, rd_rec_valid from its flop, 10 threads)
     - placement, tree, global route (top-place-31, top-cts-18)
     - -858.1 (place), -439.3 (tree)
     - -110,550 (place)
     - +14.8 (tree, 6,201 hold buffers)
     - 4,241 (M7 2,342)
     - --
     - 50,165 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-28
     - swb_top (97dd15c, chains restitched in clock tree order, router logic fenced)
     - placement, tree, global route (top-place-32, top-cts-19)
     - -402.0 (place), -24.2 (tree)
     - -45,485 (place)
     - -44.1 (tree, 1,522 delay cells)
     - 1,749 (M7 913)
     - --
     - 50,177 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-29
     - swb_top (97dd15c with the queue region 100.44 um deep, 7 threads)
     - placement, tree, global route
     - -442.3 (place), -0.9 (tree)
     - -95,814 (place)
     - -53.9 (tree, 1,521 delay cells)
     - 1,869 (M7 933)
     - --
     - 50,177 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-30
     - swb_top (fence change of 7f4461d: queues in gap 3 below the channel)
     - placement, tree, global route
     - -356.4 (place), -12.0 (tree)
     - -67,316 (place)
     - -39.4 (tree, 1,535 delay cells)
     - 1,692 (M7 891)
     - --
     - 50,177 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-grt-31
     - swb_top (7f4461d, whole leaf drivers delayed)
     - stopped in its tree stage (top-cts-21): 11 delay buffers found
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_1.rst`
   * - top-grt-32
     - swb_top (435e01e, early registers behind delay chains of their own)
     - placement (as top-grt-30), tree, global route (top-cts-22)
     - -12.6 (tree)
     - -115 (tree)
     - -39.4 (tree, 1,497 delay cells)
     - 1,730 (M7 895)
     - --
     - 50,177 top cells (synthesis)
     - `swb_top_revision_1.rst`
   * - top-route-4
     - swb_top (top-grt-29, 7 threads)
     - detailed route ended by the kernel at iteration 12 (out of memory, 32.1 GB peak beside another route)
     - --
     - --
     - --
     - --
     - 58 violations after iteration 11
     - --
     - `swb_top_revision_1.rst`
   * - top-route-5
     - swb_top (top-grt-32, 8 threads)
     - detailed route to iteration 12, 1 h 45 min, peak 17.7 GB
     - --
     - --
     - --
     - 1,730 (global route)
     - 73 violations
     - --
     - `swb_top_revision_2.rst`
   * - top-final-4
     - swb_top (77ee95e, finishing stage with the repair ECO)
     - stopped in the ECO's detailed route (1,099 violations after its first iteration)
     - -132.2 (flow)
     - --
     - -42.3 before, +5.1 after 60 hold buffers
     - --
     - --
     - --
     - `swb_top_revision_2.rst`
   * - top-final-5
     - swb_top (top-route-5, the flow's plain finishing steps; supplies mended by 6b0b2cb's script)
     - finished, GDS
     - -132.2 (flow, SS)
     - -9,719
     - -42.3 (FF)
     - --
     - 73
     - 56,705 top cells placed, 9,425 um2
     - `swb_top_revision_2.rst`
   * - top-signoff-4
     - swb_top (top-final-5 before the mend)
     - sign-off without drc, bench, gatesim, equiv, rtl (--only): SIGNOFF FAIL (grid, ir, goals), open routing, lvs, slack, clocks, electrical
     - -132.2 (registers), -39.8 (outputs)
     - -9,334
     - -42.3 (FF), -23.5 (SS)
     - --
     - 73 router violations, 2 LVS shorts
     - 9,425 um2 top cells
     - `swb_top_revision_2.rst`
   * - flat-5
     - swb_top flat (top-final-5), eight copies of part-final-6
     - flat timing; skew 401.0 ps (SS), 231.5 ps (FF)
     - -132.2
     - -9,504
     - -42.3
     - --
     - --
     - --
     - `swb_top_revision_2.rst`
   * - top-signoff-5
     - swb_top (top-final-5 after the supply mend)
     - sign-off of grid and ir only (--only): both pass; drop 1.90% VDD, 1.41% VSS
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_2.rst`
   * - scan-top-4
     - swb_top (top-final-5 with part-final-6)
     - scan shift of the routed netlists: 218 chains, 88,673 flops, 34,715 bits matched
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_2.rst`
   * - bench-rr-1
     - swb_top RTL with the reset release check (5bc705a)
     - bench: 16 of 16; the same check fails at edge 3 on a copy whose ready flag is not cleared by the reset
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - top-grt-33
     - swb_top (a61cb62's flow, SDC before 5bc705a; placement of top-grt-32)
     - tree (top-cts-23: enable registers 619.0-635.9 ps, core registers 599.7-702.6 ps) and global route with its own repair
     - +0.8 (after the stage's repair; -37.5 after the tree)
     - --
     - +15.0 (1,514 delay cells)
     - 1,760 (M7 923)
     - --
     - 50,169 top cells (synthesis)
     - `swb_top_revision_3.rst`
   * - top-route-6
     - swb_top (top-grt-33, 8 threads)
     - detailed route to iteration 12, 1 h 36 min, peak 17.1 GB
     - --
     - --
     - --
     - 1,760 (global route)
     - 73 violations
     - --
     - `swb_top_revision_3.rst`
   * - top-final-6
     - swb_top (top-route-6, c2f1e86: the flow's plain finishing steps)
     - finished, GDS
     - -10.3 (sign-off, SS)
     - -28.7 (flat)
     - +6.8 (FF)
     - --
     - 73
     - 58,344 top cells placed, 9,657 um2
     - `swb_top_revision_3.rst`
   * - top-signoff-6
     - swb_top (top-final-6)
     - sign-off without drc, bench, gatesim, equiv, rtl (--only): SIGNOFF FAIL (goals: bench figures left out), open routing, lvs, slack, clocks, electrical; grid and ir pass (1.87%)
     - -10.3
     - -37.5 ps over 4 endpoints
     - +6.8 (FF), +25.8 (SS)
     - --
     - 73 router violations, 2 LVS shorts; 152 slew pins
     - 9,657 um2
     - `swb_top_revision_3.rst`
   * - top-signoff-7
     - swb_top (top-final-6)
     - sign-off of drc, gatesim, equiv, rtl (--only): equiv, gatesim (24 of 24), rtl pass; drc passes on 339 of 1,692 windows (74 min); fails only on the stale pending row
     - --
     - --
     - --
     - --
     - 0 DRC markers in the sampled windows
     - --
     - `swb_top_revision_3.rst`
   * - flat-6
     - swb_top flat (top-final-6), eight copies of part-final-6
     - flat timing; skew 117.9 ps (SS), 83.0 ps (FF)
     - -10.3
     - -28.7
     - -11.2
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - scan-top-5
     - swb_top (top-final-6 with part-final-6)
     - scan shift of the routed netlists: 218 chains, 88,673 flops, 34,715 bits matched
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - top-final-7
     - swb_top (top-route-6, 0cc715a's finishing stage by hand: threshold swaps)
     - finished, GDS; 227 cells swapped
     - +10.2 (flow)
     - --
     - -6.1 (flow, one SPEF)
     - --
     - 73
     - 58,344 top cells placed
     - `swb_top_revision_3.rst`
   * - top-signoff-8
     - swb_top (top-final-7)
     - sign-off without drc, bench, gatesim, equiv, rtl (--only): SIGNOFF FAIL (goals), open routing, lvs, slack, clocks, electrical; ir passes (1.87%)
     - -8.8 (one input path)
     - -8.8
     - +6.8 (FF), +20.6 (SS)
     - --
     - 73 router violations, 2 LVS shorts; 16 slew pins
     - 9,657 um2
     - `swb_top_revision_3.rst`
   * - flat-7
     - swb_top flat (top-final-7), eight copies of part-final-6
     - flat timing; skew 117.9 ps (SS), 83.0 ps (FF)
     - +10.2
     - 0
     - -11.2
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - checks-8
     - swb_top (top-final-7) and part-final-6
     - make checks: SLVT (top 4.82%), floorplan, channels, scan pass; idle power 6.34% of full load
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - scan-top-6
     - swb_top (top-final-7 with part-final-6)
     - scan shift of the routed netlists: 218 chains pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_3.rst`
   * - eco-top-4
     - swb_top ECO (70e0c8e, placing repair on top-final-5)
     - ECO database and GDS; 746 buffers, 1,292 nets rerouted, whole-die detailed route with one DRT-1231 retry
     - +0.4 (flow, before routing)
     - --
     - +14.4 (flow, before routing)
     - --
     - 664 router violations
     - 1,390 cells changed (2.451%)
     - `kit_update_eco_3.rst`
   * - eco-top-signoff-1
     - swb_top_eco (eco-top-4)
     - sign-off without drc, bench, gatesim, equiv, rtl: SIGNOFF FAIL (power and ir could not read the partition's ECO report in that build)
     - -226.6
     - --
     - --
     - --
     - 2 LVS shorts; 209 slew pins
     - --
     - `kit_update_eco_3.rst`
   * - eco-top-5
     - swb_top ECO (5c23e38, threshold swaps on top-final-7)
     - ECO database and GDS, no route; 488 swaps, 0 banned
     - +10.7 (flow; -38.4 before)
     - --
     - -3.8 (flow, one SPEF)
     - --
     - 73 (frozen wires)
     - 488 cells resized in place (0.836%)
     - `kit_update_eco_3.rst`
   * - eco-top-signoff-2
     - swb_top_eco (eco-top-5)
     - sign-off without drc, bench, gatesim, equiv, rtl: SIGNOFF FAIL (macros: partition LEF against the top's abstract; goals); frozen passes; ir 1.90%
     - -6.4 (7 endpoints)
     - -36.9
     - +5.3 (FF)
     - --
     - 73 router violations, 2 LVS shorts; 79 slew pins
     - --
     - `kit_update_eco_3.rst`
   * - part-final-7
     - swb_part (5f11d45, empty build folder, 12 threads)
     - synthesis to GDS, 1 h 15 min
     - +64.65 (flow)
     - 0
     - +5.03 (flow)
     - 0
     - 0 router violations
     - 39,316 cells
     - `swb_top_revision_4.rst`
   * - part-signoff-6
     - swb_part (part-final-7)
     - SIGNOFF PASS, 28 checks passed; figures as part-signoff-5 but power 31.1828 mW
     - +55.2
     - --
     - +5.7 (FF), +23.8 (SS)
     - --
     - 0
     - 6,618 (cells); 54.1%
     - `swb_top_revision_4.rst`
   * - grtprobe-fp2
     - swb_top scratch (rows on M6 tracks, seven-cut rail stacks, partition tree views)
     - placement, then global route without timing
     - --
     - --
     - --
     - 3,601
     - --
     - --
     - `swb_top_revision_4.rst`
   * - grtprobe-fp
     - swb_top scratch (as grtprobe-fp2, two-cut rail stacks)
     - placement, then global route without timing
     - --
     - --
     - --
     - 3,233
     - --
     - --
     - `swb_top_revision_4.rst`
   * - top-cts-24
     - swb_top (9500011, part-final-7 views, 12 threads)
     - synthesis to clock tree
     - -78.96 (flow)
     - --
     - +14.95 (flow)
     - --
     - --
     - core registers 614.0 to 708.8 ps
     - `swb_top_revision_4.rst`
   * - top-grt-34
     - swb_top (top-cts-24)
     - global route and its repair
     - -24.3 (4 endpoints; -98.5 before repair)
     - -74.7
     - +15.0 (250 hold buffers)
     - 1,661 (M7 818, M6 390, M4 217, M2 171)
     - --
     - --
     - `swb_top_revision_4.rst`
   * - top-route-7
     - swb_top (top-grt-34, 11 threads)
     - detailed route to iteration 12, 57 min, peak 18.4 GB
     - --
     - --
     - --
     - --
     - 19 router violations (18 M6 shorts, 1 M2 spacing)
     - --
     - `swb_top_revision_4.rst`
   * - top-final-8
     - swb_top (958980f, top-route-7)
     - finishing stage: extraction, 856 threshold swaps, report, GDS
     - +0.4 (flow; -26.2 before the swaps)
     - --
     - -0.2 (flow, one SPEF)
     - --
     - 19
     - 58,476 cells
     - `swb_top_revision_4.rst`
   * - top-signoff-9
     - swb_top (top-final-8)
     - sign-off without drc, bench, gatesim, equiv, rtl: SIGNOFF FAIL (goals; open routing, lvs, slack, clocks, electrical)
     - -1.1 (1 endpoint)
     - -1.1
     - +0.5 (FF), +6.6 (SS)
     - --
     - 19 router violations, 1 LVS short; 19 slew pins at SS; clock slew 63.6 ps
     - --
     - `swb_top_revision_4.rst`
   * - top-signoff-10
     - swb_top (top-final-8)
     - --only drc,gatesim,equiv,rtl: drc (339 of 1,692 windows, 89 min), equiv, gatesim (24 of 24), rtl pass
     - --
     - --
     - --
     - --
     - 0 in the sampled windows
     - --
     - `swb_top_revision_4.rst`
   * - flat-8
     - swb_top flat (top-final-8), eight copies of part-final-7
     - flat timing: setup passes; skew 110.6 ps at SS, 81.7 ps at FF; hold fails on scan inputs
     - +7.8
     - 0
     - -2.4 (FF)
     - --
     - --
     - --
     - `swb_top_revision_4.rst`
   * - checks-9
     - swb_top (top-final-8) and part-final-7
     - make checks, all pass: SLVT (top 5.71%), floorplan, channels (11.664 to 11.900 um), scan; idle power 6.38% of full load
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_4.rst`
   * - scan-top-7
     - swb_top (top-final-8 with part-final-7)
     - scan shift of the routed netlists: 218 chains pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_4.rst`
   * - part-eco-signoff-4
     - swb_part_eco (ECO of part-final-7)
     - SIGNOFF PASS swb_part_eco, 29 passed; 149 cells added
     - +45.5
     - --
     - +10.0 (FF), +26.1 (SS)
     - --
     - 0
     - 39,465 cells
     - `swb_top_revision_4.rst`
   * - eco-top-6
     - swb_top ECO (958980f, threshold swaps on top-final-8)
     - ECO database and GDS, no route; 683 swaps, 0 banned
     - -17.6 (flow, before and after)
     - --
     - +0.2 (flow, one SPEF)
     - --
     - 19 (frozen wires)
     - 639 cells resized in place (1.093%, eco-changes-5)
     - `swb_top_revision_4.rst`
   * - eco-top-signoff-3
     - swb_top_eco (eco-top-6)
     - sign-off without drc, bench, gatesim, equiv, rtl: SIGNOFF FAIL (goals; open macros, routing, lvs, slack, clocks, electrical); frozen passes; ir 1.90%
     - -20.4 (12 endpoints)
     - -90.8
     - -0.4 (TT), +0.2 (FF)
     - --
     - 19 router violations, 1 LVS short; 61 slew pins at SS
     - --
     - `swb_top_revision_4.rst`
   * - views-3
     - both levels, frozen (top-final-8, part-final-7) and ECO (eco-top-6, ECO of part-final-7)
     - make views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for func and shift
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_revision_4.rst`
   * - eco-sim-checks-2
     - ECO of both levels (eco-top-6, ECO of part-final-7)
     - scan shift of both ECO netlists passes; flat timing fails on setup and skew at SS (112.7 ps; 84.5 ps at FF)
     - -11.0 (flat)
     - -50.8
     - 0.0 (FF, flat)
     - --
     - --
     - --
     - `swb_top_revision_4.rst`
   * - top-route-3
     - swb_top (0ea4ee0, 12 threads)
     - detailed route to iteration 12, 2 h 36 min
     - --
     - --
     - --
     - --
     - 160 markers
     - --
     - `swb_top_final_2.rst`
   * - top-final-3
     - swb_top (0ea4ee0)
     - finished, GDS
     - -493.6 (flow)
     - -59,885
     - -236.5
     - --
     - --
     - 72,142 top cells (fill not counted)
     - `swb_top_final_2.rst`
   * - top-signoff-3
     - swb_top (top-final-3)
     - sign-off without drc (--only): SIGNOFF FAIL, rtl passes but for its stale row
     - -538.5 (outputs), -264.2 (registers)
     - --
     - -185.3 (SS), -236.5 (FF)
     - --
     - 161 router markers, 7 LVS shorts
     - --
     - `swb_top_final_2.rst`
   * - flat-4
     - swb_top flat (top-final-3), eight copies of swb_part
     - flat timing; skew 374.6 ps (SS), 334.0 ps (FF)
     - -566.6
     - -39,832
     - -241.4
     - --
     - --
     - --
     - `swb_top_final_2.rst`
   * - scan-top-2
     - swb_top (top-final-3)
     - scan shift of the routed netlists: 214 chains pass; 4 flops without scan
     - --
     - --
     - --
     - --
     - --
     - --
     - `swb_top_final_2.rst`
   * - checks-4
     - swb_part (part-final-5), swb_top (top-final-3)
     - target checks without idle power (make check-slvt check-channels check-scan check-floorplan)
     - --
     - --
     - --
     - --
     - --
     - SLVT 4.38% overall (top 5.38%); partition utilization 64.7%
     - `swb_top_final_2.rst`
   * - checks-3
     - swb_part (part-final-5), swb_top (top-final-2)
     - idle power on the final netlists (make check-idle-power)
     - --
     - --
     - --
     - --
     - --
     - idle share 5.85% (5.688 of 97.160 mW)
     - `swb_top_final_1.rst`
   * - cov-top-2
     - swb_top RTL (80c8901)
     - coverage (signoff --only coverage)
     - --
     - --
     - --
     - --
     - --
     - 99.6% lines, 99.2% branches
     - README
   * - flat-1
     - swb_top flat, eight copies of swb_part
     - top placed (top-place-2), partition tree (part-route-1); estimated parasitics
     - -11,724
     - -13,657,575
     - -7,540
     - --
     - --
     - --
     - `sim_checks_1.rst`
   * - bench-1
     - swb_top RTL
     - bench (signoff --only lock,design,bench)
     - --
     - --
     - --
     - --
     - --
     - --
     - below
   * - mutants-1
     - swb_top RTL
     - mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - below
   * - checks-1
     - swb_part (872431e, global route), swb_top (top-place-2)
     - target checks (make checks)
     - --
     - --
     - --
     - --
     - --
     - 64.7% utilization (partition)
     - `checks_1.rst`
   * - checks-5
     - swb_part (part-final-5), swb_top (top-final-3)
     - make check-floorplan with utilization measured by the specification's rule, make check-scan (commit 07abe38)
     - --
     - --
     - --
     - --
     - --
     - partition utilization 58.7% (placed 49.6%); scan 11 of 11 pass, 4 synchronizer flops allowed
     - `kit_update_eco_1.rst`
   * - scan-top-3
     - swb_top (top-final-3)
     - scan shift of the routed netlists (make scan-top, 1,334 s): 214 chains pass, the chain script passes
     - --
     - --
     - --
     - --
     - --
     - --
     - `kit_update_eco_1.rst`
   * - budget-1
     - swb_top (top-final-3, top-grt-24)
     - east end wire budget (scripts/east_end_budget.py), current placement and the revision's arrangement
     - --
     - --
     - --
     - 23,905 (grid sum)
     - --
     - channels over the fourth column 111 to 116%, gap 3 127 to 135%; revision 70 to 74% with the M6 band
     - specification, Floorplan
   * - views-1
     - swb_part (part-final-5), swb_top (top-final-3)
     - make views-frozen NUM_CORES=2, 21.5 min; views read back
     - +60.9 (part), -540.2 (top)
     - --
     - +5.0 (part), -236.5 (top)
     - --
     - --
     - --
     - `kit_update_eco_1.rst`
   * - eco-part-2
     - swb_part (part-final-5, d98c1c6)
     - kit update ECO: repair, incremental route, final report, GDS
     - +15.6 (flow)
     - 0
     - +10.1
     - --
     - 0 markers
     - 64 cells added, 1 resized (0.145%)
     - `kit_update_eco_1.rst`
   * - part-eco-signoff-1
     - swb_part (eco-part-2)
     - SIGNOFF PASS swb_part_eco, 29 passed, updated RC at every corner
     - +50.4
     - --
     - +10.1 (FF), +22.0 (SS)
     - --
     - 0
     - 7,196 cells + 2,809 macros
     - `kit_update_eco_1.rst`
   * - eco-part-3
     - swb_part (part-final-6, 62042b4)
     - kit update ECO: repair, incremental route, final report, GDS
     - +56.0 (flow)
     - 0
     - +10.0
     - --
     - 0 markers
     - 149 cells added (0.379%)
     - `kit_update_eco_2.rst`
   * - part-eco-signoff-2
     - swb_part (eco-part-3)
     - SIGNOFF FAIL swb_part_eco: electrical, 2 slew pins on a scan link buffered with delay cells
     - +45.5
     - --
     - +10.0 (FF), +26.1 (SS)
     - --
     - 0
     - 39,465 placed cells
     - `kit_update_eco_2.rst`
   * - eco-part-4
     - swb_part (part-final-6)
     - kit update ECO with delay cells kept from the slew repair
     - +56.0 (flow)
     - 0
     - +10.0
     - --
     - 0 markers
     - 149 cells added (0.379%, eco-changes-2)
     - `kit_update_eco_2.rst`
   * - part-eco-signoff-3
     - swb_part (eco-part-4)
     - SIGNOFF PASS swb_part_eco, 29 passed, updated RC at every corner
     - +45.5
     - --
     - +10.0 (FF), +26.1 (SS)
     - --
     - 0
     - 39,465 placed cells
     - `kit_update_eco_2.rst`
   * - checks-6
     - swb_part (part-final-5), swb_top (top-final-3)
     - idle power on the second pass's final netlists (make check-idle-power)
     - --
     - --
     - --
     - --
     - --
     - idle share 5.85% (5.688 of 97.260 mW)
     - `kit_update_eco_1.rst`
   * - eco-top-3
     - swb_top (top-final-3, 63ea8e0)
     - kit update ECO: repair and legalization as eco-top-2, incremental global route of 11,635 nets not finished in the session
     - -261.1 (flow, after repair)
     - -84,548
     - -156.6
     - --
     - --
     - about 2,430 cells changed (log)
     - `kit_update_eco_1.rst`
   * - eco-top-1
     - swb_top (top-final-3, d98c1c6)
     - kit update ECO: failed at the placement check (resized cells locked, 300 overlaps)
     - -261.1 (flow, after repair)
     - -84,548
     - -156.6
     - --
     - --
     - 5,961 cells to legalize
     - `kit_update_eco_1.rst`

Bench and mutants
-----------------

``bench-rev-1`` at commit a8989dd, the revised RTL (``signoff run
signoff/swb_top.toml -j 3 --only lock,design,bench,mutants,coverage``): all
twelve runs pass; first_record_cycles 11 on every partition from busy and
from idle, out_rate_pct 100, rows_out_rate_pct and stall_out_rate_pct 100 on
every port, raster 92.02; mutants 27 of 30 and 18 of 20 (survivors:
``u_regs.cfg_drop``, ``u_band.loaded_count``, a row select's front port
copy, and the lane's corner register enable); 99.67% of lines and 99.27% of
branches. With 12 outstanding requests a port the rows test reached 98.11%
(a request holds its place 13 cycles), which set the limit at 13.

``ci-11``: ``.ci/run`` in a clean clone of commit 425e428 with an empty
HOME: 8 passed, 0 failed, about 23 minutes.

``ci-10``: ``.ci/run`` in a clean clone of commit 3af387c with an empty
HOME (8 passed, 0 failed, about 32 minutes, beside the top's global route):
lock, design, bench, coverage and mutants, the partition's placement and
flow logs, its placed database, floorplan targets and scan chains, and both
early sign-offs.

``ci-7``: ``.ci/run`` in a clean clone of commit 44e3ac2 with an empty HOME
(8 passed, 0 failed, about 40 minutes): mutants 29 of 30 and 20 of 20 after
the bench cases for the survivors, 99.67% of lines and 99.27% of branches;
the last survivor, the fabric side's ``cfg_drop`` clear, cannot be observed
at any port.


``bench-1`` at commit 93538a5: all ten runs pass; in_rate_pct 100,
out_rate_pct 100, raster_out_rate_pct 92.02, first_record_cycles 9. The run
before the credit refund (commit e69946a) gave in_rate_pct 99.32: a miss held
its partition's FIFO credit for the whole round trip along the spine, so
bursts of hits to one partition emptied its credits.

``mutants-1`` (``signoff run signoff/swb_top.toml --only mutants``, 775 s):
27 of 30 caught over all modules, 17 of 20 in control logic. Survivors: a bit
of an append tail-table entry stuck at 0, the fabric-side resend request, the
lane's column-split flag, a lane pipeline enable, the lane skid width register
and the append's fresh-page flag.

``mutants-2`` after the bench gained its own swaths for page reuse, pool
tails, band ends and row splits in every partition: 29 of 30 and 18 of 20. In
the clean-clone CI run of 81f7668 the mutants check passed in 603 s. The
survivors left are the one-cycle length of COMMIT.BUSY (swb_regs, not fixed by
the specification to the cycle), a lane corner-register enable whose data is
gated by its valid flag, and the lane's skid width load, for which no input
was found that reaches it.

``mutants-3`` at commit c9cd747 (``signoff run signoff/swb_top.toml --only
lock,design,bench,mutants -j 2``, 1,432 s of mutants): 29 of 30 and 18 of 20
caught. Survivors: the fabric side's configuration resend (``u_regs.cfg_drop``),
a lane corner register's enable and the lane's skid width load. The boundary
run's sparse requests were added for a crossbar queue mutant found by hand
(a request pushed both into the next register and the body), which passed the
bench before and fails it now.

Of the three control mutants that survived ``part-signoff-1``, the lane's
row-walk step (``swb_part_lane.sv``, the ``rows_lb`` condition stuck at 1) is
caught since commit d5c88b1: a third capacity segment makes swath 2 wait for
swath 0's bank while every column's first piece walks row by row, and the
mutant then gives wrong row records. The other two do not change any top
output in the ten runs (traced cycle by cycle in scratch simulations): the
lane's busy term only shortens the partition's ``st_busy``, which the figure
credit masks at the top, and the append's staging write on a pair access
writes a word that the drain never reads afterwards. Catching the first needs
a bench at the partition's ports. The partition's mutants have not been run
again since.

At the last commit of the session (f559c2d plus documents), ``signoff run
signoff/swb_top.toml --only lock,design,bench,mutants`` passed: all ten bench
runs, mutants 29 of 30 and 18 of 20, in 758 s for the mutants. ``signoff run
signoff/swb_top.toml --early`` on the top netlist of run ``top-place-2``
passed exceptions, constrained and sdc.
