# Swath binner

The swath binner is the swath and tile binning partitioner of a reticle
inspection render engine. It takes expanded mask figures (trapezoids with
horizontal parallel sides, one 128-bit beat each on AXI4-Stream), cuts them at
tile boundaries with a halo, and appends 64-bit tile-local records to per-tile
page lists in eight hardened binning partitions. Four render ports request
tiles and receive each tile's records in append order. Configuration is
AHB-Lite on a 400 MHz fabric clock. The target is ASAP7 at 900 MHz: eight
copies of one partition (three SRAMs each, 24 in all) in two rows of four
around a top spine.

![Finished top of the second pass, run top-final-3](runs/swb_top_final_2.png)

![Placement of the revised top, run top-grt-30](runs/swb_top_place_30.png)

The design is **not signed off**, and this is not a release. What stands:

- The specification, the protocol models and the testbench. The RTL was
  frozen at commit `c9cd747` for the first two passes. The top's RTL has
  since been revised for closure, with the design review's rows T1 to T3
  and U1 to U8 as its reason (the specification's section Revision of the
  top): the record path by partition row with row FIFOs at each port, 27
  root clock gates with enable registers beside them, 13 outstanding
  requests a port where the added stage made 12 too few, and 218 scan bits.
  The partition's RTL is unchanged since `872431e`.
- The partition is placed, routed, finished and signed off (`SIGNOFF PASS`,
  part-signoff-5 on part-final-6, runs/swb_part_scan_order.rst). Its kit
  update ECO from that database is signed off too (`SIGNOFF PASS
  swb_part_eco`, part-eco-signoff-3, 149 cells added, 0.379%,
  runs/kit_update_eco_2.rst).
- The revised top is placed, routed and finished (top-final-5, on
  part-final-6's views; runs/swb_top_revision_1.rst and
  runs/swb_top_revision_2.rst), and sign-off has run on it without DRC
  (top-signoff-4, `SIGNOFF FAIL`): setup -132.2 ps at SS, hold -42.3 ps at
  FF, clock slew 100.5 ps at TT, 1,304 slew pins at SS, 73 router
  violations with 2 LVS shorts, flat skew 401.0 ps at SS (flat-5). Its global
  route left 1,730 tracks of overflow at the ends of gap 3, which three
  placements aimed at that corner did not clear, and the detailed route was
  started on it under the three-attempts rule. The top is not signed off.
- The kit update is applied by `scripts/kit_update.py`. The top's ECO has
  not run on the revised top, whose routed database came late in the
  session; its last attempt (eco-top-3) ran on the second pass's database and
  did not finish.

Figures name their runs. The revised top's layout runs are on commits
`97dd15c` (top-grt-28, -29), `7f4461d` (top-grt-30), `435e01e` (top-grt-32,
its route top-route-5), and `77ee95e` (top-final-5, the flow's plain
finishing steps, with its supply pins mended by the script of `6b0b2cb`);
sign-off top-signoff-4 and flat timing flat-5 are on top-final-5. Earlier
revised runs were on `e294d51`, `a8989dd` and `698b392`. The bench figures
are on `a8989dd` (bench-rev-1) and `44e3ac2` (ci-7); the clean-clone CI
rehearsal ci-8 passed on `77ee95e` (later commits change the finishing
stage's supply connection, the idle power check's build, and documents).
Partition figures come from runs on the partition RTL of commit `872431e`
and the flow of commit `f63b83a` (part-final-6, part-signoff-5), the
partition's ECO from commit `24cfdc3`, and older figures from the commits
their records name.

## Targets

The partition's figures are of its signed-off database. The top's are marked
"revised" for the revised RTL and layout, and "second pass" for the RTL before
the revision, whose sign-off no longer describes the current top.

