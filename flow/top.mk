FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 4
SIGNOFF ?= signoff
OPENROAD ?= openroad

STAMP = $(PYTHON) scripts/stage_stamp.py
comma := ,

PART_RESULTS ?= build/flow/swb_part/results/asap7/swb_part/base
PART_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top-abstract top-synth top-floorplan top-place top-early top-cts top-grt top-route top-final clean-top

# STAGE STAMPS
# $(call top_stage,STAMP,OUTPUTS,INPUTS,SETTINGS,COMMAND) reruns COMMAND only
# when the content of INPUTS or SETTINGS differs from the last successful run.
define top_stage
	@if $(STAMP) check $(1) --outputs $(2) --inputs $(3) --settings '$(4)'; then \
	  echo "$(notdir $(1)): inputs unchanged, nothing to do"; \
	else \
	  $(5) && $(STAMP) write $(1) --inputs $(3) --settings '$(4)'; \
	fi
endef

# PARTITION ABSTRACT
# Views come from the most advanced partition database, unless ABSTRACT_DB names one.
ABSTRACT_WORK = build/flow/swb_part_abstract
ABSTRACT_DB ?= $(firstword $(wildcard $(addprefix $(PART_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
ABSTRACT_VIEWS = $(ABSTRACT_WORK)/swb_part.lef \
  $(foreach corner,slow typical fast,$(ABSTRACT_WORK)/swb_part_$(corner).lib)
ABSTRACT_INPUTS = $(ABSTRACT_DB) $(wildcard flow/abstract/*)
ABSTRACT_ENV = FLOW_HOME=$(FLOW_HOME) ABSTRACT_DB=$(abspath $(ABSTRACT_DB)) \
  ABSTRACT_SPEF=$(abspath $(basename $(ABSTRACT_DB)).spef) \
  ABSTRACT_SDC=$(CURDIR)/flow/abstract/swb_part_views.sdc
ABSTRACT_OPENROAD = $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

# write_timing_model with several corners loaded gives every view the slow
# clock-to-output, so each corner gets a session of its own. The flow uses
# the slow and fast views, sign-off the typical one too.
define abstract_views
(cd $(ABSTRACT_WORK) && \
$(ABSTRACT_ENV) ABSTRACT_LEF=swb_part.lef $(ABSTRACT_OPENROAD) $(CURDIR)/flow/abstract/write_lef.tcl > lef.log 2>&1 && \
$(ABSTRACT_ENV) ABSTRACT_CORNER=slow ABSTRACT_LIB=swb_part_slow.lib $(ABSTRACT_OPENROAD) $(CURDIR)/flow/abstract/write_timing.tcl > slow.log 2>&1 && \
$(ABSTRACT_ENV) ABSTRACT_CORNER=typical ABSTRACT_LIB=swb_part_typical.lib $(ABSTRACT_OPENROAD) $(CURDIR)/flow/abstract/write_timing.tcl > typical.log 2>&1 && \
$(ABSTRACT_ENV) ABSTRACT_CORNER=fast ABSTRACT_LIB=swb_part_fast.lib $(ABSTRACT_OPENROAD) $(CURDIR)/flow/abstract/write_timing.tcl > fast.log 2>&1 && \
grep -h FLW-0930 slow.log typical.log fast.log)
endef

top-abstract:
	@test -n "$(ABSTRACT_DB)" || { echo "top-abstract: no partition database in $(PART_RESULTS)" >&2; exit 1; }
	@mkdir -p $(ABSTRACT_WORK)
	$(call top_stage,$(ABSTRACT_WORK)/stamps/views,$(ABSTRACT_VIEWS),$(ABSTRACT_INPUTS),$(abspath $(ABSTRACT_DB)),$(abstract_views))

# TOP
TOP_WORK = build/flow/swb_top
TOP_CONFIG = flow/swb_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/swb_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/swb_top/base
TOP_RTL = rtl/swb_pkg.sv $(filter-out rtl/swb_pkg.sv rtl/swb_part% rtl/swb_sram_%,$(sort $(wildcard rtl/swb_*.sv)))
TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=. NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(PART_DONT_USE)'

# The synthesis stage's database reads the partition's LEF, and the later
# stages take the partition's master from that database.
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/swb_top/synth.tcl flow/sdc/swb_top.sdc $(ABSTRACT_WORK)/swb_part_slow.lib \
  $(ABSTRACT_WORK)/swb_part.lef \
  $(TOP_CONFIG)@SOURCES$(comma)LIBRARIES$(comma)SYNTHESIS
TOP_FLOORPLAN_INPUTS = $(TOP_WORK)/stamps/synth $(ABSTRACT_VIEWS) $(wildcard flow/floorplan/swb_top_*.tcl) \
  flow/swb_top/post_floorplan.tcl flow/swb_top/swap_scan_flops.tcl $(TOP_CONFIG)@FLOORPLAN
TOP_PLACE_INPUTS = $(TOP_WORK)/stamps/floorplan $(TOP_CONFIG)@PLACEMENT flow/swb_top/report_place.tcl \
  flow/swb_top/stitch_scan_chains.tcl flow/swb_top/drop_fences.tcl flow/swb_top/channel_cells.tcl \
  flow/connect_supplies.tcl

top-synth: top-abstract
	@mkdir -p $(TOP_WORK)
	$(call top_stage,$(TOP_WORK)/stamps/synth,$(TOP_RESULTS)/1_synth.odb,$(TOP_SYNTH_INPUTS),$(PART_DONT_USE),\
	  $(TOP_ORFS) clean_synth && $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,$(TOP_WORK)/stamps/floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOORPLAN_INPUTS),$(PART_DONT_USE),\
	  $(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call top_stage,$(TOP_WORK)/stamps/place,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE_INPUTS),$(PART_DONT_USE),\
	  $(TOP_ORFS) clean_place && $(TOP_ORFS) do-place && $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/swb_top/report_place.tcl)

top-early: top-place
	$(SIGNOFF) run signoff/swb_top.toml --early $(TOP_RESULTS)/3_place.odb

# TOP BACK END
# As in the partition, the flow's metrics are skipped from the tree on and the
# hooks report instead.
TOP_BACK_ORFS = $(TOP_ORFS) SKIP_REPORT_METRICS=1
TOP_BACK_SETTINGS = $(PART_DONT_USE) SKIP_REPORT_METRICS=1

TOP_CTS_INPUTS = $(TOP_WORK)/stamps/place flow/swb_top/pre_cts.tcl flow/swb_top/post_cts.tcl flow/swb_top/clock_sites.tcl \
  flow/swb_top/clock_trunk.tcl flow/swb_top/clock_taps.tcl flow/swb_top/clock_segments.tcl \
  flow/swb_top/stitch_scan_chains.tcl flow/sdc/swb_top.sdc \
  '$(TOP_CONFIG)@CLOCK TREE$(comma)REPAIR'
TOP_GRT_INPUTS = $(TOP_WORK)/stamps/cts flow/swb_top/fastroute.tcl flow/swb_top/pre_global_route.tcl \
  flow/swb_top/report_channels.tcl \
  $(TOP_CONFIG)@ROUTING$(comma)REPAIR
TOP_ROUTE_INPUTS = $(TOP_WORK)/stamps/grt flow/route/clear_markers.tcl '$(TOP_CONFIG)@DETAILED ROUTE'
TOP_FINAL_INPUTS = $(TOP_WORK)/stamps/route flow/swb_top/pre_final_report.tcl flow/route/final_corners.tcl \
  flow/route/final_extract.tcl flow/route/final_eco.tcl flow/route/final_vt_swap.tcl flow/route/fix_eco.tcl \
  flow/sdc/swb_top.sdc $(PART_RESULTS)/6_final.gds \
  $(TOP_CONFIG)@FINISHING

top-cts: top-place
	$(call top_stage,$(TOP_WORK)/stamps/cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_CTS_INPUTS),$(TOP_BACK_SETTINGS),\
	  $(TOP_BACK_ORFS) clean_cts && $(TOP_BACK_ORFS) do-cts)

# Global route is a stage of its own, so that the channels are judged
# before the detailed route starts from its database. The flow's clean step
# leaves the congestion reports of the last run, so they go first.
top-grt: top-cts
	$(call top_stage,$(TOP_WORK)/stamps/grt,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_GRT_INPUTS),$(TOP_BACK_SETTINGS),\
	  rm -f $(TOP_WORK)/reports/asap7/swb_top/base/congestion-*.rpt && \
	  $(TOP_BACK_ORFS) clean_route && $(TOP_BACK_ORFS) do-grt)

top-route: top-grt
	$(call top_stage,$(TOP_WORK)/stamps/route,$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE_INPUTS),$(TOP_BACK_SETTINGS),\
	  $(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# As in the partition, the finishing stage extracts the filled database and
# repairs on it by a scripted ECO (flow/route/final_eco.tcl, which reads the
# level's SDC under SWB_PART_SDC): hold with delay cells, the scan enable's
# slow leaves, scan input paths left short, and the nets of the router's
# markers, which the top's route leaves for want of a marker repair round.
#
# On the top that ECO's detailed route works over the whole die: in
# top-final-4 its first iteration took 21 minutes and found 1,099
# violations for 87 rerouted nets, and would have taken longer than the
# route itself. Unless TOP_FINAL_ECO=1 the top's finishing stage repairs by
# threshold swaps (flow/route/final_vt_swap.tcl), which keep every cell's
# place and wires, and then repairs what sign-off and flat timing of
# top-final-8 left by a small ECO of its own (flow/route/fix_eco.tcl): delay
# buffers ahead of early leaves, a stronger clock driver, slew buffers,
# sizing on the one input path, hold and scan input delay cells, and the
# markers' nets, with every other cell locked and an incremental route.
TOP_FINAL_ECO ?= 0
ifeq ($(TOP_FINAL_ECO),1)
top_final_repair = rm -f $(TOP_RESULTS)/6_1_fill_eco.odb && \
  $(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route/final_extract.tcl RUN_LOG_NAME_STEM=6_0_extract && \
  $(TOP_BACK_ORFS) SWB_PART_SDC=$(CURDIR)/flow/sdc/swb_top.sdc run RUN_SCRIPT=$(CURDIR)/flow/route/final_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
  mv $(TOP_RESULTS)/6_1_fill_eco.odb $(TOP_RESULTS)/6_1_fill.odb &&
else
top_final_repair = rm -f $(TOP_RESULTS)/6_1_fill_vt.odb $(TOP_RESULTS)/6_1_fill_fix.odb && \
  $(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route/final_extract.tcl RUN_LOG_NAME_STEM=6_0_extract && \
  $(TOP_BACK_ORFS) SWB_PART_SDC=$(CURDIR)/flow/sdc/swb_top.sdc run RUN_SCRIPT=$(CURDIR)/flow/route/final_vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap && \
  mv $(TOP_RESULTS)/6_1_fill_vt.odb $(TOP_RESULTS)/6_1_fill.odb && \
  $(TOP_BACK_ORFS) SWB_PART_SDC=$(CURDIR)/flow/sdc/swb_top.sdc run RUN_SCRIPT=$(CURDIR)/flow/route/fix_eco.tcl RUN_LOG_NAME_STEM=6_0_fix && \
  mv $(TOP_RESULTS)/6_1_fill_fix.odb $(TOP_RESULTS)/6_1_fill.odb &&
endif

top-final: top-route
	$(call top_stage,$(TOP_WORK)/stamps/final,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds,$(TOP_FINAL_INPUTS),$(TOP_BACK_SETTINGS) TOP_FINAL_ECO=$(TOP_FINAL_ECO),\
	  $(TOP_BACK_ORFS) clean_finish && $(TOP_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  $(top_final_repair) \
	  $(TOP_BACK_ORFS) do-6_report && $(TOP_BACK_ORFS) do-gds)

clean-top:
	rm -rf $(TOP_WORK) $(ABSTRACT_WORK)
