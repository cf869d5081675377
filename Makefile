# Anglesite-CABAC

.DEFAULT_GOAL := flow

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# Testbench
include tools/sim.mk

# Reference model
include model/model.mk

# Sign-off
SIGNOFF_CONFIG := signoff/anglesite_cabac.toml
SIGNOFF_JOBS ?= 4

.PHONY: ci function-check signoff own-checks own-checks-test

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function

# The project's own checks on the final layout and netlist, beside the sign-off command: clock
# insertion, skew and slew, utilization, SLVT share, scan shift and the four-state reset. All run;
# the target fails if any fails.
FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
own-checks: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	for target in clock-report utilization slvt; do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# Each own check must reject a bad input
own-checks-test: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory clock-report-test utilization-test slvt-test check-floorplan-test
	$(MAKE) --no-print-directory scan-check-inject SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-check-inject RESET_NETLIST=$(FINAL_NETLIST)

# From a clean checkout to GDS, then the whole sign-off run and the own checks
signoff: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The test command of the README, run by CI on a clean checkout. The sign-off command's function
# checks (4 cores) run beside the flow (8 threads).
ci:
	$(MAKE) -j 2 function-check flow-ci
	$(MAKE) own-checks own-checks-test
	$(MAKE) model-test model-check
