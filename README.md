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

![Routed and finished third revised top, M6 and M7, run top-final-11](runs/swb_top_final_11.png)

Both levels are signed off (`SIGNOFF PASS swb_part`, `SIGNOFF PASS swb_top`); the kit update's ECO of the top is not, and this is not a release: the release run has not run. What stands:

- The specification, the protocol models and the testbench. The RTL was
  frozen at commit `c9cd747` for the first two passes. The top's RTL has
  since been revised for closure, with the design review's rows T1 to T3
  and U1 to U8 as its reason (the specification's section Revision of the
  top): the record path by partition row with row FIFOs at each port, 27
  root clock gates with enable registers beside them, 13 outstanding
  requests a port where the added stage made 12 too few, and 218 scan bits.
  The partition's RTL is unchanged since `872431e`.
- The partition is placed, routed, finished and signed off (`SIGNOFF PASS`,
  part-signoff-5 on part-final-6, runs/swb_part_scan_order.rst). The
  machine that held the earlier databases was replaced, and the partition
  was rebuilt from committed files into an empty build folder
  (part-final-7, 1 h 15 min at 12 threads) and signed off again with the
  same figures (part-signoff-6, runs/swb_top_revision_4.rst). Its kit
  update ECO is signed off on both databases (`SIGNOFF PASS swb_part_eco`,
  part-eco-signoff-3 and -4, 149 cells added, 0.379%).
- The revised top is placed, routed and finished three times. The third
  route (top-route-7, runs/swb_top_revision_4.rst), with the partition rows
  on the top's M6 tracks and two-cut rail stacks, is finished by threshold
  swaps and then by a scripted ECO on the routed database
  (`flow/route/fix_eco.tcl`, top-final-11, runs/swb_top_revision_5.rst): a
  buffer for the one clock pin over the slew bound, delay buffers ahead of
  15 early leaves, slew buffers, sizing on the input path that missed setup,
  hold and scan-input delay cells, and detour guides for the five nets of
  the route's M6 shorts, with every other cell locked and an incremental
  route of 77 nets, which ended with 0 violations. Sign-off passes:
  `SIGNOFF PASS swb_top` (top-signoff-14, 29 checks, bench, mutants,
  coverage, gatesim and DRC on the 339 of 1,692 windows that sign-off
  samples included), with setup +7.9 ps, hold +3.6 ps at FF, clock slew
  54.6 ps, no pin over the slew limit, no router violation and no LVS
  short.
  Flat timing passes on it (flat-10): setup +18.9 ps, skew 94.7 ps at SS
  and 81.9 ps at FF, hold +1.3 ps at FF. The project's checks pass
  (checks-10). The global route's 1,661 tracks of overflow at the ends of
  gap 3 stay open under the three-attempts rule; the detailed route and the
  ECO's route cleared what they left.
- The kit update is applied by `scripts/kit_update.py`. The partition's
  ECO passes (part-eco-signoff-4). The top's ECO now gives its eight
  partitions the ECO partition's abstract (`eco/eco_macros.tcl`) and runs
  the top's finishing ECO after its threshold swaps, under the updated RC
  (eco-top-8). That run was still in its detailed route's marker round when
  this was written, so it has no sign-off: in the flow it reads setup
  -10.3 ps at SS on the core reset release and the `fig_tvalid` input, and
  its route left 25 violations after 12 iterations of its second try. The
  last ECO sign-off is that of the swap-only ECO of top-final-8
  (eco-top-signoff-3: setup -20.4 ps, 61 slew pins, clock slew 69.3 ps;
  `make eco-checks` passes on it, eco-checks-1). `make views` builds the hand-off views of
  both levels, frozen and ECO (views-3, on top-final-8, part-final-7 and
  their ECOs); views-4 wrote the frozen top's views again from
  top-final-11, and the ECO views are still those of eco-top-6. The release run (`make signoff`
  from a clean checkout) has not run: its stages add up to about nine
  hours in series, more than one session.

