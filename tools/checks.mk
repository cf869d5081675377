# Project checks in the simulator (Poppy): scan shift through the stitched netlist, four-state reset

CHECKS_BUILD ?= build/checks$(if $(filter-out tall,$(REVISION)),_$(REVISION))
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= python3
POPPY ?= poppy
SCAN_NETLIST ?= build/flow/3_3_place.v
SCAN_FLOW_REPORT ?= build/flow/reports/scan_chains.txt
RESET_NETLIST ?= build/flow/1_synth.v
RESET_RTL_LIST ?= rtl/files.f

# Cell models run without their specify blocks, so netlists run in zero delay from X.
SCAN_SIMULATE = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) --timescale 1ns/1ps --top scan_shift_tb -f {run}
RESET_SIMULATE = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) --timescale 1ns/1ps --top reset_check_tb -f {run}

.PHONY: scan-check scan-check-inject reset-check reset-check-inject

# SCAN_FLOW_REPORT= (empty) skips the comparison with the flow's chain report.
scan-check:
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(CHECKS_BUILD)/scan \
	  $(if $(SCAN_FLOW_REPORT),--flow-report $(SCAN_FLOW_REPORT)) --simulate "$(SCAN_SIMULATE)"

# Passes only when the check rejects a copy of the netlist with chain 3 cut
scan-check-inject:
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(CHECKS_BUILD)/scan_inject \
	  --inject cut:3 --expect-failure 3 --simulate "$(SCAN_SIMULATE)"

# The RTL and the netlist both run, even when the first fails.
reset-check:
	@status=0; \
	$(CHECKS_PYTHON) scripts/reset_check.py --rtl $(RESET_RTL_LIST) --work $(CHECKS_BUILD)/reset_rtl \
	  --simulate "$(RESET_SIMULATE)" || status=1; \
	$(CHECKS_PYTHON) scripts/reset_check.py --netlist $(RESET_NETLIST) --work $(CHECKS_BUILD)/reset_netlist \
	  --simulate "$(RESET_SIMULATE)" || status=1; \
	exit $$status

# Passes only when both runs reject a copy in which the bitstream port's skid count has no reset
reset-check-inject:
	$(CHECKS_PYTHON) scripts/reset_check.py --rtl $(RESET_RTL_LIST) --work $(CHECKS_BUILD)/reset_rtl_inject \
	  --inject bs_arbiter.sv:skid_count --expect-failure bs_valid --simulate "$(RESET_SIMULATE)"
	$(CHECKS_PYTHON) scripts/reset_check.py --netlist $(RESET_NETLIST) --work $(CHECKS_BUILD)/reset_netlist_inject \
	  --inject u_bs_arbiter.skid_count --expect-failure bs_valid --simulate "$(RESET_SIMULATE)"
