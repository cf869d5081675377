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
SIGNOFF_JOBS ?= 8

.PHONY: ci function-check

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function

# The test command of the README, run by CI on a clean checkout
ci: function-check
	$(MAKE) flow-ci
	$(MAKE) check-floorplan-test scan-check scan-check-inject reset-check reset-check-inject
	$(MAKE) model-test model-check