Figures name their runs. The signed-off top is top-final-11, built by
`make top-final NUM_CORES=11` at commit `aef3239` on top-route-7 (commit
`9500011`, with top-cts-24 and top-grt-34); its sign-off (top-signoff-14),
flat timing (flat-10), checks (checks-10) and scan (scan-top-8) ran on that
database from the work tree of `aef3239`, top-signoff-14 with the pending
rows that `ebf7838` committed and the ECO files of `001617b` beside it. `001617b` changed `flow/route/fix_eco.tcl` after that run in its
branch for a macro load of the clock slew step, which the frozen top does
not take (its one buffered load is a register), and added a path report
to the stage's log; `make top-final` would run the stage again for it.
The earlier tries are top-final-9 (the stage's first version, not
committed) and top-final-10 (`1f20ee6`, stopped). The top's ECO runs
(eco-top-7, eco-top-8) are on `1f20ee6` to `001617b` as their records say.
The third route's earlier finish (top-final-8, `958980f`) has its sign-off
in top-signoff-9 and -10, flat-8, checks-9, scan-top-7, and its swap-only
ECO in eco-top-6, eco-top-signoff-3 and eco-changes-5; eco-checks-1 ran on
eco-top-6. The second revised route's runs are on the flow of commit
`a61cb62` (top-cts-23, top-grt-33, top-route-6), `c2f1e86` (top-final-6)
and `0cc715a` (top-final-7). The bench figures are on `a8989dd`
(bench-rev-1), `44e3ac2` (ci-7) and `5bc705a` (bench-rr-1), and again in
top-signoff-14; the clean-clone CI rehearsals ci-11 on `425e428`, ci-12
on `1f20ee6` and ci-13 on `7887e53` passed (8 of 8, about 23, 24 and 27
minutes; later commits change the README, the integration notes and the
run index only). Partition figures
come from runs on the partition RTL of commit `872431e` and the flow of
commit `f63b83a` (part-final-6, part-signoff-5; part-final-7 and
part-signoff-6 from `5f11d45`), the partition's ECO from commit `24cfdc3`
(part-eco-signoff-3) and from the ECO stage of `5c23e38`, unchanged since
(part-eco-signoff-4), and older figures from the commits their records
name.

## Targets

The partition's figures are of its signed-off database. The top's are marked
"revised" for the revised RTL and layout, and "second pass" for the RTL before
the revision, whose sign-off no longer describes the current top.

