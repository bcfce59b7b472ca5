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

![Routed and finished top, M6 and M7, run top-final-14](runs/swb_top_final_14.png)

The partition is signed off (`SIGNOFF PASS swb_part`, part-signoff-7). The top, laid out a fifth time on the same RTL and partition (top-final-14), is signed off: `SIGNOFF PASS swb_top` (top-signoff-19), and flat timing across the hierarchy passes (flat-13). The kit update's ECO of both levels ran on this build and is signed off: the partition's (`SIGNOFF PASS swb_part_eco`, part-eco-signoff-5) and the top's (`SIGNOFF PASS swb_top_eco`, eco-top-signoff-8, on eco-top-14), with flat timing across the hierarchy passing on the ECO databases (eco-sim-checks-6). This is not a release: the release run has not run. What stands:

- The specification, the protocol models and the testbench. The RTL was
  frozen at commit `c9cd747` for the first two passes. The top's RTL has
  since been revised for closure, with the design review's rows T1 to T3
  and U1 to U8 as its reason (the specification's section Revision of the
  top): the record path by partition row with row FIFOs at each port, 27
  root clock gates with enable registers beside them, 13 outstanding
  requests a port, and 218 scan bits. The request router lets the last
  requests of a swath dispatch together while they fit in the remaining
  count. The partition's RTL is unchanged since `872431e`.
- Shift mode leaves `scan_en` free at both levels (`55b7e62`, with the
  top's bound of `be16dbe`), so sign-off times its change to every scan
  flop and clock gate test pin at the 10 ns period, and `make flat-timing`
  also runs in shift mode and reports the `scan_en` paths.
- The partition (part-final-8, built from an empty build folder at
  `55b7e62`) signs off: `SIGNOFF PASS swb_part` (part-signoff-7), with the
  `scan_en` paths timed in shift mode (+4.63 ns of setup at SS and +48.7 ps
  of hold at FF). Its timing views (`cc68ed2`, one session a corner) give
  no port a driving cell, since the top times its own driver of every pin,
  and give every port the input transition that the top gives the
  partitions' clock pins at that corner.
- The top of the fifth layout (top-grt-36, top-route-9, top-final-13 and
  -14; runs/swb_top_revision_7.rst) was built from synthesis on those
  views. Its finishing ECO gives every net placement estimates under the
  extraction before its slew repair, so that the nets that it makes have
  wires. It holds 15 ps of hold margin at the partitions' scan inputs and
  18 ps behind the partitions' outputs, where
  the partition's view reads hold better than flat timing (the view's
  clock-to-output delay is that of an output's latest path).
- Sign-off of top-final-14 (top-signoff-19, full run with `--record` at
  `49a9df0`, 43 minutes): `SIGNOFF PASS swb_top: 29 passed`. Setup
  +23.7 ps at SS in func mode (the `fig_tvalid` input into the band map's
  `current_band[35]`), outputs +71.0 ps (`fig_tready`); hold +2.0 ps at FF
  (the `fig_tdata[116]` input) and +20.3 ps at SS; shift mode with
  `scan_en` free +378.5 ps at SS. Every pin within the slew and capacitance
  limits (worst 0.2932 ns at SS against 0.32), clock slew 57.985 ps at TT
  (limit 60), port skew 39.8 ps at SS, 0 router violations, LVS, IR drop
  1.96%, power 274.18 mW, equivalence, gatesim, crossings, bench, coverage
  and mutants, and DRC on the 339 of 1,692 windows that sign-off samples.
- Flat timing of top-final-14 with eight copies of part-final-8 and both
  SPEFs (flat-13): setup +1.7 ps at SS, hold +2.1 ps at FF, core skew
  93.8 ps at SS and 83.4 ps at FF; in shift mode the `scan_en` tree leaves
  +370.4 ps of setup at SS (arrival 9,859.1 ps) and +46.5 ps of hold at FF.
  Every chain shifts in simulation (scan-top-11: 218 chains, 88,673 flops,
  longest 465). The project's checks (checks-13): every check passes; SLVT share 5.68% of
  the top's logic cells, 4.76% in the partition and 4.90% over the whole
  design, channels 11.664 to 11.900 um, partition utilization 54.1%, every
  scan flop on a chain; idle power 6.44% of full load (6.469 of 100.490 mW).
- The kit update (M1 to M7 capacitance 10% higher, xp33 inverters and SLVT
  clock gates banned) is applied by `scripts/kit_update.py`, and its ECO
  ran on both levels of this build (runs/kit_update_eco_4.rst). The
  partition's ECO (eco-part-10 from part-final-8) added 148 cells (0.376%)
  and signs off: `SIGNOFF PASS swb_part_eco` (part-eco-signoff-5; setup
  +46.5 ps, hold +8.8 ps). The top's ECO (eco-top-14 from top-final-14,
  runs/kit_update_eco_5.rst) gives the eight partitions the ECO
  partition's abstract, swaps 322 cells' threshold flavours, and routes
  the nets whose M6 wires lie on the ECO partition's new M6 obstructions
  again (one net). Its finishing ECO also gives two cells on the path into
  `u_part_6/bc_valid` a faster threshold flavour (a partition's timing
  view has no clock gating check, and flat timing read that path 50 ps
  worse than the view), clocks the 11 registers at the end of the
  `fig_tvalid` paths about 12 ps later through three skew buffers (flat timing
  counts the input budget from a mean clock arrival 8.3 ps later than
  sign-off), and splits off the far loads of the one net that the
  extraction read over 300 ps of slew with loads nearer its driver: 63
  cells added and 324 resized (0.658%, 0 banned; eco-changes-10).
  Sign-off (eco-top-signoff-8): `SIGNOFF PASS swb_top_eco`, setup
  +9.4 ps at SS, hold +1.6 ps at FF and +13.0 ps at SS, worst slew
  0.2935 ns, clock slew 59.659 ps at TT, IR drop 1.98%. Flat timing (eco-sim-checks-6):
  setup +9.4 ps at SS, hold +1.6 ps at FF, skew 94.5 ps at SS and 84.9 ps
  at FF, shift mode passes. Checks (eco-checks-5): every check passes; SLVT 6.03% of the top's logic cells, 4.94% over the whole design; idle power 6.46% of full load.
