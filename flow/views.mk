FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad

# HAND-OFF VIEWS
# Views are written from the final databases as they stand. The flow's and the
# ECO's own targets build those databases, and these targets never do.
VIEWS_WORK = build/views
VIEWS_TARGETS = views-frozen-swb_part views-frozen-swb_top views-eco-swb_part views-eco-swb_top

.PHONY: views views-frozen views-eco $(VIEWS_TARGETS)

VIEWS_FINAL_frozen_swb_part = build/flow/swb_part/results/asap7/swb_part/base/6_final
VIEWS_FINAL_frozen_swb_top = build/flow/swb_top/results/asap7/swb_top/base/6_final
VIEWS_FINAL_eco_swb_part = build/eco/swb_part/6_final
VIEWS_FINAL_eco_swb_top = build/eco/swb_top/6_final

# The ECO extracts with the updated kit's rules and estimates with its layer RC.
VIEWS_RULES_frozen = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RULES_eco = build/kit/asap7/rcx_patterns.rules
VIEWS_LAYER_RC_frozen = $(FLOW_HOME)/platforms/asap7/setRC.tcl
VIEWS_LAYER_RC_eco = build/kit/asap7/setRC.tcl

# The top is timed with the partition's views that its own flow used.
VIEWS_PART_VIEWS_frozen = build/flow/swb_part_abstract
VIEWS_PART_VIEWS_eco = build/eco/swb_part_abstract
VIEWS_PART_LIBS = $(foreach corner,slow typical fast,$(VIEWS_PART_VIEWS_$(1))/swb_part_$(corner).lib)

views: views-frozen views-eco
views-frozen: views-frozen-swb_part views-frozen-swb_top
views-eco: views-eco-swb_part views-eco-swb_top

views-frozen-swb_part: $(VIEWS_FINAL_frozen_swb_part).odb $(VIEWS_FINAL_frozen_swb_part).gds
views-frozen-swb_top: $(VIEWS_FINAL_frozen_swb_top).odb $(VIEWS_FINAL_frozen_swb_top).gds $(call VIEWS_PART_LIBS,frozen)
views-eco-swb_part: $(VIEWS_FINAL_eco_swb_part).odb $(VIEWS_FINAL_eco_swb_part).gds
views-eco-swb_top: $(VIEWS_FINAL_eco_swb_top).odb $(VIEWS_FINAL_eco_swb_top).gds $(call VIEWS_PART_LIBS,eco)

# VIEW SETTINGS
# These expand inside the recipe, where $* is VARIANT-LEVEL.
view_variant = $(firstword $(subst -, ,$*))
view_level = $(lastword $(subst -, ,$*))
view_dir = $(VIEWS_WORK)/$(view_variant)/$(view_level)
view_final = $(VIEWS_FINAL_$(view_variant)_$(view_level))
view_rules = $(VIEWS_RULES_$(view_variant))
view_layer_rc = $(VIEWS_LAYER_RC_$(view_variant))
view_part_lib = $(if $(filter swb_top,$(view_level)),$(VIEWS_PART_VIEWS_$(view_variant))/swb_part_$(1).lib)
view_part_libs = $(foreach corner,slow typical fast,$(if $(call view_part_lib,$(corner)),$(corner) $(call view_part_lib,$(corner))))
view_openroad = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

# $(call view_spef,CORNER) extracts the routed database once for each corner.
define view_spef
$(call top_stage,$(view_dir)/stamps/spef_$(1),$(view_dir)/$(view_level)_$(1).spef,\
  $(view_final).odb $(view_rules) flow/views/extract.tcl,$(1),\
  VIEW_DB=$(view_final).odb VIEW_CORNER=$(1) VIEW_RULES=$(view_rules) VIEW_SPEF=$(view_dir)/$(view_level)_$(1).spef \
  $(view_openroad) flow/views/extract.tcl > $(view_dir)/spef_$(1).log 2>&1)
