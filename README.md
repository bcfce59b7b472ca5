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

![Routed revised top, M6 and M7, run top-final-6](runs/swb_top_final_6.png)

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
- The revised top is placed, routed and finished twice. The second route
  (top-final-6, then top-final-7 after threshold swaps on its routed
  database; runs/swb_top_revision_3.rst) is the best: in sign-off
  (top-signoff-8, `SIGNOFF FAIL` without the bench figures) every register
  path, output, hold and shift item passes, and what fails is setup -8.8 ps
  on one input path, clock slew 62.2 ps on one pin against 60 ps, 16 pins
  over the slew limit at SS, the route's 73 violations with 2 LVS shorts,
  and nothing else: DRC passes on the windows that sign-off samples (339 of
  1,692, top-signoff-7 on top-final-6). Equivalence, the RTL match and the bench on the final
  netlists pass (top-signoff-7, on top-final-6). Flat timing reads setup
  +10.2 ps, hold -11.2 ps at FF on a scan input into a partition, and skew
  117.9 ps at SS against 100 ps (flat-7). The global route's 1,760 tracks of
  overflow at the ends of gap 3 stay open under the three-attempts rule. The
  top is not signed off.
- The kit update is applied by `scripts/kit_update.py`. The top's ECO now
  repairs by threshold swaps alone, which keep every place and wire: on
  top-final-7 it changed 0.836% of cells with no banned instance, and its
  sign-off fails on the frozen top's faults and on 79 slew pins under the
  higher capacitance (eco-top-signoff-2, runs/kit_update_eco_3.rst). The
  release run (`make signoff` from a clean checkout) has not run.

