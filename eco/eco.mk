# KIT UPDATE
# The release is applied to run-time copies under build/kit. The ECO reads
# them in place of the installed platform's layer RC, extraction rules and
# cell exclusions.
KIT_WORK = build/kit/asap7
KIT_FILES = $(KIT_WORK)/setRC.tcl $(KIT_WORK)/rcx_patterns.rules $(KIT_WORK)/banned_cells.txt $(KIT_WORK)/dont_use.txt
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_INPUTS = scripts/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/config.mk

ECO_WORK = build/eco
# The top stops at the frozen route's last iteration, since its frozen
# database already carries markers that more passes did not clear.
ECO_PART_ROUTE_ITERATIONS ?= 20
ECO_TOP_ROUTE_ITERATIONS ?= 12

.PHONY: kit-update eco-part eco-part-abstract eco-top eco-changes eco-signoff eco-checks eco-sim-checks

kit-update:
	@mkdir -p $(KIT_WORK)
	$(call top_stage,$(ECO_WORK)/stamps/kit,$(KIT_FILES),$(KIT_INPUTS),$(KIT_PLATFORM),\
	  $(PYTHON) scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_WORK))

# ECO FLOW
# Each level's ECO runs the flow in a work folder of its own, from the frozen
# final database: extraction with the updated rules, the repair round of
# eco/eco_repair.tcl as the fill stage's database, then the flow's own final
# report and GDS with the updated RC.
ECO_DONT_USE = $(PART_DONT_USE)
ECO_KIT_ARGS = SET_RC_TCL=$(abspath $(KIT_WORK)/setRC.tcl) RCX_RULES=$(abspath $(KIT_WORK)/rcx_patterns.rules) \
  ECO_BANNED=$(abspath $(KIT_WORK)/banned_cells.txt) \
  SKIP_REPORT_METRICS=1

# $(call eco_level,ORFS,RESULTS,START_DB,START_SDC,SDC,OUT)
define eco_level
mkdir -p $(2) $(6) $(subst /results/,/logs/,$(2)) $(subst /results/,/objects/,$(2)) $(subst /results/,/reports/,$(2)) && \
$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
  ECO_EXTRACT_DB=$(abspath $(3)) ECO_EXTRACT_SPEF=$(abspath $(6))/frozen_eco_rc.spef && \
$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair \
  ECO_START_DB=$(abspath $(3)) ECO_SPEF=$(abspath $(6))/frozen_eco_rc.spef ECO_SDC=$(CURDIR)/$(5) && \
cp $(4) $(2)/6_1_fill.sdc && cp $(4) $(2)/6_final.sdc && \
$(1) do-6_report && $(1) do-gds && \
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def; do cp $(2)/$$file $(6)/$$file || exit 1; done
endef

# $(call eco_level_vt,ORFS,RESULTS,START_DB,START_SDC,SDC,OUT)
# The top's: its eight partitions take the ECO partition's abstract
# (eco/eco_macros.tcl), the frozen database's cells take faster threshold flavours and
# banned clock gates their LVT twins (flow/route/final_vt_swap.tcl), which
# keeps every place and wire. The top's finishing ECO (flow/route/fix_eco.tcl)
# then repairs what is left under the updated RC, with every other cell
# locked and an incremental route of the nets it changes; its marker nets
# are those that the frozen top's finishing ECO left. Its clock slew bound
# at the slow corner is ECO_TOP_CLOCK_SLEW: in eco-top-signoff-3 every clock
# pin but the broadcast register that the frozen top's ECO now buffers
# passed 60 ps at the typical corner (1 of 11,381 pins over), and under the
# updated RC those pins read up to 63.6 ps at the slow corner (eco-top-7),
# where the frozen top's bound of 60 ps buffered the eight partition clock
# pins (61.1 to 61.9 ps).
ECO_TOP_CLOCK_SLEW ?= 64
# Three more steps of the finishing ECO are set for the kit update alone.
# eco-top-11 passed sign-off but flat timing read setup -14.0 ps at the
# clock gate enable behind u_part_6/bc_valid, where this session read
# +36.0 ps (eco-sim-checks-3), and once that path was faster, -1.0 ps on the
# fig_tvalid input, where sign-off read +8.3 ps (eco-top-12). The loads of
# one net, clone26802/A the worst, stood at 0.3183 ns of slew at FF
# (eco-top-signoff-5) and went over 0.32 ns after routes that differed
# elsewhere (eco-top-signoff-6 and -7).
ECO_TOP_PART_IN_SETUP ?= 60
ECO_TOP_INPUT_SKEW ?= 20
ECO_TOP_DATA_SLEW ?= 300
ECO_TOP_FIX_ARGS = FIX_PART_IN_SETUP_MARGIN=$(ECO_TOP_PART_IN_SETUP) FIX_INPUT_SKEW_MARGIN=$(ECO_TOP_INPUT_SKEW) \
  FIX_DATA_SLEW=$(ECO_TOP_DATA_SLEW)