- `make views-frozen` wrote the hand-off views of the current build
  (views-5); the ECO's views (`make views-eco`) were written from the ECO databases of eco-part-10 and eco-top-14 (views-9). The release run (`make signoff` from a clean
  checkout) has not run: its stages add up to about nine hours in series,
  more than one session.

Figures name their runs. The partition's layout is part-final-8 at
`55b7e62`, its views those of `cc68ed2`. The top's fifth layout ran stage
by stage: top-grt-36 at `cc68ed2`, top-route-9 at `8759cf1`, top-final-13
at `116e036` and top-final-14 at `49a9df0`, which differs from top-final-13
only in the finishing ECO's step behind the partitions' outputs. Its sign-off (top-signoff-19), flat timing (flat-13), scan (scan-top-11) and checks (checks-13) ran on top-final-14 with part-final-8; top-final-13's (top-signoff-18, flat-12, checks-12) are in the same record.
The bench figures are those of bench-rev-3 (`6f0433b`) and of the sign-off
runs; the clean-clone CI rehearsal ci-21 on `e1528b5` passed 8 of 8 in
about 17 minutes (ci-20 on `fda8fe6` in about 20 minutes beside the top's
ECO; later commits change only the records). Earlier tops (top-final-11 and -12) and their ECO runs are
described in runs/swb_top_revision_5.rst and runs/swb_top_revision_6.rst;
their databases are not in this build folder. The placing repair ECO of the
finishing stage (`TOP_FINAL_ECO=1`, `flow/route/final_eco.tcl`) stays in
the tree outside the default build; it last ran on the top at commit
`77ee95e` (top-final-4, stopped in its detailed route). Partition figures
come from the partition RTL of commit `872431e` and the flow of commit
`f63b83a`, rebuilt at `5f11d45` (part-final-7, part-signoff-6) and
`55b7e62` (part-final-8, part-signoff-7), the partition's ECO from commit
`24cfdc3` (part-eco-signoff-3) and from the ECO stage of `5c23e38`
(part-eco-signoff-4), and older figures from the commits their records
name. The kit update's ECO ran on part-final-8 (eco-part-10 at `64703b9`,
runs/kit_update_eco_4.rst) and top-final-14 (eco-top-14 at `f34b586`);
its sign-off runs (part-eco-signoff-5, eco-top-signoff-8), checks
(eco-checks-5), change counts (eco-changes-10), scan and flat timing
(eco-sim-checks-6) and views (views-9) ran on those databases
(runs/kit_update_eco_5.rst).

