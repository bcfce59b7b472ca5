FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 4
SIGNOFF ?= signoff

STAMP = $(PYTHON) scripts/stage_stamp.py

.PHONY: all ci bench model part-synth part-floorplan part-place part-early part-picture top-synth clean-part \
  part-cts part-route part-final part-abstract part-signoff top-signoff signoff

all: part-place

# STAGE STAMPS
# $(call stage,NAME,OUTPUTS,INPUTS,SETTINGS,COMMAND) reruns COMMAND only when the
# content of INPUTS or SETTINGS differs from the last successful run.
define stage
	@if $(STAMP) check $(PART_WORK)/stamps/$(1) --outputs $(2) --inputs $(3) --settings '$(4)'; then \
	  echo "$(1): inputs unchanged, nothing to do"; \
	else \
	  $(5) && $(STAMP) write $(PART_WORK)/stamps/$(1); \
	fi
endef

# PARTITION
PART_WORK = build/flow/swb_part
PART_CONFIG = flow/swb_part/config.mk
PART_RESULTS = $(PART_WORK)/results/asap7/swb_part/base
PART_RTL = rtl/swb_pkg.sv $(sort $(wildcard rtl/swb_part*.sv)) $(sort $(wildcard rtl/swb_sram_*.sv))

# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line.
# DFFHQx4 has no scan twin.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PART_ORFS = $(MAKE) --no-print-directory -C $(PART_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) WORK_HOME=. NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(PART_DONT_USE)' $(if $(PART_RTL_OVERRIDE),PART_RTL='$(PART_RTL_OVERRIDE)')
PART_SETTINGS = $(PART_DONT_USE) $(PART_RTL_OVERRIDE)

comma := ,
SYNTH_INPUTS = $(or $(PART_RTL_OVERRIDE),$(PART_RTL)) flow/synth.tcl flow/sdc/swb_part.sdc \
  $(PART_CONFIG)@SOURCES$(comma)LIBRARIES$(comma)SYNTHESIS
FLOORPLAN_INPUTS = $(PART_WORK)/stamps/synth $(wildcard flow/floorplan/swb_part_*.tcl) \
  flow/scan/swap_scan_flops.tcl $(PART_CONFIG)@FLOORPLAN
PLACE_INPUTS = $(PART_WORK)/stamps/floorplan flow/scan/stitch_scan_chains.tcl flow/connect_supplies.tcl \
  $(PART_CONFIG)@PLACEMENT$(comma)REPAIR