define eco_level_vt
mkdir -p $(2) $(6) $(subst /results/,/logs/,$(2)) $(subst /results/,/objects/,$(2)) $(subst /results/,/reports/,$(2)) && \
$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_macros.tcl RUN_LOG_NAME_STEM=6_0_eco_macros \
  ECO_MACRO_DB=$(abspath $(3)) ECO_MACRO_DB_OUT=$(abspath $(2))/6_0_macros.odb ECO_MACRO_NAME=swb_part \
  ECO_MACRO_LEF=$(abspath $(ECO_ABSTRACT_WORK))/swb_part.lef ECO_MACRO_COUNT=8 ECO_MACRO_WORK=$(abspath $(6)) && \
$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
  ECO_EXTRACT_DB=$(abspath $(2))/6_0_macros.odb ECO_EXTRACT_SPEF=$(abspath $(6))/frozen_eco_rc.spef && \
$(1) run RUN_SCRIPT=$(CURDIR)/flow/route/final_vt_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_swap \
  VT_SWAP_DB=$(abspath $(2))/6_0_macros.odb VT_SWAP_SPEF=$(abspath $(6))/frozen_eco_rc.spef \
  VT_SWAP_DB_OUT=$(abspath $(2))/6_1_fill_vt.odb SWB_PART_SDC=$(CURDIR)/$(5) && \
$(1) run RUN_SCRIPT=$(CURDIR)/flow/route/fix_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_fix \
  FIX_DB=$(abspath $(2))/6_1_fill_vt.odb FIX_DB_OUT=$(abspath $(2))/6_1_fill.odb \
  FIX_SPEF=$(abspath $(6))/frozen_eco_rc.spef FIX_MARKERS=$(abspath $(TOP_OBJECTS))/fix_drc.rpt \
  FIX_WORK=$(abspath $(6)) FIX_CLOCK_SLEW=$(ECO_TOP_CLOCK_SLEW) $(ECO_TOP_FIX_ARGS) SWB_PART_SDC=$(CURDIR)/$(5) && \
cp $(4) $(2)/6_1_fill.sdc && cp $(4) $(2)/6_final.sdc && \
$(1) do-6_report && $(1) do-gds && \
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def; do cp $(2)/$$file $(6)/$$file || exit 1; done
endef

ECO_PART_WORK = $(ECO_WORK)/swb_part
ECO_PART_RESULTS = $(ECO_PART_WORK)/orfs/results/asap7/swb_part/base
ECO_PART_ORFS = $(MAKE) --no-print-directory -C $(ECO_PART_WORK)/orfs -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) WORK_HOME=. NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ECO_DONT_USE)' FILL_CELLS='$(PART_FILL)' $(ECO_KIT_ARGS) \
  ECO_ROUTE_ITERATIONS=$(ECO_PART_ROUTE_ITERATIONS)
ECO_PART_INPUTS = $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.sdc $(KIT_FILES) eco/eco_extract.tcl eco/eco_repair.tcl \
  flow/sdc/swb_part.sdc flow/route/final_corners.tcl $(PART_CONFIG)@FINISHING$(comma)REPAIR

eco-part: kit-update
	@mkdir -p $(ECO_PART_WORK)/orfs
	$(call top_stage,$(ECO_WORK)/stamps/part,$(ECO_PART_WORK)/6_final.odb $(ECO_PART_WORK)/6_final.gds,$(ECO_PART_INPUTS),$(ECO_DONT_USE) $(ECO_PART_ROUTE_ITERATIONS),\
	  $(call eco_level,$(ECO_PART_ORFS),$(ECO_PART_RESULTS),$(PART_RESULTS)/6_final.odb,$(PART_RESULTS)/6_final.sdc,flow/sdc/swb_part.sdc,$(ECO_PART_WORK)))

# The ECO partition's views are written as the frozen ones, from its final
# database and the SPEF that the updated rules gave.
ECO_ABSTRACT_WORK = $(ECO_WORK)/swb_part_abstract
ECO_ABSTRACT_VIEWS = $(ECO_ABSTRACT_WORK)/swb_part.lef \
  $(foreach corner,slow typical fast,$(ECO_ABSTRACT_WORK)/swb_part_$(corner).lib)

eco-part-abstract: eco-part
	$(MAKE) --no-print-directory top-abstract ABSTRACT_WORK=$(ECO_ABSTRACT_WORK) ABSTRACT_DB=$(ECO_PART_WORK)/6_final.odb