## Targets

The partition's figures are of its signed-off database. The top's are marked
"revised" for the revised RTL and layout, and "second pass" for the RTL before
the revision, whose sign-off no longer describes the current top.

| Target | Required | Design | After the kit update ECO | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.111 ns, slack >= 0 | partition +55.2 ps routed and extracted (part-signoff-5 to -7). Top (top-final-14): **+23.7 ps** in sign-off (top-signoff-19, the `fig_tvalid` input); flat timing +1.7 ps (flat-13). Earlier tops +3.4 ps (top-final-12), +7.9 ps (top-final-11); second pass -264.2 ps | partition **+46.5 ps** (part-eco-signoff-5 on part-final-8). Top (eco-top-14): **+9.4 ps** in sign-off (eco-top-signoff-8); flat timing **+9.4 ps** (eco-sim-checks-6, `u_fig_in.accepted` to `u_bcast.credit_ok`) | top-signoff-19, flat-13, part-signoff-7, part-eco-signoff-5, eco-top-signoff-8, eco-sim-checks-6 |
| Hold at FF and SS | slack >= 0 | partition +5.7 ps at FF, +23.8 ps at SS (part-signoff-5 to -7); top-final-14 **+2.0 ps** at FF and +20.3 ps at SS in sign-off (top-signoff-19); flat timing **+2.1 ps** at FF (flat-13) | partition +8.8 ps at FF (part-eco-signoff-5); top **+1.6 ps** at FF and +13.0 ps at SS (eco-top-signoff-8); flat timing +1.6 ps at FF (eco-sim-checks-6) | top-signoff-19, flat-13, part-signoff-7, part-eco-signoff-5, eco-top-signoff-8, eco-sim-checks-6 |
| Fabric clock | 2.5 ns, asynchronous | constrained; no fabric path failing at placement | same SDC | top-place-3 |
| Scan shift | 10 ns, chains <= 500 flops | partition: 24 chains, longest 403 flops, every chain shifts in simulation (`make scan-part`); shift mode passes sign-off with `scan_en` free, its paths +4.63 ns of setup at SS and +48.7 ps of hold at FF (part-signoff-7). Top-final-14: 218 chains, 11,377 top scan flops all on a chain, longest 465 flops; every chain of the routed netlists shifts (218 chains, 88,673 flops, 34,715 bits over 565 edges; scan-top-11); shift mode passes sign-off with `scan_en` free (+378.5 ps at SS, top-signoff-19); in flat timing the `scan_en` tree leaves +370.4 ps of setup at SS (latest arrival 9.86 ns) and +46.5 ps of hold at FF (flat-13); the 4 reset synchronizer flops stay off the chains behind the `test_mode` reset bypass | both ECO netlists shift (eco-sim-checks-6: 218 chains, 88,673 flops, longest 465); shift mode passes sign-off at both levels (+321.9 ps at SS at the top, eco-top-signoff-8); flat `scan_en` +313.6 ps of setup at SS, +44.1 ps of hold at FF (eco-sim-checks-6) | scan-top-11, flat-13, top-signoff-19, part-signoff-7, eco-sim-checks-6 |
| Setup / hold uncertainty | 3% / 8 ps | in both SDCs; the partition's sdc check passes | same SDCs; the ECO sdc check passes (part-eco-signoff-1) | part-signoff-3 |
| Port budgets | fig 500 ps, rd 560/450 ps, ahb 1.25 ns | in the top SDC; early sign-off sdc and constrained checks pass | same SDCs | CI run of 81f7668 |
| Partition utilization, aspect | 54%, 1.6:1 | **54.1%** on the final database of part-final-6 by the specification's rule (standard cells with taps over the core less the SRAMs and their 1 um row-cut halos, fill left out; CI holds the placed database to the band's top); 58.7% on part-final-5, whose cells the earlier measure (all cells and SRAMs over the whole core) read as 64.7%; die 1.586 (core 1.599) | 54.2%, die 1.586 (eco-checks-5 on the partition's ECO) | part-final-6, part-final-5, checks-5, checks-2, eco-checks-5 |
| Top channels | <= 12 um | 11.664 to 11.900 um, the top's rows on the M6 tracks (checks-13 on top-final-14, as checks-10 to -12) | 11.664 to 11.900 um (eco-checks-5 on eco-top-14) | checks-13, eco-checks-5 |
| SLVT share | <= 28% of cells | on the final databases (`scripts/check_slvt.py`, checks-13 on top-final-14 and part-final-8): top 5.68% of logic cells, partition 4.76%, whole design 4.90% | top 6.03%, partition 4.74%, whole design 4.94% (eco-checks-5) | checks-13, eco-checks-5 |
| Core skew across the hierarchy | <= 100 ps | top-final-14 in flat timing with both levels' SPEFs: **93.8 ps** at SS (607.5 to 701.3 ps) and 83.4 ps at FF (flat-13); top-final-12 92.6 ps (flat-11); partition alone 44.4 ps at its flops | flat timing of eco-top-14 with eight copies of the ECO partition: 94.5 ps at SS (626.5 to 720.9 ps) and 84.9 ps at FF (eco-sim-checks-6) | flat-13, flat-11, part-signoff-7, eco-sim-checks-6 |
| Idle power | <= 15% of full load | **6.44%** over the whole design (6.469 of 100.490 mW, standard cells of the top and eight partitions, typical, SRAMs excluded; checks-13 on top-final-14 with part-final-8); top-final-12 6.59% (checks-11); sign-off gives the top 274.18 mW on its workload with the partitions at their sign-off figure (top-signoff-19) | 6.46% (6.499 of 100.610 mW; eco-checks-5 on eco-top-14 and eco-part-10); sign-off gives the top 275.3 mW (eco-top-signoff-8) | checks-13, eco-checks-5, top-signoff-19, eco-top-signoff-8 |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | partition 0.37% (part-signoff-7); top-final-14 **1.96%** on VDD, 1.50% on VSS (top-signoff-19; top-final-12 1.90%) | partition 0.37% (part-eco-signoff-5); top 1.98% on VDD, 1.52% on VSS (eco-top-signoff-8) | top-signoff-19, part-signoff-7, eco-top-signoff-8 |
| Request to first record | <= 11 cycles | revised RTL: **11** on tiles of every partition, from busy and after 120 idle cycles, and for the last three requests of a swath met on three ports or on two (bench-rev-3) | same RTL; the partition ECO's gate-level bench gives 10 | bench-rev-3, top-signoff-19 |
| Input rate | one figure per cycle | in_rate_pct 100 (bench-rev-1 on the revised RTL, and before it) | same RTL; 100 in the partition ECO's bench | bench at c9cd747 |
| Output rate | one record per cycle per port | revised RTL: out_rate_pct 100, rows_out_rate_pct 100 on every port (ports alternating rows on one- and two-record tiles), stall_out_rate_pct 100 on every port under random rd_rec_ready drops, raster 92.02, with 13 outstanding requests a port (bench-rev-1; 98.11% with 12). Before the revision out_rate_pct 100 (spread order); raster order 92.02 | same RTL; 100 in the partition ECO's bench | bench-rev-1, bench at c9cd747 |
| Testbench strength | 26 of 30 and 14 of 20 mutants | revised RTL with the request router of `e574346`: top 29 of 30, 20 of 20 (bench-rev-3, ci-14); partition 100% and 90% (part-signoff-7) | same RTL and bench; partition mutants 100% and 90% in part-eco-signoff-1 | bench-rev-3, ci-14, part-signoff-7 |
| Coverage | 90% of lines and branches | revised RTL: 99.67% of lines, 99.27% of branches (bench-rev-3); partition run 99.37% and 98.80% (part-signoff-7) | same RTL; partition 99.4% and 99.0% in part-eco-signoff-1 | bench-rev-3, part-signoff-7 |
| Size | about 230,000 placed cells, 24 SRAMs | partition 38,592 synthesized, 39,316 placed after routing (part-final-6 to -8; plan 27,000, corrected plan 39,000); top 50,178 synthesized cells and 58,806 placed after routing without taps and fill (top-signoff-19 on top-final-14; plan 14,000, corrected plan 37,000); whole design 373,334 logic cells with eight partitions (checks-13); 24 SRAMs | partition 39,464 placed (part-eco-signoff-5); top 58,869 placed (eco-top-signoff-8) | top-signoff-19, checks-13, part-signoff-7, eco-top-signoff-8 |
| Kit update ECO | zero banned instances, <= 10% of cells changed per level, no macro, port or outline moved, every target met | -- | partition from part-final-8: 0 banned, 148 of 39,316 cells changed (0.376%, all added), `SIGNOFF PASS swb_part_eco` (part-eco-signoff-5). Top from top-final-14: 0 banned, 387 of 58,806 cells changed (0.658%: 63 added, 324 resized in place), macros, die, core and ports unchanged (eco-changes-10), `SIGNOFF PASS swb_top_eco` (eco-top-signoff-8 on eco-top-14); flat timing passes (eco-sim-checks-6) | eco-changes-10, part-eco-signoff-5, eco-top-signoff-8, eco-sim-checks-6 |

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
| `make flat-timing` | the top and eight partition copies timed flat with their SPEFs, in func and then shift mode: setup at SS, hold at FF, core_clk skew at both, and in shift mode the worst `scan_en` path at both |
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

- Hold margins at the top: sign-off reads the partitions through their
  timing views, whose clock-to-output arc for each output is that of the
  latest path, and whose hold values at inputs read a few ps better than
  flat timing. The finishing ECO therefore holds 15 ps at the partitions'
  scan inputs and 18 ps behind their outputs, and flat timing (flat-13)
  passes with +2.1 ps of hold. The margins are measured on one layout, not
  derived per pin; a top whose flat hold misses needs them again.
- The partition's own finishing ECO (`flow/route/final_eco.tcl`) reads its
  SPEF without placement estimates, as the top's did, so a net that it
  makes has no wire in its session. Its sign-off found no slew violation
  (part-signoff-7), and it was not changed, since the partition was not
  laid out again.
- Top routing: the global route leaves 1,832 tracks of overflow at the
  north and south ends of gap 3 (top-grt-36; 1,797 in top-grt-35), where
  three placements aimed there did not clear it. The detailed route
  (top-route-9) left 6 violations and the finishing ECO's route cleared
  them.
- The threshold swap stage (`flow/route/final_vt_swap.tcl`) still reads the
  SDC before the SPEF, so its port budgets count from a clock arrival about
  13 ps early at the fast corner; the finishing ECO after it reads them in
  the right order (runs/swb_top_revision_5.rst).
- Kit update ECO of the top: three steps of its finishing ECO
  (`flow/route/fix_eco.tcl`, set in `eco/eco.mk`) answer what this one
  layout showed. The margin of 60 ps at partition inputs stands for the
  clock gating check that the partition's views lack (flat timing read
  50.6 ps worse than the view at `u_part_6/bc_valid`), and the skew step's
  margin of 20 ps for the later input reference of flat timing (8.3 ps);
  neither is derived per pin. The slew step judges nets by the extraction
  before the ECO: a net that `repair_design` rebuilds is judged by its
  placement estimate alone until sign-off (199.2 ps where the routed net
  read 0.3183 to 0.3328 ns in eco-top-11 to -13); sign-off's worst slew is
  now 0.2935 ns at SS on `_67974_/A2`.