| Target | Required | Design | After the kit update ECO | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +55.2 ps routed and extracted (sign-off, part-signoff-5; +64.7 ps on part-final-5). Revised top, routed and extracted: **-132.2 ps** on registers (258 of 24,136 endpoints; a row select register into a partition queue whose routed clock is 157 ps earlier) and -39.8 ps on outputs (`rd_req_ready` from the reset synchronizer) in sign-off (top-signoff-4 on top-final-5), -132.2 ps in flat timing (flat-5); -12.6 ps after its tree (flow, top-cts-22). Top, second pass (RTL before the revision), routed and extracted: **-264.2 ps** on registers and -538.5 ps on outputs in sign-off (func, SS; 802 of 19,796 endpoints; worst a render ready input into a crossbar clock gate enable, and `rd_rec_data[4]` through one 627 ps route), -566.6 ps in flat timing. First pass: -260.3 ps (sign-off), -307.5 ps (flat). Earlier top stages: -80.7 ps at placement (goal -56 ps, missed), -355.5 ps at the second pass's placement, -216.9 ps after its tree (flow, placement parasitics) | partition **+45.5 ps** from part-final-6 (part-eco-signoff-3; +50.4 ps from part-final-5, part-eco-signoff-1). Top: no routed top to start from; on the second pass the repair took the flow's -616.1 ps to -261.1 ps, not routed | top-signoff-4, flat-5, top-cts-22, top-cts-18, part-signoff-4, top-signoff-3 and flat-4 (runs/swb_top_final_2.rst), top-signoff-2, flat-3, top-place-9, top-place-28, top-cts-15; part-eco-signoff-1, part-eco-signoff-3 |
| Hold at FF and SS | slack >= 0 | partition +5.7 ps at FF, +23.8 ps at SS (part-signoff-5; +5.0 ps on part-final-5); revised top, routed: **-42.3 ps** at FF and -23.5 ps at SS in sign-off (6 and 3 endpoints, scan links from the partition gates' registers on the trunk into the broadcast credit counter; top-signoff-4), 1,497 delay cells from the tree's repair with the chains in clock tree order (6,201 before, top-cts-18); the finishing stage's repair ECO reached +5.1 ps with 60 more but was stopped in its route (top-final-4); top, second pass: **-236.5 ps** at FF and -185.3 ps at SS in sign-off (2,016 and 465 of 19,782 endpoints; worst a scan link from a crossbar skid register to a port register, whose routed clock is among the latest), -241.4 ps at FF in flat timing; first pass -491.6 ps (SS); +14.9 ps after the second pass's tree on placement parasitics (352 hold buffers) | partition +10.0 ps at FF, +26.1 ps at SS (part-eco-signoff-3; 147 hold buffers). Top: not run | top-signoff-4, top-final-4, top-cts-22, top-cts-18, part-signoff-3, top-signoff-3, flat-4, top-signoff-2, top-cts-15, part-eco-signoff-3 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | same SDC | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: shift mode passes sign-off, 24 chains, longest 403 flops, every chain shifts in simulation of the final netlist (`make scan-part`); revised top: 218 chains, 11,377 top scan flops all on a chain, longest 465 flops, stitched again in clock tree order after the tree; shift mode setup +701.5 ps, hold -23.5 ps at SS in sign-off (top-signoff-4); the scan check passes on top-final-5, and every chain of its routed netlists shifts in simulation (218 chains, 88,673 flops, 34,715 bits matched, scan-top-4); second pass: 214 chains through the top and the partitions, longest 449 flops, every one of the top's 9,198 scan flops on a chain; the two reset synchronizers' 4 flops (`DFFASRHQNx1`, no scan twin) stay off the chains behind the `test_mode` reset bypass, as the specification states, and both the chain script and check-scan allow exactly those; the shift simulation of the routed netlists passes (214 chains, 86,494 flops, 31,206 bits matched over 549 edges) | partition shift mode passes sign-off (+3,784 ps). Scan shift of the ECO netlists not run | scan-top-4, top-signoff-4, checks-7, part-signoff-3, part-final-5, scan-top-1, scan-top-2, scan-top-3 (1,334 s), checks-5 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | same SDCs; the ECO sdc check passes (part-eco-signoff-1) | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | same SDCs | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | **54.1%** on the final database of part-final-6 by the specification's rule (standard cells with taps over the core less the SRAMs and their 1 um row-cut halos, fill left out; CI holds the placed database to the band's top); 58.7% on part-final-5, whose cells the earlier measure (all cells and SRAMs over the whole core) read as 64.7%; die 1.586 (core 1.599) | 58.7%, die 1.586 (check-floorplan on the ECO partition) | part-final-6, part-final-5, checks-5, checks-2 |
| Top channels | <= 12 um | 11.664 to 11.880 um on the finished top (`make checks`), both passes and the revised top (checks-7 on top-final-5) | same floorplan; not measured on an ECO database | checks-2, checks-4 |
| SLVT share | <= 28% of cells | on the final databases (`scripts/check_slvt.py`): revised top 4.25% of logic cells, whole design 4.68% with part-final-6 (checks-7 on top-final-5); partition 4.22% of logic cells, top 5.38%, whole design 4.38% (second pass; first pass top 4.69%, whole 4.29%) | not measured (the top ECO is unfinished) | checks-7, checks-4, checks-2 |
| Core skew across the hierarchy | <= 100 ps | revised top, routed: **401.0 ps** at SS and 231.5 ps at FF in flat timing (flat-5), from the root gates' enable registers, clocked on the trunk before their gates (329.7 ps), to partition 3's record data in the channel over the fourth column (730.7 ps); the tree stage had put the segments' registers at 614.1 to 718.8 ps against the partitions' 614.1 to 678.7 ps on placement parasitics (top-cts-22), and sign-off reads clock slew 100.5 ps at TT against 60 ps and port skew 41.6 ps (top-signoff-4). partition alone 55.6 ps at its flops; flat timing of the routed top and eight partition copies with both levels' SPEFs: **374.6 ps** at SS (core_clk latency 722.2 to 1,096.8 ps) and 334.0 ps at FF, in the second pass (first pass 613.3 and 547.7 ps). The tree balanced all core registers within 70 ps on placement parasitics (`top-cts-15`); after routing, the crossbar gates' local trees zig-zag across the columns, because legalization moved their buffers off the partitions into channels up to about 100 um away | partition alone 50.3 ps at its flops. Flat timing not run (the top ECO is unfinished) | flat-5, top-cts-22, top-signoff-4, part-signoff-1, flat-4, flat-3, top-cts-15 |
| Idle power | <= 15% of full load | not measured on the revised top: the check's bench did not build on top-final-5 (the package was missing from its build, fixed in `e7388a2`); sign-off's power check gives the top 22.49 mW on its workload (top-signoff-4). 5.85% over the whole design on the second pass's final netlists (5.688 of 97.260 mW, top-final-3 with part-final-5, checks-6); the same share on the first pass's (5.688 of 97.160 mW, standard cells, typical; partitions 0.81%, top 26.27% from its ungated registers); 4.01% earlier with the placed top | not measured on the ECO netlists | checks-6, checks-3, checks-1 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37% (VDD 0.366%, VSS 0.362%); revised top **1.90%** on VDD, 1.41% on VSS (top-signoff-5 on top-final-5); top 1.90% on the worse rail in the second pass (first pass 1.50% VDD, 1.94% VSS), sign-off's static analysis fed at the 21 M9 pin shapes of each rail | partition 0.37%. Top not measured | top-signoff-5, part-signoff-3, top-signoff-3, top-signoff-2 |
| Request to first record | <= 11 cycles | revised RTL: **11** on tiles of every partition, from busy and after 120 idle cycles (bench-rev-1); before the revision 10 (the request router's port register took one spare cycle) | same RTL; the partition ECO's gate-level bench gives 10 | bench-rev-1, bench at c9cd747 |
| Input rate | one figure per cycle | in_rate_pct 100 (bench-rev-1 on the revised RTL, and before it) | same RTL; 100 in the partition ECO's bench | bench at c9cd747 |
| Output rate | one record per cycle per port | revised RTL: out_rate_pct 100, rows_out_rate_pct 100 on every port (ports alternating rows on one- and two-record tiles), stall_out_rate_pct 100 on every port under random rd_rec_ready drops, raster 92.02, with 13 outstanding requests a port (bench-rev-1; 98.11% with 12). Before the revision out_rate_pct 100 (spread order); raster order 92.02 | same RTL; 100 in the partition ECO's bench | bench-rev-1, bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | revised RTL: top 29 of 30, 20 of 20 (ci-7; 27 and 18 in bench-rev-1 before the mutant cases); before the revision top 29 of 30, 18 of 20 (mutants-3); partition 100% and 85% | same RTL and bench; partition mutants 100% and 90% in part-eco-signoff-1 | ci-7, bench-rev-1, mutants-3 at c9cd747, part-signoff-1 |
| Coverage | 90% of lines and branches | revised RTL: 99.67% of lines, 99.27% of branches (bench-rev-1, ci-7); before the revision whole design from the top bench 99.6% of lines, 99.2% of branches (repeated by cov-top-2, 144 s; CI runs it from commit `57b382b` on); partition run 99.4% and 98.9% | same RTL; partition 99.4% and 99.0% in part-eco-signoff-1 | bench-rev-1, cov-top-1 at f03a3ba, cov-top-2 at 80c8901, part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 39,316 placed after routing in part-final-6 (44,854 in part-final-5; plan 27,000, corrected plan 39,000); revised top 50,169 synthesized cells and 56,705 placed after routing without taps and fill (top-signoff-4 on top-final-5); top 72,142 placed after routing in the second pass (13,430 taps; 101,970 fill cells not counted; plan 14,000; first pass 72,789); whole design 430,974 placed cells with taps; 24 SRAMs | partition 44,918 placed (64 added). Top: about 919 added by the repair (log count) | part-signoff-3, top-final-3 |
| Kit update ECO | zero banned instances, <= 10% of cells changed per level, no macro, port or outline moved, every target met | -- | partition from part-final-6: 0 banned, 149 of 39,316 cells changed (0.379%, all added), macros, outline and ports unchanged, `SIGNOFF PASS swb_part_eco` (eco-changes-2, part-eco-signoff-3). Top: no routed top; the second pass's attempt (eco-top-3) did not finish | eco-changes-2, part-eco-signoff-3, eco-top-3 |

The cell counts are above the plan's estimates because the partition holds
about 9,700 flops where the plan counted 5,200, and the crossbar's record
buffers alone are 3,264 flops. Hold repair after the partition's tree added
6,681 delay cells in part-final-5, most of them on scan links, and 1,115 in
part-final-6, whose chains follow the clock tree. Nothing was cut or padded to
meet the estimate.

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage by `signoff`, the partition through placement with its log, database and floorplan checks, early sign-off at both levels |
| `make bench` | `signoff run signoff/swb_top.toml --only lock,design,bench` |
| `make part-place`, `make top-place` | each level through placement |
| `make part-cts`, `make part-route`, `make part-final` | the partition's tree, routing, and the finishing stage (repair on the routed database, report, GDS) |
| `make top-abstract` | the partition's LEF and timing views (slow, typical, fast, one session each) from its most advanced database |
| `make part-signoff` | `signoff run signoff/swb_part.toml` on the finished partition |
| `make signoff` | the full rebuild of both levels to GDS, recorded sign-off runs of both, then `make checks` and `make sim-checks`, then the kit update's ECO of both levels with their sign-off runs, `make eco-changes`, `make eco-checks` and `make eco-sim-checks`; it fails at the end if any of them failed |
| `make kit-update` | the kit release applied by `scripts/kit_update.py` to run-time copies under `build/kit/asap7` (exclusions, layer RC, extraction rules) |
| `make eco-part`, `make eco-top` | the kit update's ECO of each level from its frozen final database (`eco/`), with the partition's views for the top (`make eco-part-abstract`) |
| `make eco-changes` | `scripts/eco_changes.py` at each level: banned instances, cells added, removed, resized or moved against the frozen database (at most 10%), macros, outline and ports |
| `make eco-checks`, `make eco-sim-checks` | the target checks, scan shift and flat timing on the ECO databases |
| `make views`, `make views-frozen`, `make views-eco` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode) under `build/views`, never committed |
| `make checks` | the project's own target scripts on the final databases: SLVT share, partition utilization and aspect, top channels, scan chains, idle power |
| `make model` | the Murphi protocol models, outside CI |
| `make reset-check` | four-state simulation of the RTL in Icarus: no control output unknown from the second edge of each reset to 100 cycles after release |
| `make scan-part`, `make scan-top` | chains traced in the final database and shifted through every one at once in Icarus (`SCAN_PART_DB`, `SCAN_TOP_DB` name others) |
| `make flat-timing` | the top and eight partition copies timed flat with their SPEFs: setup at SS, hold at FF, core_clk skew at both |
| `scripts/check_slvt.py`, `scripts/check_floorplan.py`, `scripts/check_scan.py` | SLVT share, floorplan targets, scan chains on a database (run under `openroad -python`) |
| `klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd png=FILE` | a picture of chosen metal layers of a GDS, for run records |
| `python3 model/test_swb_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py --check` | the bench's case files against their generator |