endef

# $(call view_lib,CORNER,TAG) writes a timing view in a session of its own,
# because with several corners loaded every view gets the slow corner's delays.
define view_lib
$(call top_stage,$(view_dir)/stamps/lib_$(1),$(view_dir)/$(view_level)_$(1).lib,\
  $(view_final).odb $(view_dir)/$(view_level)_$(2).spef flow/views/$(view_level)_model.sdc $(view_layer_rc) \
  flow/views/write_timing.tcl $(call view_part_lib,$(1)),$(1),\
  VIEW_DB=$(view_final).odb VIEW_DESIGN=$(view_level) VIEW_CORNER=$(1) VIEW_SPEF=$(view_dir)/$(view_level)_$(2).spef \
  VIEW_SDC=flow/views/$(view_level)_model.sdc VIEW_LAYER_RC=$(view_layer_rc) VIEW_MACRO_LIB='$(call view_part_lib,$(1))' \
  VIEW_LIB=$(view_dir)/$(view_level)_$(1).lib $(view_openroad) flow/views/write_timing.tcl > $(view_dir)/lib_$(1).log 2>&1)
endef

# $(call view_sdc,MODE) reads the level's SDC in that mode and writes it out
# with every command resolved.
define view_sdc
$(call top_stage,$(view_dir)/stamps/sdc_$(1),$(view_dir)/$(view_level)_$(1).sdc,\
  $(view_final).odb $(foreach tag,SS TT FF,$(view_dir)/$(view_level)_$(tag).spef) flow/sdc/$(view_level).sdc \
  /opt/signoff/sdc.tcl $(view_layer_rc) flow/views/write_sdc.tcl $(foreach corner,slow typical fast,$(call view_part_lib,$(corner))),$(1),\
  VIEW_DB=$(view_final).odb VIEW_MODE=$(1) VIEW_SPEF=$(view_dir)/$(view_level)_CORNER.spef \
  VIEW_SDC=flow/sdc/$(view_level).sdc VIEW_LAYER_RC=$(view_layer_rc) VIEW_MACRO_LIBS='$(view_part_libs)' \
  VIEW_MODE_SDC=$(view_dir)/$(view_level)_$(1).sdc $(view_openroad) flow/views/write_sdc.tcl > $(view_dir)/sdc_$(1).log 2>&1)
endef

# The partition's LEF is the one the top is built with. On the top the same
# script obstructs M1 to M8 over the outline and keeps the M9 supply straps,
# which are the top's supply pins.
$(VIEWS_TARGETS): views-%:
	@mkdir -p $(view_dir)/stamps
	$(call top_stage,$(view_dir)/stamps/gds,$(view_dir)/$(view_level).gds,$(view_final).gds,,\
	  cp $(view_final).gds $(view_dir)/$(view_level).gds)
	$(call top_stage,$(view_dir)/stamps/lef,$(view_dir)/$(view_level).lef,$(view_final).odb flow/abstract/write_lef.tcl,,\
	  ABSTRACT_DB=$(view_final).odb ABSTRACT_LEF=$(view_dir)/$(view_level).lef \
	  $(view_openroad) flow/abstract/write_lef.tcl > $(view_dir)/lef.log 2>&1)
	$(call top_stage,$(view_dir)/stamps/netlist,$(view_dir)/$(view_level).v,$(view_final).odb flow/power/write_netlist.tcl,,\
	  POWER_DB=$(view_final).odb POWER_NETLIST=$(view_dir)/$(view_level).v \
	  $(view_openroad) flow/power/write_netlist.tcl > $(view_dir)/netlist.log 2>&1)
	$(call view_spef,SS)
	$(call view_spef,TT)
	$(call view_spef,FF)
	$(call view_lib,slow,SS)
	$(call view_lib,typical,TT)
	$(call view_lib,fast,FF)
	$(call view_sdc,func)
	$(call view_sdc,shift)