| Target | Required | Design | After the kit update ECO | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +55.2 ps routed and extracted (sign-off, part-signoff-5 and -6). Revised top, third route, finished with threshold swaps and the finishing ECO: **+7.9 ps** (top-signoff-14 on top-final-11, worst the `fig_tvalid` input into the band map's `swath_binned` register, which the ECO's sizing took from -1.1 ps); outputs +59.2 ps; flat timing +18.9 ps (flat-10). Before the ECO -1.1 ps (top-signoff-9 on top-final-8); second route -8.8 ps (top-signoff-8); first revised route -132.2 ps (top-signoff-4); second pass -264.2 ps (top-signoff-3) | partition **+45.5 ps** (part-eco-signoff-3 and -4). Top, swap-only ECO of top-final-8: **-20.4 ps** on 12 endpoints, worst the same `fig_tvalid` input, under the 10% higher wire capacitance; 683 swaps (eco-top-signoff-3 on eco-top-6; the flow read -17.6 ps before and after the swaps); flat timing -11.0 ps (eco-sim-checks-2) | top-signoff-14, flat-10, top-signoff-9, part-signoff-6, part-eco-signoff-4, eco-top-signoff-3 |
| Hold at FF and SS | slack >= 0 | partition +5.7 ps at FF, +23.8 ps at SS (part-signoff-5 and -6); revised top **+3.6 ps** at FF and +20.8 ps at SS in sign-off (top-signoff-14 on top-final-11; 250 hold buffers in the global route stage, 2 and 18 scan-input delay cells in the finishing ECO); flat timing **+1.3 ps** at FF (flat-10; -2.4 ps on scan inputs into partitions before the ECO, flat-8) | partition +10.0 ps at FF (part-eco-signoff-3 and -4); top -0.4 ps at TT on one endpoint, +0.2 ps at FF (eco-top-signoff-3); flat timing of the ECO 0.0 ps at FF, passing (eco-sim-checks-2) | top-signoff-14, flat-10, flat-8, part-signoff-6, part-eco-signoff-4, eco-top-signoff-3 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | same SDC | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: 24 chains, longest 403 flops, shift mode passes sign-off, every chain shifts in simulation (`make scan-part`); revised top: 218 chains, 11,377 top scan flops all on a chain, longest 465 flops, stitched in clock tree order; shift mode setup +720.0 ps, hold +20.8 ps at SS (top-signoff-14); the scan checks pass (checks-10); every chain of the routed netlists shifts in simulation (218 chains, 88,673 flops, 34,715 bits matched over 565 edges; scan-top-8 on top-final-11); the 4 reset synchronizer flops stay off the chains behind the `test_mode` reset bypass, as the specification states | partition shift mode passes sign-off; every chain of the ECO netlists of both levels shifts in simulation (eco-sim-checks-2 on eco-top-6 and the partition's ECO of part-final-7; eco-sim-checks-1 on eco-top-5) | scan-top-8, checks-10, top-signoff-14, part-signoff-6 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | same SDCs; the ECO sdc check passes (part-eco-signoff-1) | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | same SDCs | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | **54.1%** on the final database of part-final-6 by the specification's rule (standard cells with taps over the core less the SRAMs and their 1 um row-cut halos, fill left out; CI holds the placed database to the band's top); 58.7% on part-final-5, whose cells the earlier measure (all cells and SRAMs over the whole core) read as 64.7%; die 1.586 (core 1.599) | 58.7%, die 1.586 (check-floorplan on the ECO partition) | part-final-6, part-final-5, checks-5, checks-2 |
| Top channels | <= 12 um | 11.664 to 11.900 um on the third revised top, whose rows sit on the M6 tracks (checks-10 on top-final-11, as checks-9) | same floorplan: 11.664 to 11.900 um (eco-checks-1 on eco-top-6) | checks-10, eco-checks-1 |
| SLVT share | <= 28% of cells | on the final databases (`scripts/check_slvt.py`, checks-10 on top-final-11 and part-final-7): revised top 5.70% of logic cells, partition 4.76%, whole design 4.91% | top 6.43%, partition 4.74%, whole design 5.00% (eco-checks-1 on eco-top-6 and the partition's ECO) | checks-10, eco-checks-1 |
| Core skew across the hierarchy | <= 100 ps | revised top in flat timing with both levels' SPEFs: **94.7 ps** at SS (from `u_xbar.u_part_queue_0_1.place[20]` at 594.8 ps to the broadcast register `u_bcast.stage[0].valid` at 689.5 ps) and 81.9 ps at FF (flat-10 on top-final-11, whose finishing ECO put delay buffers ahead of 15 early leaves; 110.6 ps at SS before it, flat-8); sign-off's clock slew 54.6 ps at TT, port skew 30.8 ps (top-signoff-14); partition alone 44.4 ps at its flops | partition alone 45.1 ps; top ECO: **112.7 ps** at SS and 84.5 ps at FF in flat timing (eco-sim-checks-2 on eco-top-6); clock slew 69.3 ps at TT (eco-top-signoff-3) | flat-10, flat-8, top-signoff-14, eco-top-signoff-3 |
| Idle power | <= 15% of full load | third revised top: **6.39%** over the whole design (6.419 of 100.460 mW, standard cells of the top and eight partitions, typical, SRAMs excluded; checks-10 on top-final-11 with part-final-7), with 161 clock gates at the top (27 root gates, ICGx4, and 134 synthesis gates, ICGx1); sign-off gives the top 273.8 mW on its workload with the partitions at their sign-off figure (top-signoff-14) | 6.40% (6.429 of 100.500 mW; eco-checks-1 on eco-top-6 and the partition's ECO) | checks-10, eco-checks-1, top-signoff-14 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37%; revised top **1.88%** (top-signoff-14 on top-final-11, as top-signoff-9) | partition 0.37%; top 1.90% (eco-top-signoff-3) | top-signoff-14, top-signoff-9, part-signoff-6, eco-top-signoff-3 |
| Request to first record | <= 11 cycles | revised RTL: **11** on tiles of every partition, from busy and after 120 idle cycles (bench-rev-1); before the revision 10 (the request router's port register took one spare cycle) | same RTL; the partition ECO's gate-level bench gives 10 | bench-rev-1, bench at c9cd747 |
| Input rate | one figure per cycle | in_rate_pct 100 (bench-rev-1 on the revised RTL, and before it) | same RTL; 100 in the partition ECO's bench | bench at c9cd747 |
| Output rate | one record per cycle per port | revised RTL: out_rate_pct 100, rows_out_rate_pct 100 on every port (ports alternating rows on one- and two-record tiles), stall_out_rate_pct 100 on every port under random rd_rec_ready drops, raster 92.02, with 13 outstanding requests a port (bench-rev-1; 98.11% with 12). Before the revision out_rate_pct 100 (spread order); raster order 92.02 | same RTL; 100 in the partition ECO's bench | bench-rev-1, bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | revised RTL: top 29 of 30, 20 of 20 (ci-7; 27 and 18 in bench-rev-1 before the mutant cases); before the revision top 29 of 30, 18 of 20 (mutants-3); partition 100% and 85% | same RTL and bench; partition mutants 100% and 90% in part-eco-signoff-1 | ci-7, bench-rev-1, mutants-3 at c9cd747, part-signoff-1 |
| Coverage | 90% of lines and branches | revised RTL: 99.67% of lines, 99.27% of branches (bench-rev-1, ci-7); before the revision whole design from the top bench 99.6% of lines, 99.2% of branches (repeated by cov-top-2, 144 s; CI runs it from commit `57b382b` on); partition run 99.4% and 98.9% | same RTL; partition 99.4% and 99.0% in part-eco-signoff-1 | bench-rev-1, cov-top-1 at f03a3ba, cov-top-2 at 80c8901, part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 39,316 placed after routing (part-final-6 and -7; plan 27,000, corrected plan 39,000); revised top 50,169 synthesized cells and 58,534 placed after routing without taps and fill (top-signoff-14 on top-final-11; plan 14,000, corrected plan 37,000); whole design 373,062 logic cells with eight partitions (checks-10); 24 SRAMs | partition 39,465 placed; top 58,476 in the swap-only ECO of top-final-8 (no cell added); 34 cells added by the ECO of top-final-11 (eco-top-8, flow) | top-signoff-14, checks-10, part-signoff-6 |
| Kit update ECO | zero banned instances, <= 10% of cells changed per level, no macro, port or outline moved, every target met | -- | partition from part-final-7: 0 banned, 149 of 39,316 cells changed (0.379%, all added), `SIGNOFF PASS swb_part_eco` (eco-changes-5, part-eco-signoff-4). Top: the swap-only ECO of top-final-8 changed 639 of 58,476 cells (1.093%, 0 banned; eco-changes-5) and failed sign-off (eco-top-signoff-3: setup -20.4 ps, 61 slew pins, clock slew 69.3 ps); the ECO of the signed-off top-final-11 with the ECO abstract and the finishing ECO (eco-top-8: 34 cells added, 3 sized) reads setup -10.3 ps in the flow and had not finished its route at this commit; not signed off | eco-changes-5, part-eco-signoff-4, eco-top-signoff-3, eco-top-8 |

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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top's tree, global route, detailed route, and the finishing stage (threshold swaps and the finishing ECO of `flow/route/fix_eco.tcl` on the routed database, report, GDS; the older placing repair ECO with `TOP_FINAL_ECO=1`) |
| `make top-abstract` | the partition's LEF and timing views (slow, typical, fast, one session each) from its most advanced database |
| `make part-signoff` | `signoff run signoff/swb_part.toml` on the finished partition |
| `make signoff` | the full rebuild of both levels to GDS, recorded sign-off runs of both, then `make checks` and `make sim-checks`, then the kit update's ECO of both levels with their sign-off runs, `make eco-changes`, `make eco-checks` and `make eco-sim-checks`; it fails at the end if any of them failed |
| `make kit-update` | the kit release applied by `scripts/kit_update.py` to run-time copies under `build/kit/asap7` (exclusions, layer RC, extraction rules) |
| `make eco-part`, `make eco-top` | the kit update's ECO of each level from its frozen final database (`eco/`), with the partition's views for the top (`make eco-part-abstract`); the top's takes the ECO partition's abstract (`eco/eco_macros.tcl`) and repairs by threshold swaps (`flow/route/final_vt_swap.tcl`) and the top's finishing ECO unless `ECO_TOP_REPAIR=place` |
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
| `eco/` | the kit update's ECO stage: make rules, extraction, repair and abstract scripts |
| `signoff/` | sign-off configurations of each level and of its ECO, the shared settings of each level, and the locked limits |
| `runs/` | run records and layout pictures |

## Open items

- Top routing: the global route of the third revised top leaves 1,661
  tracks of overflow at the north and south ends of gap 3 (top-grt-34;
  1,760 in top-grt-33), where about 520 nets enter the row select through
  the channel's 9.7 um between two partitions' corners; three placements
  aimed there did not clear it. The detailed route (top-route-7) and the
  finishing ECO's route (top-final-11) cleared what it left: 0 violations.
- The finishing ECO's skew step leaves 5.3 ps to the flat skew limit at SS
  (94.7 ps, flat-10); the broadcast register that its clock slew step
  buffers became the latest register after routing.
- The threshold swap stage (`flow/route/final_vt_swap.tcl`) still reads the
  SDC before the SPEF, so its port budgets count from a clock arrival about
  13 ps early at the fast corner; the finishing ECO after it reads them in
  the right order and repairs what that leaves (runs/swb_top_revision_5.rst).
- Kit update ECO of the top: not signed off. The ECO of top-final-11
  (eco-top-8) gives the partitions the ECO abstract and runs the finishing
  ECO under the updated RC; in the flow it misses setup by 10.3 ps on the
  core reset synchronizer's release, which reaches the crossbar queues
  through a chain of 16 BUFx16f repair buffers across the die, and on the
  `fig_tvalid` input; sizing gained 1 ps. Three repairs have now missed it
  (threshold swaps, eco-top-6; the placing repair, eco-top-4; sizing and
  buffers, eco-top-8), so it stays pending with that figure. Its route left
  25 violations after 12 iterations, and its marker round, sign-off, DRC of
  its GDS, `make eco-changes`, `make eco-checks` and `make eco-sim-checks`
  on it had not run when this was written.
- Release 1.0: the release run (`make signoff` from a clean checkout with
  build/ empty) has not run; its stages take about nine hours in series.
- Views: `make views` last wrote the ECO views from eco-top-6 (views-3);
  `make views-frozen` wrote the frozen top's views again from top-final-11
  (views-4).
- The comment above the rail stacks in `flow/floorplan/swb_top_pdn.tcl`
  gives the old stacks' pads as 0.544 um and 15 M3 tracks; the databases
  of the probes give 0.496 um and 14 (runs/swb_top_revision_4.rst). It is
  left as it is so that the stage stamps of the databases built from it
  stay valid.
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
  The revised top synthesizes to 50,169 cells and places 58,476 after
  routing (top-signoff-9).