`build/` is where everything is built. Stages rerun when the content of their
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench inputs and expected lists, generated by `model/gen_cases.py` |
| `flow/` | ORFS configurations, hook scripts, constraints by level, the power simulation |
| `scripts/` | stage stamps, target checks (floorplan, scan, SLVT, idle power), CI steps, layout pictures |
| `eco/` | the kit update's ECO stage: make rules, extraction and repair scripts |
| `signoff/` | sign-off configurations of each level and of its ECO, the shared settings of each level, and the locked limits |
| `runs/` | run records and layout pictures |

## Open items

- Top routing: the revised top's global route (top-grt-32) left 1,730
  tracks of overflow, at the north and south ends of gap 3. About 520 nets
  (the record buses of partitions 0 to 2 and the partition queues' outputs)
  enter the row select there through the channel's 9.7 um between two
  partitions' corners, where only M2, M4 and M6 run across (344 tracks after
  the router's adjustments, of which the grid's via stacks under the M7
  straps take part). Moving the partition queues (top-grt-29, top-grt-30)
  did not clear it. Gap 2's crossing of the spine, about 2,400 tracks in
  top-grt-27, is down to under 250 since the router's logic is fenced
  (top-grt-28). The detailed route (top-route-5) left 73 violations; sign-off
  counts 35 shorts to the rails and 2 LVS shorts (top-signoff-4).
