PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = swb_part
export DESIGN_NICKNAME = swb_part

# SOURCES
PART_RTL ?= $(PROJECT_DIR)/rtl/swb_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/swb_part*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/swb_sram_*.sv))
export VERILOG_FILES = $(PART_RTL)
export SDC_FILE = $(FLOW_DIR)/sdc/swb_part.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEFS)
export ADDITIONAL_LIBS = $(RAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The stock adder map gives FAx1 ripple chains that miss 1.111 ns at the slow corner.
export ADDER_MAP_FILE :=

# FLOORPLAN
export DIE_AREA = 0 0 100.44 159.30
export CORE_AREA = 1.08 1.08 99.36 158.22
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan/swb_part_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap_scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/swb_part_macros.tcl
export POOL_ORIENTATION = MY
export BANK_ORIENTATION = R0
# Bank 1's rd_out[0] pin lies 48 nm above its bottom edge on M4. Stacked flush,
# its wire met bank 0's M4 obstruction in every route, so the banks stand one
# origin step apart.
export BANK_GAP = 2.16
export TARGET_UTILIZATION = 54
export TARGET_ASPECT_RATIO = 1.6
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/swb_part_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/swb_part_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch_scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export SCAN_CHAIN_LIMIT = 500

# CLOCK TREE
# The stock repair after the tree runs on the SDC as read with ideal clocks.
# It is skipped, and the POST hook reads the SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export SWB_PART_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/route/fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route/clear_markers.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/route/final_corners.tcl

# REPAIR
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
