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
rebuild into an empty build folder). The top is placed, has a clock tree at
900 MHz and a global route with overflow left (runs/swb_top_route_1.rst);
its first detailed route, GDS and sign-off are the open work of the first
full pass. Open: the top's placement goal, its routing, GDS and sign-off,
flat timing, RTL freeze, the kit update and its ECO. Partition figures come
from runs on the RTL of commit `872431e` (the partition's RTL has not
changed since) and the flow of commit `559d2dc`. Top figures come from runs
on commit `c9cd747` or later, as the table says; the latest top runs
(top-place-27, top-cts-13, top-grt-21 and -22) are on commits `f75d2bf`
to `8236bfd`, and the global route `top-grt-23` of commit `3a23343`
finished with 17,938 tracks of overflow left; no top detailed route has
run. Run records in `runs/` name their own commits.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +64.7 ps routed and extracted (sign-off; worst path the `rq_valid` input behind a hold delay cell); top -80.7 ps at placement on the routed partition's views (goal -56 ps, missed; partition 7's record valid to a buffer's head entries, and the request router's dispatch loop), -310.8 ps in mission mode after the shallower tree; the bit-sliced crossbar placements gave -121.0 and -482.6 ps; the placement for routing (`top-place-22`, finished partition's views) -398.8 ps, and -776.7 ps after its tree (flow SDC, all of it on `scan_en`, which the flow mode then timed at the mission period; -586.0 ps in func mode); with the new partition view and the flow's `scan_en` bound, -450.5 ps at placement and -233.1 ps after the tree (flow SDC, placement parasitics), -287.7 ps at global route before repair | part-signoff-3, part-signoff-4, top-place-9 and -11 at c9cd747/b76acdc, top-cts-7, top-place-13 and -14, top-place-22 and top-cts-12 at 6320c10, top-place-27, top-cts-13 and top-grt-21 at f75d2bf to fd365be |
| Hold at FF and SS | slack >= 0 | partition +5.0 ps (sign-off); top -20.3 ps at placement, +15.0 ps after the shallower tree and 7,390 hold buffers (flow, placement parasitics); -90.3 ps after the tree of `top-cts-12` (1,626 hold buffers, the repair stopped short); +15.0 ps after the tree of `top-cts-13` (8,329 hold buffers) | part-signoff-3, top-place-9, top-cts-7, top-cts-12, top-cts-13 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: shift mode passes sign-off, 24 chains, longest 403 flops, every chain shifts in simulation of the final netlist (`make scan-part`); top chains stitched at placement, no shift simulation of the top | part-signoff-3, part-final-5, top-place-3 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | 65.2% routed (64.7% by `scripts/check_floorplan.py`), above the script's band of 50 to 62% (hold and repair cells); die 1.586 (core 1.599) | part-final-5, checks-1 |
| Top channels | <= 12 um | 11.664 to 11.88 um | top-place-1 |
| SLVT share | <= 28% of cells | partition 4.15% of logic cells (routed), top 4.02% (placed), whole design 4.14% (`scripts/check_slvt.py`); the top figure is not final | part-route-3, top-place-3 |
| Core skew across the hierarchy | <= 100 ps | partition alone 55.6 ps at its flops; top and partition registers together (`scripts/clock_spread.tcl`, placement parasitics, partition view latency) 75.1 ps at SS and 68.2 ps at FF with the shallower tree (latency 646 to 721 ps at SS, was 1,023 to 1,100); `top-cts-12` put the top's registers at 1,062.5 to 1,147.0 ps and the partitions' at 1,074.7 to 1,144.0 ps by the tree step's own estimate (clock_spread.tcl not run on it); `top-cts-13` put them at 832.0 to 878.5 ps and 827.0 to 896.8 ps (64.8 ps together, same estimate); flat timing with extracted parasitics not run | part-signoff-1, top-cts-7, top-cts-12, top-cts-13 |
| Idle power | <= 15% of full load | 4.01% over the whole design (3.746 of 93.410 mW, standard cells, typical) with the routed partition of part-route-3 and the placed top; the top alone is at 19.7%, from its ungated registers | checks-1 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37% (VDD 0.366%, VSS 0.362%) | part-signoff-3 |
| Request to first record | <= 11 cycles | 10 (the request router's port register took one spare cycle) | bench at c9cd747 |
| Input rate | one figure per cycle | in_rate_pct 100 | bench at c9cd747 |
| Output rate | one record per cycle per port | out_rate_pct 100 (spread order); raster order 92.02 | bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | top 29 of 30, 18 of 20 (mutants-3); partition 100% and 85% | mutants-3 at c9cd747, part-signoff-1 |
| Coverage | 90% of lines and branches | whole design from the top bench 99.6% of lines, 99.2% of branches (repeated by cov-top-2, 144 s; CI runs it from commit `57b382b` on); partition run 99.4% and 98.9% | cov-top-1 at f03a3ba, cov-top-2 at 80c8901, part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 44,854 placed after routing (plan 27,000); top 55,879 placed with taps (plan 14,000), 56,664 in `top-place-22` and 65,888 after its tree; 24 SRAMs | part-signoff-3, top-place-9, top-place-22, top-cts-12 |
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

- Top placement goal (-56 ps): missed at -80.7 ps (top-place-9, repeated
  exactly by top-place-11) after four different changes (crossbar fences,
  the crossbar's registered select loop, the request router's port register
  and flags, fences for the router). The worst paths are partition 7's record
  valid from its outer edge to its buffer's head entries in the spine, and
  port 3's dispatch loop in the request router (-51.9 ps). A landing register
  at each buffer's input cost the output rate (99.98%), so it was not kept
  (runs/swb_top_place_6.rst). The placements that followed for routing are
  worse (-121.0 to -482.6 ps, runs/swb_top_grt_1.rst).
- Top global route overflows. The partitions' view obstructed M1 to M6, so
  the top had no horizontal layer over them and all horizontal wiring shared
  three 12 um channels. After the placement fixes of runs/swb_top_grt_2.rst
  (157,980 to 43,404 tracks for the placement alone, `top-place-22`), the
  view now gives M6 as the routed partition's own shapes, which leaves 1,179
  of its 2,489 M6 tracks free across the partition, and the same placement
  probed at 6,179 tracks (`top-grt-17`, runs/swb_top_route_1.rst). The
  flow's global route after the tree (`top-grt-21`, 10 extra iterations)
  still left 17,938 tracks, 12,459 of them on M7, the only vertical layer
  over the partitions, over the third and fourth columns (the crossbar's
  slices and control) and at the second gap's spine crossing. The route
  goes on with that overflow in this first full pass. Moving crossbar
  traffic off the long vertical runs is the next step.
- Top clock tree (`top-cts-13`): with a trim band of 40 ps the tree added
  3,473 trim buffers (about 7,900 before) and put the top's registers at
  832.0 to 878.5 ps and the partitions' at 827.0 to 896.8 ps at SS (the
  step's own estimate). Setup after the tree is -233.1 ps, hold +15.0 ps
  (flow SDC, placement parasitics), with 8,329 hold buffers. The worst
  paths are the crossbar's record buffer enables, which fan out to all
  sixteen record slices, and clock gate enables. The flow had timed
  `scan_en` at the mission period until commit `d6f814b`, which is where
  `top-cts-12`'s -776.7 ps came from.
- Flat timing and core skew with extracted parasitics, the top's scan shift
  simulation, and SLVT share, channels, chains and idle power on final
  databases all wait for the routed top.
- The partition's flow SDC, like the top's before commit `d6f814b`, times
  `scan_en` and `test_mode` at the mission period in the flow's own mode,
  so its repair buffered those trees for 1.1 ns; that adds to its
  utilization. A rebuild with the same bound has not been run.
- The partition's view leaves M6 open where the routed partition has no
  shapes, so a partition change that adds M6 wires (the kit update's ECO
  too) needs a new view and the top's routes over it checked again.
- The finished partition is above the utilization band (64.7% against 50 to
  62%) because of its hold and repair cells. Its setup margin is +64.7 ps,
  half of the previous build's, on the `rq_valid` input behind a hold delay
  cell (runs/swb_part_final_2.rst).
- Partition: two control mutants survive that the top bench cannot reach (a
  partition-internal busy term, and a staging-word write that nothing reads).
- RTL freeze is not declared, since the top has not routed.
- The partition's planned size (27,000 cells) and the top's (14,000) are far
  below what the RTL needs; the locked size settings are twice the estimates.
- The kit update and its ECO.
