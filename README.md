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

![Finished partition, run part-final-5](runs/swb_part_final_2.png)

The design is **not signed off**. Closed so far: the specification, the
protocol models, the RTL, the testbench, and the partition, which is placed,
routed, finished with its GDS and signed off (`SIGNOFF PASS` in run
part-signoff-3, repeated with the same figures by part-signoff-4 after a
rebuild into an empty build folder). The top has had its first full pass:
placed, clock tree, global route with overflow left, detailed route (222
router markers left), finished with its GDS (`top-final-2`), a full sign-off
run (`top-signoff-2`, `SIGNOFF FAIL`: timing, clocks, routing, LVS shorts and
DRC among the misses), flat timing, the top's scan chains and the target
checks (runs/swb_top_final_1.rst). A second pass of the top (`top-final-3`,
runs/swb_top_final_2.rst) keeps the crossbar's register names, so that they
pair with the RTL in sign-off, sets the top grid's V6 cut pitch, and rebuilds the
crossbar's local clock trees: flat skew fell from 613 to 375 ps and the worst
hold in sign-off from -491.6 to -236.5 ps, while setup got worse (-566.6 ps
flat). Its sign-off ran without DRC, and the rtl check's only remaining fail
was its stale pending row, now removed. **RTL freeze** is declared: the RTL as it
stands at commit `c9cd747`, with the outlines in the specification's RTL
freeze section; from now on an RTL change needs a reason from a report, a
review or a failing test. Open: the top's clock after routing (skew 375 ps),
its timing, routing, DRC and sign-off, the kit update and its ECO.

