PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = swb_top
export DESIGN_NICKNAME = swb_top

# SOURCES
# The partition is a black box here, known only by its abstract views.
PART_RTL_FILES = $(wildcard $(PROJECT_DIR)/rtl/swb_part*.sv $(PROJECT_DIR)/rtl/swb_sram_*.sv)
TOP_RTL ?= $(PROJECT_DIR)/rtl/swb_pkg.sv \
  $(filter-out $(PART_RTL_FILES) %/swb_pkg.sv, $(sort $(wildcard $(PROJECT_DIR)/rtl/swb_*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(FLOW_DIR)/sdc/swb_top.sdc
export SWB_SDC = $(SDC_FILE)

# LIBRARIES
PART_VIEWS ?= $(PROJECT_DIR)/build/flow/swb_part_abstract
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PART_VIEWS)/swb_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/swb_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/swb_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/swb_part_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/swb_top/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=

# FLOORPLAN
# Two rows of four partitions with channels of at most TOP_CHANNEL um all round.
# The die follows the partition outline in the abstract LEF. Columns step in
# whole sites and M5 tracks (0.432 um) and rows in whole rows (0.27 um), so
# the channels come out a little under TOP_CHANNEL.
export TOP_CHANNEL = 12
PART_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_VIEWS)/swb_part.lef)
TOP_DIE = $(shell echo $(PART_SIZE) | awk -v c=$(TOP_CHANNEL) '{ \
  edge = int(c / 0.432) * 0.432; pitch = int(($$1 + c) / 0.432) * 0.432; \
  row_gap = int(c / 0.27) * 0.27; \
  printf "%.3f %.3f", 2 * edge + 3 * pitch + $$1, 2 * $$2 + 3 * row_gap }')
CORE_EDGE = 1.08
export DIE_AREA = 0 0 $(TOP_DIE)
export CORE_AREA = $(CORE_EDGE) $(CORE_EDGE) \
  $(shell echo $(TOP_DIE) | awk '{printf "%.3f %.3f", $$1 - $(CORE_EDGE), $$2 - $(CORE_EDGE)}')
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan/swb_top_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/swb_top_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/swb_top_pdn.tcl

# The top's own scan chains follow the partitions' chains on the scan ports.
# The record path by row has about 10,800 flops on core_clk, so 24 chains
# keep each near 450 flops against the limit of 500.
export SCAN_CORE_CHAINS = 24
export SCAN_FAB_CHAINS = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/swb_top/post_floorplan.tcl

# Record path regions of the north row, in um of the die; the south row
# mirrors them about the spine. The record data of partitions 0 and 1 share
# the channel over the third column from the first edge, split at the
# second. The partition queues and partition 2's record data take the gap
# east of the third column, from the channel down to TOP_QUEUE_DEPTH from the
# die edge (56% of the region at 70.2 um once the channel's rows are left
# out, 37% at 100.44 um), and the
# row result registers the east strip within TOP_RESULT_DEPTH. The port
# registers take the spine from TOP_PORT_WINDOW_WEST to the east strip.
export TOP_RECORD_DATA_EDGES = 235.33 286.04
export TOP_QUEUE_DEPTH = 100.44
export TOP_RESULT_DEPTH = 34.56
export TOP_PORT_WINDOW_WEST = 437.00
# The row select takes its ports' selects in front of the row result
# registers and comes to 56% of its region on the synthesized netlist.
export TOP_FENCE_UTILIZATION = 58
# A column at the die edge stays outside the fences for the port buffers,
# which belong to no group.
export TOP_FENCE_PORT_COLUMN = 1.08
# Each partition gate and broadcast gate, with its enable register, is
# fenced in a box of this width and height in the spine at its column.
export TOP_GATE_BOX = 4.32 2.16
# The band map and the request router are fenced above and below the spine
# in the gap east of the second column, at this utilization. At 45% the band
# map, whose allocation keeps its enable muxes, would reach past the north
# channel.
export TOP_LOGIC_UTILIZATION = 50

# PLACEMENT
export PLACE_DENSITY = 0.60
# The congestion estimate counts the partitions' obstructions as overflow
# (78% of the tiles, the partitions' share of the core), so routability mode
# only inflates cells. Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Buffers that timing-driven placement keeps are placed while the cells are
# still spread, and in a 12 um channel the density keeps them from passing
# one another later. Record buses then ran back and forth along the channels
# (top-place-16), so its buffers are dropped and the resize step buffers the
# final placement.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/swb_top/stitch_scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/swb_top/drop_fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export SCAN_CHAIN_LIMIT = 500

