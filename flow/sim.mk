SIM_WORK = build/sim

.PHONY: reset-check

# FOUR-STATE RESET CHECK
reset-check:
	$(PYTHON) scripts/reset_check.py --design designs/swb_top.json --bench tb/swb_reset_tb.sv --work $(SIM_WORK)/reset