- The ECO's frozen check names 14 leaf buffers and 13 registers of this
  ECO by name (`signoff/swb_top_eco.toml`); another ECO run that picks other
  leaves or registers must list them again.
- Release 1.0: the release run (`make signoff` from a clean checkout with
  build/ empty) has not run; its stages take about nine hours in series.
  The partition (part-final-8) was built from an empty build folder, and
  the top was later laid out again from synthesis on it (top-grt-36 to
  top-final-14), stage by stage.
- Views: the frozen views (views-5) and the ECO's (views-9) are of the
  current build.
- The comment above the rail stacks in `flow/floorplan/swb_top_pdn.tcl`
  gives the old stacks' pads as 0.544 um and 15 M3 tracks; the databases
  of the probes give 0.496 um and 14 (runs/swb_top_revision_4.rst).
- Mutants: the bench kills 29 of 30 and 20 of 20 on the revised RTL, with
  99.67% of lines and 99.27% of branches covered (bench-rev-3 and ci-14, on
  the request router of `e574346`; top-signoff-19 again 29 of 30). The survivor, the fabric side's
  `cfg_drop` clear, cannot be observed at any port: a transfer never starts
  while `cfg_drop` is set. A hand-applied mutant of a root gate's hold
  counter passes every run, since its only effect is an earlier STATUS idle,
  which no test times.
- The requirements' cell estimates (27,000 a partition, 14,000 at the top)
  are far below what the RTL needs; the specification carries the corrected
  plan (about 39,000 and 37,000) and the locked size settings are twice it.
  The top synthesizes to 50,178 cells and places 58,806 after routing
  (top-signoff-19).