ECO_TOP_WORK = $(ECO_WORK)/swb_top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/orfs/results/asap7/swb_top/base
ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(ECO_TOP_WORK)/orfs -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=. NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ECO_DONT_USE)' PART_VIEWS=$(abspath $(ECO_ABSTRACT_WORK)) \
  PART_GDS=$(abspath $(ECO_PART_WORK)/6_final.gds) $(ECO_KIT_ARGS) \
  ECO_ROUTE_ITERATIONS=$(ECO_TOP_ROUTE_ITERATIONS)
# The top's ECO repairs by threshold swaps and the top's finishing ECO
# (eco_level_vt) unless ECO_TOP_REPAIR=place: the placing repair of
# eco/eco_repair.tcl added 746 buffers to top-final-5, and its detailed
# route, which covers the whole die, left 664 violations where the frozen
# route had left 73 (eco-top-4).
ECO_TOP_REPAIR ?= vt_swap
ECO_TOP_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(KIT_FILES) $(ECO_ABSTRACT_VIEWS) \
  $(ECO_PART_WORK)/6_final.gds eco/eco_extract.tcl eco/eco_repair.tcl eco/eco_macros.tcl flow/route/final_vt_swap.tcl \
  flow/route/fix_eco.tcl flow/sdc/swb_top.sdc flow/swb_top/pre_final_report.tcl flow/route/final_corners.tcl $(TOP_CONFIG)@FINISHING$(comma)REPAIR

eco-top: eco-part-abstract
	@mkdir -p $(ECO_TOP_WORK)/orfs
	$(call top_stage,$(ECO_WORK)/stamps/top,$(ECO_TOP_WORK)/6_final.odb $(ECO_TOP_WORK)/6_final.gds,$(ECO_TOP_INPUTS),$(ECO_DONT_USE) $(ECO_TOP_ROUTE_ITERATIONS) $(ECO_TOP_REPAIR) $(ECO_TOP_CLOCK_SLEW) $(ECO_TOP_FIX_ARGS),\
	  $(call $(if $(filter place,$(ECO_TOP_REPAIR)),eco_level,eco_level_vt),$(ECO_TOP_ORFS),$(ECO_TOP_RESULTS),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.sdc,flow/sdc/swb_top.sdc,$(ECO_TOP_WORK)))

# CHANGES AGAINST THE FROZEN DATABASES
ECO_CHANGES = $(OPENROAD) -no_init -exit -python scripts/eco_changes.py \
  --banned $(KIT_WORK)/banned_cells.txt --max-changed-pct 10

eco-changes: kit-update
	@failed=""; \
	$(ECO_CHANGES) --level swb_part --frozen $(PART_RESULTS)/6_final.odb --eco $(ECO_PART_WORK)/6_final.odb \
	  --report $(ECO_WORK)/changes_swb_part.tsv || failed="$$failed swb_part"; \
	$(ECO_CHANGES) --level swb_top --frozen $(TOP_RESULTS)/6_final.odb --eco $(ECO_TOP_WORK)/6_final.odb \
	  --report $(ECO_WORK)/changes_swb_top.tsv || failed="$$failed swb_top"; \
	if [ -n "$$failed" ]; then echo "eco-changes failed:$$failed"; exit 1; fi

eco-signoff: eco-top
	$(SIGNOFF) run signoff/swb_part_eco.toml --record
	$(SIGNOFF) run signoff/swb_top_eco.toml --record

# TARGET CHECKS ON THE ECO DATABASES
ECO_CHECK_ARGS = CHECK_PART_DB=$(ECO_PART_WORK)/6_final.odb CHECK_TOP_DB=$(ECO_TOP_WORK)/6_final.odb \
  CHECK_PART_LIB=$(ECO_ABSTRACT_WORK)/swb_part_typical.lib POWER_WORK=$(ECO_WORK)/power

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-sim-checks:
	@failed=""; \
	$(MAKE) --no-print-directory scan-part scan-top SIM_WORK=$(ECO_WORK)/sim \
	  SCAN_PART_DB=$(ECO_PART_WORK)/6_final.odb SCAN_TOP_DB=$(ECO_TOP_WORK)/6_final.odb || failed="$$failed scan"; \
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=$(ECO_WORK)/flat \
	  FLAT_TOP_NETLIST=$(ECO_TOP_WORK)/6_final.v FLAT_PART_NETLIST=$(ECO_PART_WORK)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO_TOP_WORK)/6_final.spef FLAT_PART_SPEF=$(ECO_PART_WORK)/6_final.spef || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "eco-sim-checks failed:$$failed"; exit 1; fi
