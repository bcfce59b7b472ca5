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

![Routed partition, run part-route-3](runs/swb_part_route_3.png)

The design is **not signed off**. Closed so far: the specification, the
protocol models, the RTL, the testbench, placement at both levels at 900 MHz,
and a routed partition with its GDS and a first full sign-off run. Open: the
partition's last misses (one hold path, scan enable slew, four unbuffered scan
inputs, one router marker), the top's clock tree and routing, sign-off of the
top, RTL freeze, the kit update and its ECO. Figures below come from the runs
that the table names, all on the RTL of commit `872431e`; run records in
`runs/` name their own commits.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +124.4 ps routed and extracted (sign-off); top -26.7 ps at placement on the placed partition's views, -88.1 ps on its clock-tree views (crossbar loop, goal -56 ps), -425.7 ps after the first top tree | part-signoff-1, top-place-3, top-place-4, top-cts-1 |
| Hold at FF and SS | slack >= 0 | partition -21.9 ps (SS), -7.5 ps (FF), one scan input path; top -0.3 ps at placement, -170.6 ps after its first tree and hold repair | part-signoff-1, top-place-3, top-cts-1 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition +3.9 ns setup (sign-off), 24 chains, longest 403 flops, every chain shifts in simulation of the routed netlist (`make scan-part`); top chains stitched at placement | part-signoff-1, top-place-3 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | part-signoff-1 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | 57.4% placed, 65.2% routed, above the script's band of 50 to 62% (hold buffers); die 1.586 (core 1.599) | part-route-3, part-signoff-1, checks-1 |
| Top channels | <= 12 um | 11.664 to 11.88 um | top-place-1 |
| SLVT share | <= 28% of cells | partition 4.15% of logic cells (routed), top 4.02% (placed), whole design 4.14% (`scripts/check_slvt.py`); the top figure is not final | part-route-3, top-place-3 |
| Core skew across the hierarchy | <= 100 ps | partition alone 55.6 ps at its flops; top alone 622 ps with the stock tree (flop latency 372 to 994 ps, partition pins 621 to 662 ps); flat timing not run | part-signoff-1, top-cts-1 |
| Idle power | <= 15% of full load | 4.01% over the whole design (3.746 of 93.410 mW, standard cells, typical) with the routed partition of part-route-3 and the placed top; the top alone is at 19.7%, from its ungated registers | checks-1 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37% | part-signoff-1 |
| Request to first record | <= 11 cycles | 9 | bench at 872431e |
| Input rate | one figure per cycle | in_rate_pct 100 | bench at 872431e |
| Output rate | one record per cycle per port | out_rate_pct 100 (spread order); raster order 92.02 | bench at 872431e |
| Testbench strength | 26 of 30 and 14 of 20 mutants | top 29 of 30, 18 of 20 (mutants-2); partition 100% and 85% | mutants-2, part-signoff-1 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches (partition run) | part-signoff-1 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 44,881 placed after routing (plan 27,000); top 54,723 placed with taps (plan 14,000); 24 SRAMs | part-signoff-1, top-place-3 |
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
| `make ci` | the test command: bench and mutants by `signoff`, the partition through placement with its log, database and floorplan checks, early sign-off at both levels |
| `make bench` | `signoff run signoff/swb_top.toml --only lock,design,bench` |
| `make part-place`, `make top-place` | each level through placement |
| `make part-cts`, `make part-route`, `make part-final` | the partition's tree, routing, and the finishing stage (repair on the routed database, report, GDS) |
| `make top-abstract` | the partition's LEF and timing views (slow, typical, fast, one session each) from its most advanced database |
| `make part-signoff` | `signoff run signoff/swb_part.toml` on the finished partition |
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

- Partition: the hold path from `scan_in[0]`, the scan enable's slew at the
  clock gates, four scan inputs without a buffer and the router's one marker
  (`signoff/pending`, runs/swb_part_route_2.rst). The finishing stage's repair
  script is meant for them and is not yet in a routed database.
- Partition: three control mutants survive (runs/swb_part_route_2.rst).
- Top: the crossbar's one-cycle loop (buffer head, port select, pull, port
  queue load) met the placement goal on the placed partition's views (-26.7
  ps, runs/swb_top_place_3.rst) but not on the clock-tree views (-88.1 ps,
  top-place-4). An RTL change is proposed: hold each port queue's next
  partition id in a register ahead of time. Not started.
- Top: the stock tree gives 622 ps of skew and its hold repair reaches the
  buffer limit; the root clock gates need their own trunk. Global route did
  not converge (46,360 tracks of overflow in the first 20,000 cells, most of
  it the crossbar's record buses over the partitions), so a buffer's six
  entries must stay together (runs/swb_top_cts_1.rst). No top routing,
  GDS or sign-off yet.
- Flat timing and core skew across the hierarchy, the top's scan shift
  simulation, and SLVT share and idle power on final databases all wait for
  the routed top.
- The routed partition is above the utilization band (65.2% against 50 to
  62%), because of the hold delay cells.
- RTL freeze is not declared.
- The partition's planned size (27,000 cells) and the top's (14,000) are far
  below what the RTL needs; the locked size settings are twice the estimates.
- The kit update and its ECO.
