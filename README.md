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

![Top placement, run top-place-1](runs/swb_top_place_1.png)

The design is **not signed off**. Closed so far: the specification, the
protocol models, the RTL, the testbench and the flow through placement at both
levels. Open: clock trees, routing, sign-off at every level, the kit update and
its ECO. Figures below come from commit `f559c2d` (run records in `runs/` name
their own commits).

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +236 ps, top -156 ps (crossbar), both at placement | part-place-2, top-place-2 |
| Hold at FF | slack >= 0 | -15.3 ps (partition), -5.2 ps (top), before any tree or hold repair | part-place-2, top-place-2 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | top-place-2 |
| Scan shift | 10 ns, chains <= 500 flops | partition +4.0 ns setup at placement, 24 chains, longest 403 flops; top chains not stitched yet | part-place-2 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; early sign-off sdc check passes at both levels | CI run of 81f7668 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | 54.9% before scan, 57.5% placed; 1.599 | part-place-2 |
| Top channels | <= 12 um | 11.664 to 11.88 um | top-place-1 |
| SLVT share | <= 28% of cells | partition 5.1% placed (part-place-1), top 9.5% synthesized (top-place-1); no script counts it yet | part-place-1, top-place-1 |
| Core skew across the hierarchy | <= 100 ps | not measured (no clock tree yet) | -- |
| Idle power | <= 15% of full load | not measured | -- |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | not measured | -- |
| Request to first record | <= 11 cycles | 9 | bench, latency run at f559c2d |
| Input rate | one figure per cycle | in_rate_pct 100 | bench, workload run at f559c2d |
| Output rate | one record per cycle per port | out_rate_pct 100 (spread order); raster order 92.02 | bench at f559c2d |
| Testbench strength | 26 of 30 and 14 of 20 mutants | 29 of 30, 18 of 20 | mutants-2 |
| Size | about 230,000 placed cells, 24 SRAMs | partition about 39,000 synthesized (plan 27,000), top 36,796 (plan 14,000): about 350,000 in all; 24 SRAMs | part-place-1, top-place-1 |
| Kit update ECO | every target met, <= 10% cells changed | not started | -- |

The cell counts are above the plan's estimates because the partition holds
about 9,900 flops where the plan counted 5,200, and the crossbar's record
buffers alone are 3,264 flops. Nothing was cut or padded to meet the estimate.

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, KLayout, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants by `signoff`, the partition through placement with its log, database and floorplan checks, early sign-off at both levels |
| `make bench` | `signoff run signoff/swb_top.toml --only lock,design,bench` |
| `make part-place`, `make -f flow/top.mk top-place` | each level through placement |
| `make model` | the Murphi protocol models, outside CI |
| `make reset-check` | four-state simulation of the RTL in Icarus: no control output unknown from the second edge of each reset to 100 cycles after release |
| `make scan-part`, `make scan-top` | chains traced in the final database and shifted through every one at once in Icarus (`SCAN_PART_DB`, `SCAN_TOP_DB` name others) |
| `make flat-timing` | the top and eight partition copies timed flat with their SPEFs: setup at SS, hold at FF, core_clk skew at both |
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
| `flow/` | ORFS configurations, hook scripts, constraints by level |
| `scripts/` | stage stamps, floorplan check, CI steps, layout pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run records and layout pictures |

## Open items

- Clock trees, routing and full sign-off at both levels.
- The top misses setup by 156 ps at placement in the crossbar's pull path,
  which crosses the die twice (runs/swb_top_place_2.rst); the goal at
  placement is -56 ps.
- The top's own scan chains are not swapped or stitched.
- The partition's planned size (27,000 cells) and the top's (14,000) are far
  below what the RTL needs; the locked size settings are twice the estimates.
- Idle power and IR drop scripts are not written, and flat timing waits for
  the routed databases.
- The kit update and its ECO.