part-synth:
	@mkdir -p $(PART_WORK)
	$(call stage,synth,$(PART_RESULTS)/1_synth.odb,$(SYNTH_INPUTS),$(PART_SETTINGS),\
	  $(PART_ORFS) clean_synth && $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

part-floorplan: part-synth
	$(call stage,floorplan,$(PART_RESULTS)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(PART_SETTINGS),\
	  $(PART_ORFS) clean_floorplan && $(PART_ORFS) do-floorplan)

part-place: part-floorplan
	$(call stage,place,$(PART_RESULTS)/3_place.odb,$(PLACE_INPUTS),$(PART_SETTINGS),\
	  $(PART_ORFS) clean_place && $(PART_ORFS) do-place)

part-early: part-place
	$(SIGNOFF) run signoff/swb_part.toml --early $(PART_RESULTS)/3_place.odb

PICTURE_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef

part-picture: part-place
	DB_FILE=$(PART_RESULTS)/3_place.odb DEF_FILE=$(PART_WORK)/3_place.def openroad -no_init -exit flow/write_def.tcl
	LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef LEF_FILES='$(PICTURE_LEFS)' DEF_FILE=$(PART_WORK)/3_place.def \
	  PNG_FILE=build/flow/swb_part_placed.png klayout -zz -r scripts/layout_image.py

# PARTITION BACK END
# From the tree on, the flow's metrics are skipped and the hooks report instead.
# scan_en reaches the clock through every ICG ahead of the ports' -reference_pin,
# where report_checks -from may never finish.
PART_BACK_ORFS = $(PART_ORFS) SKIP_REPORT_METRICS=1
PART_BACK_SETTINGS = $(PART_SETTINGS) SKIP_REPORT_METRICS=1

CTS_INPUTS = $(PART_WORK)/stamps/place $(wildcard flow/cts/*.tcl) flow/scan/stitch_scan_chains.tcl flow/sdc/swb_part.sdc \
  '$(PART_CONFIG)@CLOCK TREE$(comma)REPAIR'
ROUTE_INPUTS = $(PART_WORK)/stamps/cts flow/route/fastroute.tcl flow/route/clear_markers.tcl \
  $(PART_CONFIG)@ROUTING$(comma)REPAIR

# Fill after detailed routing is plain filler in every Vt. Decaps carry M1
# obstructions that can break spacing to the router's M1 patches when placed
# after it, and placed before it (run part-route-1) they left the router
# 15,510 markers after its first pass. The platform appends its decaps to
# FILL_CELLS, so the list is given on make's command line.
PART_FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
FINAL_INPUTS = $(PART_WORK)/stamps/route flow/route/final_corners.tcl flow/route/final_extract.tcl flow/route/final_eco.tcl \
  $(PART_CONFIG)@FINISHING

part-cts: part-place
	$(call stage,cts,$(PART_RESULTS)/4_cts.odb,$(CTS_INPUTS),$(PART_BACK_SETTINGS),\
	  $(PART_BACK_ORFS) clean_cts && $(PART_BACK_ORFS) do-cts)

part-route: part-cts
	$(call stage,route,$(PART_RESULTS)/5_route.odb,$(ROUTE_INPUTS),$(PART_BACK_SETTINGS) $(PART_FILL),\
	  $(PART_BACK_ORFS) clean_route && $(PART_BACK_ORFS) FILL_CELLS='$(PART_FILL)' do-route)

part-final: part-route
	$(call stage,final,$(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds,$(FINAL_INPUTS),$(PART_BACK_SETTINGS) $(PART_FILL),\
	  $(PART_BACK_ORFS) clean_finish && $(PART_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  rm -f $(PART_RESULTS)/6_1_fill_eco.odb && \
	  $(PART_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route/final_extract.tcl RUN_LOG_NAME_STEM=6_0_extract && \
	  $(PART_BACK_ORFS) FILL_CELLS='$(PART_FILL)' run RUN_SCRIPT=$(CURDIR)/flow/route/final_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  mv $(PART_RESULTS)/6_1_fill_eco.odb $(PART_RESULTS)/6_1_fill.odb && \
	  $(PART_BACK_ORFS) do-6_report && $(PART_BACK_ORFS) do-gds)

# The finishing stage repairs on the routed database what sign-off of run
# part-route-3 found (flow/route/final_eco.tcl) before its report and GDS.

# ABSTRACT
# The top's abstract target takes the most advanced partition database, which
# it finds when make starts, so it runs in a make of its own after part-final.
part-abstract: part-final
	$(MAKE) --no-print-directory top-abstract

part-signoff: part-final
	$(SIGNOFF) run signoff/swb_part.toml

clean-part:
	rm -rf $(PART_WORK)

# TOP
include flow/top.mk
include flow/sim.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk

# SIGN-OFF AND CI
# Coverage is in the list from RTL freeze on (about two and a half minutes at
# four threads, run cov-top-2).
CI_SIGNOFF_CHECKS = lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF) run signoff/swb_top.toml --only lock,design,bench

# Full rebuild and sign-off of both levels, then the project's own checks,
# and the same for the kit update's ECO of each level.
# Each level's sign-off run is recorded. A level's database is needed before
# the next step can start, while a failing check only fails the target at the
# end, so that every figure is measured.
SIGNOFF_FAILED = build/signoff_failed.txt

top-signoff: top-final
	$(SIGNOFF) run signoff/swb_top.toml --record

signoff:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory part-final
	$(SIGNOFF) run signoff/swb_part.toml --record || echo swb_part >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF) run signoff/swb_top.toml --record || echo swb_top >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory sim-checks || echo sim-checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-part
	$(SIGNOFF) run signoff/swb_part_eco.toml --record || echo swb_part_eco >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-top
	$(SIGNOFF) run signoff/swb_top_eco.toml --record || echo swb_top_eco >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-changes || echo eco-changes >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-sim-checks || echo eco-sim-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: every level and check passed"

ci:
	CI_SIGNOFF_CHECKS=$(CI_SIGNOFF_CHECKS) NUM_CORES=$(NUM_CORES) bash scripts/ci_checks.sh

# MODELS
model:
	@test -d model/murphi || { echo "model: model/murphi does not exist" >&2; exit 1; }
	$(MAKE) -C model/murphi
