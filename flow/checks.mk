FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 4
OPENROAD ?= openroad
VERILATOR ?= verilator

PART_RESULTS ?= build/flow/swb_part/results/asap7/swb_part/base
TOP_RESULTS ?= build/flow/swb_top/results/asap7/swb_top/base
ABSTRACT_WORK ?= build/flow/swb_part_abstract

# TARGET CHECKS
# Targets that sign-off does not measure, judged on the final databases
# unless CHECK_PART_DB and CHECK_TOP_DB name others.
CHECK_PART_DB ?= $(PART_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_PART_LIB ?= $(ABSTRACT_WORK)/swb_part_typical.lib
CHECK_PYTHON = $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -python
CHECKS = check-slvt check-floorplan check-channels check-scan check-idle-power

.PHONY: checks $(CHECKS)

# Every check runs, and the target fails if any of them failed or could not run.
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py --part $(CHECK_PART_DB) --top $(CHECK_TOP_DB)

check-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --config flow/swb_part/config.mk --db $(CHECK_PART_DB)

check-channels:
	$(CHECK_PYTHON) scripts/check_floorplan.py --level top --db $(CHECK_TOP_DB)

check-scan:
	$(CHECK_PYTHON) scripts/check_scan.py --db $(CHECK_TOP_DB) --part $(CHECK_PART_DB)

# IDLE POWER
# Both netlists run in the top bench, on cell models made from the kit's
# Liberty. A first run of each test finds its window and a second dumps the
# activity of that window alone.
POWER_WORK = build/power
POWER_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*))
POWER_RAMS = $(POWER_WORK)/fakeram_256x64.v $(POWER_WORK)/fakeram_256x128.v
POWER_SIM = $(POWER_WORK)/obj/sim
POWER_PART_SCOPES = $(foreach copy,0 1 2 3 4 5 6 7,swb_tb/dut/u_part_$(copy))
POWER_OPENROAD = $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

$(POWER_WORK)/swb_part.v: $(CHECK_PART_DB) flow/power/write_netlist.tcl
	@mkdir -p $(POWER_WORK)
	POWER_DB=$< POWER_NETLIST=$@ $(POWER_OPENROAD) flow/power/write_netlist.tcl > $@.log 2>&1

$(POWER_WORK)/swb_top.v: $(CHECK_TOP_DB) flow/power/write_netlist.tcl
	@mkdir -p $(POWER_WORK)
	POWER_DB=$< POWER_NETLIST=$@ $(POWER_OPENROAD) flow/power/write_netlist.tcl > $@.log 2>&1

# Verilator had not finished elaborating the kit's own cell models, which are
# built from UDP tables, after 36 minutes for both levels. Models made from the
# Liberty functions, which OpenSTA also reads, elaborate in minutes.
$(POWER_WORK)/cells.v: flow/power/cell_models.py $(POWER_LIBERTY)
	@mkdir -p $(POWER_WORK)
	$(PYTHON) flow/power/cell_models.py --output $@ $(POWER_LIBERTY)

# The kit's fakeram model ORs each write into the old word. The run-time
# copy writes the word, as the macro does.
$(POWER_WORK)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	@mkdir -p $(POWER_WORK)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

# The bench sizes its scan ports from the package, so the package comes first.
$(POWER_SIM): $(POWER_WORK)/cells.v $(POWER_RAMS) $(POWER_WORK)/swb_part.v $(POWER_WORK)/swb_top.v \
  rtl/swb_pkg.sv tb/swb_tb.sv flow/power/swb_power_dump.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --trace --trace-underscore --top-module swb_tb \
	  -j $(NUM_CORES) --Mdir $(POWER_WORK)/obj -o sim $^ > $(POWER_WORK)/build.log 2>&1

# A failing bench still leaves its log, which the check reads.
$(POWER_WORK)/%.log: $(POWER_SIM)
	-$(POWER_SIM) +test=$* > $@ 2>&1

$(POWER_WORK)/idle.vcd: $(POWER_WORK)/idle.log
	$(POWER_SIM) +test=idle +power_vcd=$@ \
	  $$(awk '/^FIGURE idle_start_ns/ {printf "+power_from_ns=%s ", $$3} /^FIGURE idle_end_ns/ {printf "+power_to_ns=%s", $$3}' $<) \
	  > $(POWER_WORK)/idle_dump.log 2>&1

$(POWER_WORK)/workload.vcd: $(POWER_WORK)/workload.log
	$(POWER_SIM) +test=workload +power_vcd=$@ \
	  $$(awk '/^POWER loaded_ns/ {printf "+power_from_ns=%s +power_to_ns=%s", $$3, $$4}' $<) \
	  > $(POWER_WORK)/workload_dump.log 2>&1

POWER_REPORT = FLOW_HOME=$(FLOW_HOME) POWER_WORK=$(POWER_WORK) POWER_WINDOWS="idle workload"

$(POWER_WORK)/power_swb_part.tsv: $(CHECK_PART_DB) $(POWER_WORK)/idle.vcd $(POWER_WORK)/workload.vcd \
  flow/power/report_power.tcl
	$(POWER_REPORT) POWER_DB=$(CHECK_PART_DB) POWER_EXTRA_LIBS= POWER_SCOPES="$(POWER_PART_SCOPES)" \
	  POWER_OUT=$@ $(POWER_OPENROAD) flow/power/report_power.tcl > $@.log 2>&1

$(POWER_WORK)/power_swb_top.tsv: $(CHECK_TOP_DB) $(CHECK_PART_LIB) $(POWER_WORK)/idle.vcd $(POWER_WORK)/workload.vcd \
  flow/power/report_power.tcl
	$(POWER_REPORT) POWER_DB=$(CHECK_TOP_DB) POWER_EXTRA_LIBS=$(CHECK_PART_LIB) POWER_SCOPES=swb_tb/dut \
	  POWER_OUT=$@ $(POWER_OPENROAD) flow/power/report_power.tcl > $@.log 2>&1

check-idle-power: $(POWER_WORK)/power_swb_part.tsv $(POWER_WORK)/power_swb_top.tsv
	$(PYTHON) scripts/check_idle_power.py --work $(POWER_WORK)