# CLOCK TREE
# The stock repair after the tree runs on the SDC as read with ideal clocks.
# It is skipped, and the POST hook reads the SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
# The PRE hook builds the trunk and the segment taps by hand and adds
# -clk_nets with the segments' nets, which are all that the builder sees.
# A leaf buffer takes at most 24 registers within 40 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW_DIR)/swb_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/swb_top/post_cts.tcl
# The trunk runs along the spine from core_clk to a root node at the east
# edge of the second gap, in two equal branches to leaf nodes at the third
# and first gaps, and from each to two column buffers below the partitions'
# clock pins, with repeaters at most TOP_TRUNK_SEGMENT um apart. The
# partition gates stand at their pins as TOP_PARTITION_GATE.
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT = 80
export TOP_PARTITION_GATE = ICGx4_ASAP7_75t_R
# Every other root gate stands in its segment as TOP_SEGMENT_GATE.
export TOP_SEGMENT_GATE = ICGx4_ASAP7_75t_R
# Every segment gate, and every group of ungated registers by channel, takes
# one TOP_TAP_BUFFER on the nearest node. Delay buffers behind it bring the
# segment's registers to within TOP_TAP_TOLERANCE ps of the middle of the
# partitions' register window; TOP_TAP_DELAY_STEP is about one delay
# buffer's delay at the slow corner. A segment gate should drive at most
# TOP_GATE_FANOUT loads.
export TOP_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TAP_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TAP_DELAY_STEP = 20
export TOP_TAP_TOLERANCE = 15
# Leaves whose registers lie early within their segment get delay buffers in
# front of them, up to this spread below the top's latest register.
export TOP_LEAF_SPREAD = 90
export TOP_GATE_FANOUT = 8
# The repair after the tree works on placement parasitics, and aims this
# far inside the slew and capacitance limits (percent) and the setup
# requirement (ps), for what routing adds.
export TOP_CTS_SLEW_MARGIN = 20
export TOP_CTS_CAP_MARGIN = 10
export TOP_CTS_SETUP_MARGIN = 25

# ROUTING
# The floorplan stage stores these layer settings in the database, and the
# route stage sources them again so that it follows the file.
# The global route goes on with whatever overflow is left after its extra
# iterations, so that the detailed route and sign-off give every check a
# figure; the overflow left is listed in the run's record. With 30 extra
# iterations (top-grt-18, stopped at the 19th) the vertical overflow fell
# only from 13,380 to 11,671 tracks between the 10th and the 15th, at up to
# four minutes an iteration, so the route stops after 10.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stage's repair after the route was skipped while the top missed
# setup by far: in top-grt-21 its setup repair ran 40 minutes on 977
# endpoints without moving the worst slack (-287.7 ps), and was stopped.
# The revised top came out of its tree within 13 ps (top-cts-22) but its
# routed database missed setup by 132.2 ps and the slew limit on 1,304 pins
# (top-signoff-4), so the stage repairs again on the global route's
# parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
# The kit has no antenna diode cell (GRT-0246), and with overflow left the
# stage's antenna repair left no global route behind it, so the parasitic
# estimate after it stopped the stage (EST-0005, top-grt-22).
export SKIP_ANTENNA_REPAIR = 1
export FASTROUTE_TCL = $(FLOW_DIR)/swb_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/swb_top/pre_global_route.tcl
# The detailed route stops after 30 iterations; markers left then are
# listed, and the router's later iterations seldom clear a stubborn one.
export DETAILED_ROUTE_END_ITERATION = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/swb_top/report_channels.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route/clear_markers.tcl

# DETAILED ROUTE
# The first full pass stops the detailed route after iteration 5, which
# overrides the limit under ROUTING. The global route of top-grt-21 left
# 17,938 tracks of overflow. In top-route-1 (12 threads) iterations 0 to 3
# took 27, 30, 8 and 6 minutes and left 28,476, 3,476, 2,509 and 560
# markers. Its marker repair round (clear_markers.tcl) then ran a whole new
# detailed route: its iteration 0 took 17 minutes and found 4,354 markers,
# with no iteration limit, so the run was stopped. The top therefore skips
# the marker repair hook, and the markers left go to sign-off's DRC.
# In top-route-2 iterations 4 and 5 took 4 and 3.4 minutes and the markers
# were still falling (421 to 222), so the route now stops after iteration 12.
export DETAILED_ROUTE_END_ITERATION = 12
export POST_DETAIL_ROUTE_TCL =

# FINISHING
# The partitions' layout comes from the finished partition's GDS.
PART_GDS ?= $(PROJECT_DIR)/build/flow/swb_part/results/asap7/swb_part/base/6_final.gds
export ADDITIONAL_GDS = $(PART_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/swb_top/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/route/final_corners.tcl
# The finishing stage's threshold swaps (flow/route/final_vt_swap.tcl) read
# the flow's own extraction, one SPEF for both corners. On top-final-7 that
# read the worst input path at +10.2 ps where sign-off read -8.8 ps
# (top-signoff-8), and left 9 nets over the slew limit where sign-off counted
# 16 pins at SS, so the swaps aim 30 ps inside setup and at 80% of the slew
# limit (10 ps and 90% in top-final-7).
export VT_SWAP_SETUP_MARGIN = 30
export VT_SWAP_SLEW_PCT = 80
# The finishing ECO after the swaps (flow/route/fix_eco.tcl) brings the
# top's early registers to within FIX_SKEW_TARGET (94 ps) of the
# partitions' latest register at the slow corner. That register lies
# TOP_PART_LATENCY ps behind the partition's clock pin: in flat-8 (part-final-7
# in top-final-8) partition 0's latest register arrived at 688.0 ps and its
# clock pin at 389.0 ps, both midway between early and late. Sign-off bounds
# clock slew at 60 ps at the typical corner; the one pin over it in
# top-signoff-9 (63.6 ps) read 66.2 ps at the slow corner, and every other
# clock pin 59.7 ps or less, so a clock net whose slow-corner slew is over
# TOP_FIX_CLOCK_SLEW ps gets a stronger driver.
export TOP_PART_LATENCY = 299.0
export TOP_FIX_CLOCK_SLEW = 60

# REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