Figures name their runs. The second revised route's runs are on the flow
of commit `a61cb62` (top-cts-23, top-grt-33, top-route-6), with the SDC
as it was before `5bc705a`, `c2f1e86` (top-final-6, the flow's plain finishing steps) and
`0cc715a` (top-final-7, the finishing stage's threshold swaps, run by hand
in a copy of the work folder); their sign-off runs (top-signoff-6 to -8) and
flat timing (flat-6, flat-7) read the SDC of `5bc705a` on. The top's ECO
runs are on `70e0c8e` (eco-top-4) and `5c23e38` (eco-top-5). The first
revised route is on `435e01e` and `77ee95e` (top-final-5). The bench
figures are on `a8989dd` (bench-rev-1), `44e3ac2` (ci-7) and `5bc705a`
(bench-rr-1); the clean-clone CI rehearsal ci-9 on `869eb9d` passed lock,
design, bench, mutants (29 of 30, 20 of 20) and coverage (99.67%, 99.27%)
and was stopped in its partition flow when the machine stopped.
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
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +55.2 ps routed and extracted (sign-off, part-signoff-5). Revised top, routed, extracted and finished with threshold swaps: **-8.8 ps** on one endpoint, the `rd_rec_ready[1]` input into a port's order count (top-signoff-8 on top-final-7; the flow read +10.2 ps); every register-to-register and output path met; flat timing +10.2 ps (flat-7). Before the swaps -10.3 ps on 4 endpoints (top-signoff-6 on top-final-6); the first revised route -132.2 ps (top-signoff-4 on top-final-5); the second pass -264.2 ps (top-signoff-3) | partition **+45.5 ps** (part-eco-signoff-3). Top, swap-only ECO of top-final-7: **-6.4 ps** on 7 endpoints, the `fig_tvalid` input (eco-top-signoff-2; the flow read -38.4 ps before the swaps and +10.7 after) | top-signoff-8, top-signoff-6, flat-7, top-signoff-4, part-signoff-5, eco-top-signoff-2, part-eco-signoff-3 |
| Hold at FF and SS | slack >= 0 | partition +5.7 ps at FF, +23.8 ps at SS (part-signoff-5); revised top **+6.8 ps** at FF and +20.6 ps at SS in sign-off (top-signoff-8), with 1,514 delay cells after the global route stage's repair (top-grt-33); flat timing **-11.2 ps** at FF from `scan_in[45]` into partition 1's chain, where sign-off reads the partition's timing view (flat-7); the first revised route -42.3 ps (top-signoff-4) | partition +10.0 ps at FF (part-eco-signoff-3); top +5.3 ps at FF (eco-top-signoff-2) | top-signoff-8, flat-7, top-grt-33, part-signoff-5, part-eco-signoff-3, eco-top-signoff-2 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | same SDC | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: 24 chains, longest 403 flops, shift mode passes sign-off, every chain shifts in simulation (`make scan-part`); revised top: 218 chains, 11,377 top scan flops all on a chain, longest 465 flops, stitched in clock tree order; shift mode setup +694.4 ps, hold +20.6 ps at SS (top-signoff-8); every chain of the routed netlists shifts in simulation (218 chains, 88,673 flops, 34,715 bits matched; scan-top-5 on top-final-6, scan-top-6 on top-final-7); the 4 reset synchronizer flops stay off the chains behind the `test_mode` reset bypass, as the specification states | partition shift mode passes sign-off; every chain of the ECO netlists of both levels shifts in simulation (eco-sim-checks-1, on eco-top-5, stopped before its flat timing) | scan-top-6, scan-top-5, top-signoff-8, checks-8, part-signoff-3 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | same SDCs; the ECO sdc check passes (part-eco-signoff-1) | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | same SDCs | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | **54.1%** on the final database of part-final-6 by the specification's rule (standard cells with taps over the core less the SRAMs and their 1 um row-cut halos, fill left out; CI holds the placed database to the band's top); 58.7% on part-final-5, whose cells the earlier measure (all cells and SRAMs over the whole core) read as 64.7%; die 1.586 (core 1.599) | 58.7%, die 1.586 (check-floorplan on the ECO partition) | part-final-6, part-final-5, checks-5, checks-2 |
| Top channels | <= 12 um | 11.664 to 11.880 um on the finished top (`make checks`), both passes and the revised top (checks-7 on top-final-5) | same floorplan; not measured on an ECO database | checks-2, checks-4 |
| SLVT share | <= 28% of cells | on the final databases (`scripts/check_slvt.py`, checks-8 on top-final-7 and part-final-6): revised top 4.82% of logic cells, partition 4.76%, whole design 4.77% | not measured on the ECO databases | checks-8 |
| Core skew across the hierarchy | <= 100 ps | revised top, routed, in flat timing with both levels' SPEFs: **117.9 ps** at SS (the crossbar's record data segments, 563.9 to 681.7 ps) and 83.0 ps at FF (flat-7; the root gates' enable registers, which set 401.0 ps in flat-5, now sit behind delay chains at 619.0 to 635.9 ps, top-cts-23); sign-off's clock slew 62.2 ps at TT against 60 ps on one pin, port skew 40.0 ps (top-signoff-8); partition alone 55.6 ps at its flops | partition alone 50.3 ps; top ECO: flat timing not run (eco-sim-checks-1 stopped before it); clock slew 67.8 ps at TT (eco-top-signoff-2) | flat-7, flat-5, top-cts-23, top-signoff-8, eco-top-signoff-2 |
| Idle power | <= 15% of full load | revised top: **6.34%** over the whole design (6.369 of 100.430 mW, standard cells of the top and eight partitions, typical, SRAMs excluded; checks-8 on top-final-7 with part-final-6), with 161 clock gates at the top (27 root gates, ICGx4, and 134 synthesis gates, ICGx1); sign-off gives the top 24.33 mW on its workload (top-signoff-8); 5.85% on the second pass's netlists (checks-6) | not measured on the ECO netlists | checks-8, top-signoff-8, checks-6 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37%; revised top **1.87%** on VDD, 1.58% on VSS (top-signoff-6 on top-final-6; 1.87% on top-final-7, top-signoff-8), the first top built with the tree cells on the supplies | partition 0.37%; top 1.90% (eco-top-signoff-2) | top-signoff-8, top-signoff-6, part-signoff-3, eco-top-signoff-2 |
| Request to first record | <= 11 cycles | revised RTL: **11** on tiles of every partition, from busy and after 120 idle cycles (bench-rev-1); before the revision 10 (the request router's port register took one spare cycle) | same RTL; the partition ECO's gate-level bench gives 10 | bench-rev-1, bench at c9cd747 |
| Input rate | one figure per cycle | in_rate_pct 100 (bench-rev-1 on the revised RTL, and before it) | same RTL; 100 in the partition ECO's bench | bench at c9cd747 |
| Output rate | one record per cycle per port | revised RTL: out_rate_pct 100, rows_out_rate_pct 100 on every port (ports alternating rows on one- and two-record tiles), stall_out_rate_pct 100 on every port under random rd_rec_ready drops, raster 92.02, with 13 outstanding requests a port (bench-rev-1; 98.11% with 12). Before the revision out_rate_pct 100 (spread order); raster order 92.02 | same RTL; 100 in the partition ECO's bench | bench-rev-1, bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | revised RTL: top 29 of 30, 20 of 20 (ci-7; 27 and 18 in bench-rev-1 before the mutant cases); before the revision top 29 of 30, 18 of 20 (mutants-3); partition 100% and 85% | same RTL and bench; partition mutants 100% and 90% in part-eco-signoff-1 | ci-7, bench-rev-1, mutants-3 at c9cd747, part-signoff-1 |
| Coverage | 90% of lines and branches | revised RTL: 99.67% of lines, 99.27% of branches (bench-rev-1, ci-7); before the revision whole design from the top bench 99.6% of lines, 99.2% of branches (repeated by cov-top-2, 144 s; CI runs it from commit `57b382b` on); partition run 99.4% and 98.9% | same RTL; partition 99.4% and 99.0% in part-eco-signoff-1 | bench-rev-1, cov-top-1 at f03a3ba, cov-top-2 at 80c8901, part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 39,316 placed after routing in part-final-6 (plan 27,000, corrected plan 39,000); revised top 50,169 synthesized cells and 58,344 placed after routing without taps and fill (top-signoff-8 on top-final-7; plan 14,000, corrected plan 37,000); whole design 372,872 logic cells with eight partitions (checks-8); 24 SRAMs | partition 39,465 placed; top 58,344 (no cell added) | top-signoff-8, checks-8, part-signoff-3 |
| Kit update ECO | zero banned instances, <= 10% of cells changed per level, no macro, port or outline moved, every target met | -- | partition from part-final-6: 0 banned, 149 of 39,316 cells changed (0.379%, all added), `SIGNOFF PASS swb_part_eco` (eco-changes-2, part-eco-signoff-3). Top from top-final-7 by threshold swaps alone: 0 banned, 488 of 58,344 cells changed (0.836%, all resized in place), macros, die, core and ports unchanged, frozen check passes; sign-off `SIGNOFF FAIL` (eco-top-signoff-2: setup -6.4 ps, 79 slew pins, clock slew 67.8 ps, the frozen route's 73 violations and 2 LVS shorts, the partition's LEF against the top's abstract). The placing ECO on top-final-5 changed 2.451% but left 664 router violations (eco-top-4) | eco-changes-4, eco-top-signoff-2, eco-changes-3, eco-top-4, part-eco-signoff-3 |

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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top's tree, global route, detailed route, and the finishing stage (threshold swaps on the routed database, report, GDS; the placing repair ECO with `TOP_FINAL_ECO=1`) |
| `make top-abstract` | the partition's LEF and timing views (slow, typical, fast, one session each) from its most advanced database |
| `make part-signoff` | `signoff run signoff/swb_part.toml` on the finished partition |
| `make signoff` | the full rebuild of both levels to GDS, recorded sign-off runs of both, then `make checks` and `make sim-checks`, then the kit update's ECO of both levels with their sign-off runs, `make eco-changes`, `make eco-checks` and `make eco-sim-checks`; it fails at the end if any of them failed |
| `make kit-update` | the kit release applied by `scripts/kit_update.py` to run-time copies under `build/kit/asap7` (exclusions, layer RC, extraction rules) |
| `make eco-part`, `make eco-top` | the kit update's ECO of each level from its frozen final database (`eco/`), with the partition's views for the top (`make eco-part-abstract`); the top's repairs by threshold swaps alone (`flow/route/final_vt_swap.tcl`) unless `ECO_TOP_REPAIR=place` |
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

- Top routing: the global route of the revised top leaves about 1,760
  tracks of overflow at the north and south ends of gap 3 (top-grt-33, as
  top-grt-32), where about 520 nets enter the row select through the
  channel's 9.7 um between two partitions' corners on M2, M4 and M6; three
  placements aimed there did not clear it. Both detailed routes left 73
  violations (top-route-5, top-route-6): 31 M3 shorts to the supply in the
  outer channels over the fourth column and the east strip, whose only
  supply shapes on M3 are the grid's M2-to-M7 via stacks under the M7
  straps; 30 M6 shorts where top wires over the north row meet the
  partitions' M6 supply shapes; 12 spacings. Sign-off counts 2 LVS shorts
  among them. Thinning the channels' via stacks and keeping top M6 wires
  off the partitions' supply shapes are the next steps, neither tried.
- Top timing on top-final-7 (top-signoff-8): setup -8.8 ps on the
  `rd_rec_ready[1]` input path (the flow's extraction read +10.2 ps); 16
  pins over the slew limit at SS whose drivers the threshold swaps cannot
  speed further; clock slew 62.2 ps at TT on one pin against 60 ps.
- Flat timing (flat-7): skew 117.9 ps at SS against 100 ps, between the
  crossbar's record data segments (563.9 to 681.7 ps), whose tree the flow
  balanced to 599.7 to 702.6 ps on placement parasitics (top-cts-23); hold
  -11.2 ps at FF from `scan_in[45]` into partition 1's chain, which the
  partition's timing view reads 18 ps kinder than the flat netlist.
- DRC of the revised top ran on top-final-6's GDS only, on the 339 of 1,692
  windows that sign-off draws (top-signoff-7, 74 minutes), and passes there;
  top-final-7's GDS differs only in the threshold flavours of 227 cells and
  was not run, nor were the other windows (`--seed` draws them).
- The finishing stage's threshold swaps (top-final-7) ran by hand in a copy
  of top-route-6's work folder, with the recipe of `flow/top.mk` at
  `0cc715a`, so that sign-off of top-final-6 could go on reading the
  original; `make top-final` at that commit runs the same steps.
- Kit update ECO: the top's swap-only ECO (eco-top-5) fails sign-off on the
  frozen top's routing, LVS and timing faults, 79 slew pins under the
  higher capacitance, clock slew 67.8 ps, and the partition's LEF against
  the abstract in the top's database (eco-top-signoff-2). The partition's
  ECO was not run again with this session's `eco/eco_repair.tcl` (its change
  touches no cell of that ECO). DRC of the ECO GDS, `make eco-checks`, `make
  views-eco` and the release run (`make signoff` from a clean checkout) have
  not run.
- The partition's ECO added M6 shapes to the partition's view, and the top
  routes over the partitions; the top's DRC of an ECO GDS would show a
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
  The revised top synthesizes to 50,169 cells and places 58,344 after
  routing (top-signoff-8).