Partition figures come from runs on the RTL of commit `872431e` (the
partition's RTL has not changed since) and the flow of commit `559d2dc`. The
top's first full pass ran on commit `04a6807` (route) and `c12692d`
(finishing, sign-off entries), its second pass on commits `b25ffef` and
`0ea4ee0` (runs top-place-28 to top-final-3, top-signoff-3, flat-4,
scan-top-2); earlier top figures name their runs, on
commits `c9cd747` to `3a23343`. Run records in `runs/` name their own
commits.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +64.7 ps routed and extracted (sign-off; worst path the `rq_valid` input behind a hold delay cell). Top, second pass, routed and extracted: **-264.2 ps** on registers and -538.5 ps on outputs in sign-off (func, SS; 802 of 19,796 endpoints; worst a render ready input into a crossbar clock gate enable, and `rd_rec_data[4]` through one 627 ps route), -566.6 ps in flat timing. First pass: -260.3 ps (sign-off), -307.5 ps (flat). Earlier top stages: -80.7 ps at placement (goal -56 ps, missed), -355.5 ps at the second pass's placement, -216.9 ps after its tree (flow, placement parasitics) | part-signoff-4, top-signoff-3 and flat-4 (runs/swb_top_final_2.rst), top-signoff-2, flat-3, top-place-9, top-place-28, top-cts-15 |
| Hold at FF and SS | slack >= 0 | partition +5.0 ps (sign-off); top, second pass: **-236.5 ps** at FF and -185.3 ps at SS in sign-off (2,016 and 465 of 19,782 endpoints; worst a scan link from a crossbar skid register to a port register, whose routed clock is among the latest), -241.4 ps at FF in flat timing; first pass -491.6 ps (SS); +14.9 ps after the second pass's tree on placement parasitics (352 hold buffers) | part-signoff-3, top-signoff-3, flat-4, top-signoff-2, top-cts-15 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: shift mode passes sign-off, 24 chains, longest 403 flops, every chain shifts in simulation of the final netlist (`make scan-part`); top: 214 chains through the top and the partitions, longest 449 flops, every one of the top's 9,198 scan flops on a chain, but 4 flops without scan (the two reset synchronizers, `DFFASRHQNx1`, which has no scan twin); the shift simulation of the routed netlists passes (214 chains, 86,494 flops, 31,206 bits matched over 549 edges), and the script still fails on those 4 flops | part-signoff-3, part-final-5, scan-top-1, scan-top-2 (second pass, same figures) |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | 64.7% routed (`scripts/check_floorplan.py`), above the script's band of 50 to 62% (hold and repair cells); die 1.586 (core 1.599) | part-final-5, checks-2 |
| Top channels | <= 12 um | 11.664 to 11.880 um on the finished top (`make checks`), both passes | checks-2, checks-4 |
| SLVT share | <= 28% of cells | on the final databases (`scripts/check_slvt.py`): partition 4.22% of logic cells, top 5.38%, whole design 4.38% (second pass; first pass top 4.69%, whole 4.29%) | checks-4, checks-2 |
| Core skew across the hierarchy | <= 100 ps | partition alone 55.6 ps at its flops; flat timing of the routed top and eight partition copies with both levels' SPEFs: **374.6 ps** at SS (core_clk latency 722.2 to 1,096.8 ps) and 334.0 ps at FF, in the second pass (first pass 613.3 and 547.7 ps). The tree balanced all core registers within 70 ps on placement parasitics (`top-cts-15`); after routing, the crossbar gates' local trees zig-zag across the columns, because legalization moved their buffers off the partitions into channels up to about 100 um away | part-signoff-1, flat-4, flat-3, top-cts-15 |
| Idle power | <= 15% of full load | 5.85% over the whole design on the final netlists (5.688 of 97.160 mW, standard cells, typical; partitions 0.81%, top 26.27% from its ungated registers); 4.01% earlier with the placed top | checks-3, checks-1 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37% (VDD 0.366%, VSS 0.362%); top 1.90% on the worse rail in the second pass (first pass 1.50% VDD, 1.94% VSS), sign-off's static analysis fed at the 21 M9 pin shapes of each rail | part-signoff-3, top-signoff-3, top-signoff-2 |
| Request to first record | <= 11 cycles | 10 (the request router's port register took one spare cycle) | bench at c9cd747 |
| Input rate | one figure per cycle | in_rate_pct 100 | bench at c9cd747 |
| Output rate | one record per cycle per port | out_rate_pct 100 (spread order); raster order 92.02 | bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | top 29 of 30, 18 of 20 (mutants-3); partition 100% and 85% | mutants-3 at c9cd747, part-signoff-1 |
| Coverage | 90% of lines and branches | whole design from the top bench 99.6% of lines, 99.2% of branches (repeated by cov-top-2, 144 s; CI runs it from commit `57b382b` on); partition run 99.4% and 98.9% | cov-top-1 at f03a3ba, cov-top-2 at 80c8901, part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 44,854 placed after routing (plan 27,000); top 72,142 placed after routing in the second pass (13,430 taps; 101,970 fill cells not counted; plan 14,000; first pass 72,789); whole design 430,974 placed cells with taps; 24 SRAMs | part-signoff-3, top-final-3 |
| Kit update ECO | every target met, <= 10% cells changed | not started | -- |

The cell counts are above the plan's estimates because the partition holds
about 9,700 flops where the plan counted 5,200, and the crossbar's record
buffers alone are 3,264 flops. Hold repair after the partition's tree added
6,681 delay cells, most of them on scan links. Nothing was cut or padded to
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
| `make signoff` | the full rebuild of both levels to GDS, recorded sign-off runs of both, then `make checks` and `make sim-checks`; it fails at the end if any of them failed |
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
| `doc/` | specification, interface, unit plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench inputs and expected lists, generated by `model/gen_cases.py` |
| `flow/` | ORFS configurations, hook scripts, constraints by level, the power simulation |
| `scripts/` | stage stamps, target checks (floorplan, scan, SLVT, idle power), CI steps, layout pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run records and layout pictures |

## Open items

- Top clock after routing (second pass, runs/swb_top_final_2.rst): the
  first pass's local clock nets spanned up to 480 um (900 um of routed wire
  for eight buffers). The local trees are now halved geometrically, which
  brought flat skew from 613.3 to 374.6 ps at SS and hold repair from 8,329
  to 352 buffers, but the halves' buffers land on partitions and
  legalization moves them up to about 100 um into a channel, so branches
  zig-zag across the columns. Sign-off: port skew 270 ps, clock slew 181 ps
  at TT. Next: build the crossbar gates' trees channel by channel, with no
  buffer whose group spans a partition, and balance on routed parasitics.
- Top setup: -264.2 ps on registers (render ready inputs into the
  crossbar's clock gate enables) and -538.5 ps on outputs (one repair
  buffer's 627 ps route through the congested area) in sign-off; the top
  placement goal (-56 ps) was missed at -80.7 ps (top-place-9) after four
  different changes.
- Top routing: the second pass's global route left 24,013 tracks of overflow
  (first pass 17,938; 14,800 on M7 over the third and fourth columns), and
  the detailed route, stopped after iteration 12, left 160 markers, 97 of
  them at the second gap's spine crossing and 20 over partition 7; sign-off
  finds 161 and its LVS 7 shorts (first pass 222 and 33).
- Sign-off's DRC of the top GDS has not run on the second pass (stopped for
  time). On the first pass (4,924 s) it found 41,401 V6 spacing faults in the
  top grid's via arrays, whose M2 to M7 connection now has a cut pitch of
  0.078 um, and the routing markers' faults.
- Idle power (5.85%) was measured on the first pass's top database
  (checks-3), not yet on the second; SLVT, channels, scan and floorplan
  checks ran on both (checks-4).
- Top scan: 4 flops without scan (the reset synchronizers); the chain check
  fails on them.
- The partition's flow SDC times `scan_en` and `test_mode` at the mission
  period in the flow's own mode (the top's did until commit `d6f814b`), so
  its repair buffered those trees for 1.1 ns; that adds to its utilization.
  A rebuild with the same bound has not been run.
- The partition's view leaves M6 open where the routed partition has no
  shapes, so a partition change that adds M6 wires (the kit update's ECO
  too) needs a new view and the top's routes over it checked again.
- The finished partition is above the utilization band (64.7% against 50 to
  62%) because of its hold and repair cells. Its setup margin is +64.7 ps,
  on the `rq_valid` input behind a hold delay cell (runs/swb_part_final_2.rst).
- Partition: two control mutants survive that the top bench cannot reach (a
  partition-internal busy term, and a staging-word write that nothing reads).
- The partition's planned size (27,000 cells) and the top's (14,000) are far
  below what the RTL needs; the locked size settings are twice the estimates.
- The kit update and its ECO.
