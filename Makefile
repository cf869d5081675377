# Anglesite-CABAC

.DEFAULT_GOAL := flow

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include eco/eco.mk
include proofs/proofs.mk

# Testbench
include tools/sim.mk

# Reference model
include model/model.mk

# Sign-off. make signoff applies the release bars, under which nothing may be open; give
# SIGNOFF_RELEASE= for an ordinary run.
SIGNOFF_JOBS ?= 4
SIGNOFF_RELEASE ?= --release
SIGNOFF_OUT := build/signoff/full$(if $(filter short,$(REVISION)),_short)

.PHONY: ci function-check signoff signoff-revision own-checks own-checks-test flow-checks flow-checks-short own-checks-short model-checks

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function

# The project's own checks on the final layout and netlist of a revision, beside the sign-off
# command: clock insertion, skew and slew, utilization, SLVT share, hold buffers, scan shift, the
# four-state reset, and for the short revision the pin compare with the tall one. All run; the
# target fails if any fails.
FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
OWN_CHECKS := clock-report utilization slvt hold-buffers $(if $(filter short,$(REVISION)),pin-compare)
own-checks: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# Each own check must reject a bad input
own-checks-test: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory clock-report-test utilization-test slvt-test hold-buffers-test check-floorplan-test \
	  $(if $(filter short,$(REVISION)),pin-compare-test)
	$(MAKE) --no-print-directory scan-check-inject SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-check-inject RESET_NETLIST=$(FINAL_NETLIST)

# From a clean checkout to GDS in both revisions, then the whole sign-off run and the own checks of each
signoff:
	@status=0; \
	for revision in tall short; do $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; done; \
	exit $$status

signoff-revision: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Each revision's flow in CI, then its own checks and their tests. The short revision's flow starts
# once the tall one has stitched its scan chains.
flow-checks: flow-ci
	$(MAKE) --no-print-directory own-checks own-checks-test

flow-checks-short: $(TALL_BUILD)/3_2_stitch.odb
	$(MAKE) --no-print-directory REVISION=short flow-ci

# The short revision's pin compare reads the tall final layout, which this make builds.
own-checks-short: flow-checks-short $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short own-checks own-checks-test

model-checks:
	$(MAKE) --no-print-directory model-test model-check

# The test command of the README, run by CI on a clean checkout. The sign-off command's function
# checks (4 cores) run beside the flows of both revisions (8 threads each), the model's tests and
# the testbench with the band-array checks, which the sign-off bench may not bind.
ci:
	$(MAKE) -j 4 function-check flow-checks own-checks-short model-checks bench
