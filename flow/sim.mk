SIM_WORK = build/sim

.PHONY: sim-checks reset-check scan-part scan-top flat-timing

sim-checks: reset-check scan-part scan-top flat-timing

# FOUR-STATE RESET CHECK
reset-check:
	$(PYTHON) scripts/reset_check.py --design designs/swb_top.json --bench tb/swb_reset_tb.sv --work $(SIM_WORK)/reset

# SCAN SHIFT
# Chains are traced in each database and shifted in a netlist written from it,
# unless a netlist is named.
SCAN_PART_DB ?= $(PART_RESULTS)/6_final.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SCAN_PART_NETLIST ?=
SCAN_TOP_NETLIST ?=

scan-part:
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_PART_DB) --work $(SIM_WORK)/scan_part \
	  $(if $(SCAN_PART_NETLIST),--netlist $(SCAN_PART_NETLIST))

scan-top:
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_TOP_DB) --block-db $(SCAN_PART_DB) --work $(SIM_WORK)/scan_top \
	  $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) \
	  $(if $(SCAN_PART_NETLIST),--block-netlist $(SCAN_PART_NETLIST))

# FLAT TIMING
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PART_SPEF ?= $(PART_RESULTS)/6_final.spef
FLAT_WORK ?= $(SIM_WORK)/flat

# Mission mode first, then shift mode, which also times scan_en to every scan
# enable and clock gate test pin.
flat-timing:
	@failed=0; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_PART_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --block-spef $(FLAT_PART_SPEF) --threads $(NUM_CORES) --work $(FLAT_WORK) || failed=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_PART_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --block-spef $(FLAT_PART_SPEF) --threads $(NUM_CORES) --work $(FLAT_WORK)/shift \
	  --mode shift || failed=1; \
	exit $$failed
