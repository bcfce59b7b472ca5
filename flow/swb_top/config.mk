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
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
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
export SCAN_CORE_CHAINS = 20
export SCAN_FAB_CHAINS = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/swb_top/post_floorplan.tcl

# The crossbar is fenced in slices of XBAR_SLICE_BITS record data bits:
# XBAR_GAP_SLICES above and as many below its control in the gap east of the
# third partition column, XBAR_STRIP_SLICES in the east strip, and
# XBAR_OUTER_SLICES in each of the north and south channels over the third
# and fourth columns. A column at the die edge stays outside the fences for
# the render port buffers, which belong to no group.
export XBAR_SLICE_BITS = 4
export XBAR_GAP_SLICES = 3
export XBAR_STRIP_SLICES = 4
export XBAR_OUTER_SLICES = 3
export XBAR_FENCE_UTILIZATION = 50
export XBAR_CONTROL_UTILIZATION = 45
export XBAR_FENCE_PORT_COLUMN = 2.16
# The band map and the request router are fenced above and below the spine
# in the gap east of the second column (gap), at this utilization, or in the
# north and south channels over the first two columns (channels).
export TOP_LOGIC_FENCES = gap
export TOP_LOGIC_UTILIZATION = 45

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
# The PRE hook adds -clk_nets with the clock ports' nets and the root gates'
# nets, which are all that the builder sees.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
# Every other clock gate gets a local tree of its own before the build. Its
# registers are split into groups of at most TOP_LOCAL_SINKS within a half
# perimeter of TOP_LOCAL_REACH um, one TOP_LOCAL_BUFFER a group, and a gate
# whose registers fit one group drives them itself.
export TOP_LOCAL_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_LOCAL_SINKS = 24
export TOP_LOCAL_REACH = 40
export TOP_LOCAL_FANOUT = 8
# After the build, each gate goes back on a net of its parent's tree within
# TOP_HANG_REACH um, at most TOP_HANG_LOADS gates a net, or through repeaters.
# TOP_HANG_WIRE (ps a um) estimates the delay of the branch to the gate.
export TOP_HANG_REACH = 40
export TOP_HANG_LOADS = 8
export TOP_HANG_WIRE = 0.6
# The POST hook then delays every subtree of the top's registers that is
# more than TOP_TRIM_TOLERANCE ps early against the latest one, until it is
# within that band, in steps of one trim buffer ahead of the subtree's
# driver. TOP_TRIM_STEP is set just above that buffer's delay at the slow
# corner. A band of 10 ps took about 7,900 trim buffers in top-cts-12, and
# each round's latest register rose (870.4 to 1,104.1 ps over eight rounds),
# since the buffers themselves became the latest once legalized. The core
# skew target is 100 ps, and the partitions' registers span about 70 ps.
export TOP_TRIM_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TRIM_STEP = 20
export TOP_TRIM_TOLERANCE = 40
export PRE_CTS_TCL = $(FLOW_DIR)/swb_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/swb_top/post_cts.tcl
# The partitions' root gates get a trunk of their own after the tree, with
# repeaters at most TOP_TRUNK_SEGMENT um apart. Delay buffers then centre the
# partitions' register latency on the top's within TOP_TRUNK_TOLERANCE ps.
# Each partition gate stands TOP_GATE_CLEARANCE um from its partition's edge,
# beyond the rows halo.
export TOP_GATE_CLEARANCE = 1.08
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT = 80
export TOP_TRUNK_TOLERANCE = 10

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
# The stage's repair after the route is skipped in this first pass: in
# top-grt-21 its setup repair ran 40 minutes on 977 endpoints without
# moving the worst slack (-287.7 ps), and was stopped.
export SKIP_INCREMENTAL_REPAIR = 1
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

# REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