- Top timing on the routed top (top-signoff-4): setup -132.2 ps at SS, whose
  worst paths run from the row select to the partition queues through the
  congested corner, with a capture clock 157 ps earlier than the launch;
  `rd_req_ready` -39.8 ps from the reset synchronizer; hold -42.3 ps at FF on
  six scan links. The finishing stage's repair ECO (hold, marker nets),
  which mended hold to +5.1 ps, did not finish its detailed route on the top
  (top-final-4), so top-final-5 has the route's hold and markers.
- Top clock: flat skew 401.0 ps at SS and 231.5 ps at FF (flat-5), set by the
  root gates' enable registers on the trunk (329.7 ps) at one end and the
  channels over the fourth column (730.7 ps) at the other; clock slew
  100.5 ps at TT against 60 ps. The tree's per-segment balance (614.1 to
  718.8 ps on placement parasitics) does not hold once the congested corners
  are routed.
- Electrical: 1,304 pins over the slew limit at SS on the routed top.
- The top's DRC, the bench's gate-level runs, equivalence and the RTL match
  have not run on the revised top; its idle power check did not build (fixed
  in `e7388a2`, not run again). On the mended database the grid check and
  the IR check pass (1.90% on VDD, top-signoff-5).
- The top's kit update ECO has not run on the revised top. Its last attempt
  (eco-top-3, on the second pass's database) did not finish its incremental
  global route of 11,635 nets (runs/kit_update_eco_1.rst). `make views-eco`,
  `make eco-changes` at the top, `make eco-checks` and `make eco-sim-checks`
  have not run, and the release run (`make signoff` from a clean checkout)
  has not run.
- The tree stage's cells were left off the supply nets (global_connect skips
  dont_touch cells) in every revised run before commit `6b0b2cb`; top-final-5
  was mended by `flow/swb_top/connect_clock_supplies.tcl`. No run has yet
  built a top with the fix.
- The partition's ECO added M6 shapes to the partition's view, and the top
  routes over the partitions; the top's flat DRC of an ECO GDS would show a
  conflict, and has not run.
- Mutants: the bench kills 29 of 30 and 20 of 20 on the revised RTL, with
  99.67% of lines and 99.27% of branches covered (ci-7, the clean-clone CI
  rehearsal of `44e3ac2`). The survivor, the fabric side's
  `cfg_drop` clear, cannot be observed at any port: a transfer never starts
  while `cfg_drop` is set. A hand-applied mutant of a root gate's hold
  counter passes every run, since its only effect is an earlier STATUS idle,
  which no test times.
- The requirements' cell estimates (27,000 a partition, 14,000 at the top)
  are far below what the RTL needs; the specification carries the corrected
  plan (about 39,000 and 37,000) and the locked size settings are twice it.
  The revised top synthesizes to 50,165 cells (top-grt-26).
