# Anglesite-CABAC

.DEFAULT_GOAL := flow

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include eco/eco.mk
include eco2/eco2.mk
include derivative/derivative.mk
include proofs/proofs.mk

# Testbench
include tools/sim.mk
include scripts/trace.mk

# Reference model
include model/model.mk

# Sign-off. make signoff applies the release bars, under which nothing may be open; give
# SIGNOFF_RELEASE= for an ordinary run.
SIGNOFF_JOBS ?= 4
SIGNOFF_RELEASE ?= --release
SIGNOFF_OUT := build/signoff/full$(if $(filter-out tall,$(REVISION)),_$(REVISION))

.PHONY: ci function-check d4k-function-check d4k-mutants-check flow-checks-4k60 flow-checks-eco2 own-checks-eco2 signoff signoff-revision own-checks own-checks-test flow-checks flow-checks-short own-checks-short model-checks \
  short-pins flow-checks-1200 own-checks-1200 signoff-inputs released-inputs released-inputs-test

# Function checks of the sign-off command: lock, design, bench and coverage of the released RTL and
# of ECO 2's copy (eco2/eco2.mk), and the same with mutants on the two-engine derivative's copy, which
# holds the same mended RTL. The other mutant draws run in make signoff alone.
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/function

# The derivative's source copy is made once, here, before the targets that read it start side by side.
# Its mutant draw needs only the sources, so it runs in a sign-off run of its own beside the bench
# rather than after it.
d4k-function-check: d4k-sources
	signoff run signoff/anglesite_cabac_4k60.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out build/ci/function_4k60

d4k-mutants-check: d4k-sources
	signoff run signoff/anglesite_cabac_4k60.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_4k60

# The project's own checks on the final layout and netlist of a revision, beside the sign-off
# command: clock insertion, skew and slew, utilization, SLVT share, hold buffers, scan shift, the
# four-state reset, and for the short revision the pin compare with the tall one. All run; the
# target fails if any fails.
FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
# The derivative has pins of its own, so no pin compare; its floorplan check and its spare cells
# are among its own checks.
OWN_CHECKS := clock-report utilization slvt hold-buffers $(if $(filter short g1200 eco2,$(REVISION)),pin-compare) \
  $(if $(filter 4k60,$(REVISION)),check-floorplan spare-check)
SCAN_REPORT := $(if $(filter g1200 4k60 eco2,$(REVISION)),$(FLOW_BUILD),$(TALL_BUILD))/reports/scan_chains.txt
RESET_RTL := $(or $(if $(filter g1200 eco2,$(REVISION)),$(ECO2_SRC)/files.f),$(if $(filter 4k60,$(REVISION)),$(D4K_SRC)/files.f),rtl/files.f)
own-checks: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL_NETLIST) SCAN_FLOW_REPORT=$(SCAN_REPORT) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(FINAL_NETLIST) RESET_RTL_LIST=$(RESET_RTL) || status=1; \
	exit $$status

# Each own check must reject a bad input
own-checks-test: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory clock-report-test utilization-test slvt-test hold-buffers-test \
	  check-floorplan-test $(if $(filter short g1200 eco2,$(REVISION)),pin-compare-test) \
	  $(if $(filter 4k60,$(REVISION)),spare-check-test)
	$(MAKE) --no-print-directory scan-check-inject SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-check-inject RESET_NETLIST=$(FINAL_NETLIST) RESET_RTL_LIST=$(RESET_RTL)

# From a clean checkout to GDS in the tall, short and eco2 revisions, the 1,200 MHz grade and the
# two-engine derivative, then the whole sign-off run and the own checks of each, and the released
# layouts that are still built (tall and short) against their digests
signoff:
	@status=0; \
	for revision in tall short eco2 g1200 4k60; do $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; done; \
	$(MAKE) --no-print-directory released-digests || status=1; \
	exit $$status

# What a revision's last sign-off run read (its report's inputs, the configuration with its
# includes, the design JSON), as a digest list in runs/. make released-inputs compares this checkout
# with the lists of the released revisions, whose sign-off may then stand from that run.
signoff-inputs:
	$(PYTHON) scripts/signoff_inputs.py --config $(SIGNOFF_CONFIG) --report $(SIGNOFF_OUT)/report.json \
	  --output runs/signoff-inputs-$(REVISION).sha256

RELEASED_REVISIONS := tall short eco2 g1200 4k60
RELEASED_INPUTS := $(foreach revision,$(RELEASED_REVISIONS),runs/signoff-inputs-$(revision).sha256)
released-inputs: $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short build/flow_short/6_final.odb
	@for revision in $(filter-out tall short,$(RELEASED_REVISIONS)); do \
	  $(MAKE) --no-print-directory REVISION=$$revision final || exit 1; \
	done
	@status=0; for list in $(RELEASED_INPUTS); do \
	  if sha256sum --quiet -c $$list; then echo "$$list: $$(wc -l < $$list) inputs unchanged"; \
	  else echo "$$list: inputs changed"; status=1; fi; \
	done; exit $$status

# Must fail on a list with one digest changed. The list that it changes must pass as it stands, so
# that the rejection comes from the changed digest; run it after make released-inputs.
RELEASED_INPUTS_PROBE := runs/signoff-inputs-eco2.sha256
released-inputs-test:
	@mkdir -p build/checks
	@sha256sum --quiet -c $(RELEASED_INPUTS_PROBE) > /dev/null 2>&1 \
	  || { echo "$(RELEASED_INPUTS_PROBE) does not pass unchanged, so the test cannot judge the compare"; exit 1; }
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(RELEASED_INPUTS_PROBE) > build/checks/inputs_bad.sha256
	@if sha256sum --quiet -c build/checks/inputs_bad.sha256 2>/dev/null; then echo "input compare passed a changed digest"; exit 1; \
	else echo "input compare rejects a changed digest"; fi

signoff-revision: $(FLOW_BUILD)/6_final.odb
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Each revision's flow in CI, then its own checks and their tests. The short revision's flow starts
# once the tall one has stitched its scan chains.
flow-checks: flow-ci
	$(MAKE) --no-print-directory own-checks own-checks-test

flow-checks-short: short-pins
	$(MAKE) --no-print-directory REVISION=short flow-ci

# The short revision's pin stage, from which the 1,200 MHz grade and the eco2 revision take their
# outline, macro places and pins, is built once before the flows start.
short-pins: $(TALL_BUILD)/3_2_stitch.odb
	$(MAKE) --no-print-directory REVISION=short build/flow_short/2_3_pins.odb

# The grade's flow through GDS with its equivalence proofs, then its own checks and their tests once
# the short revision's final layout, against which its pins are compared, is built
flow-checks-1200: short-pins
	$(MAKE) --no-print-directory REVISION=g1200 flow-ci

own-checks-1200: flow-checks-1200 flow-checks-short
	$(MAKE) --no-print-directory REVISION=g1200 own-checks own-checks-test

# The short revision's pin compare reads the tall final layout, which this make builds.
own-checks-short: flow-checks-short $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short own-checks own-checks-test

# The derivative's flow through GDS with its equivalence proofs, then its own checks and their tests
flow-checks-4k60: d4k-sources
	$(MAKE) --no-print-directory REVISION=4k60 flow-ci
	$(MAKE) --no-print-directory REVISION=4k60 own-checks own-checks-test

# The eco2 revision's flow through GDS with its equivalence proofs, then its own checks and their
# tests once the short revision's final layout, against which its pins are compared, is built
flow-checks-eco2: short-pins eco2-sources
	$(MAKE) --no-print-directory REVISION=eco2 flow-ci

own-checks-eco2: flow-checks-eco2 flow-checks-short
	$(MAKE) --no-print-directory REVISION=eco2 own-checks own-checks-test

model-checks:
	$(MAKE) --no-print-directory model-test model-check

# The test command of the README, run by CI on a clean checkout. The sign-off command's function
# checks (4 cores each, the derivative's mutant draw in a run of its own, started first since it
# takes longest) and the benches whose chains are longest start first, beside the flows of the tall and short revisions, the eco2 revision, the
# 1,200 MHz grade and the two-engine derivative (8 threads each), the model's tests, the cases
# against their generator, the testbench with the band-array checks, which the sign-off bench may
# not bind, on the released and the mended RTL, ECO 2's runs on release 1.2's RTL (where each must
# fail), the bench at the grade's period and, with the derivative's bench patch, at three engines,
# and the busy trace with its test.
ci:
	$(MAKE) -j 8 d4k-mutants-check flow-checks eco2-bench d4k-bench3 eco2-function-check function-check \
	  d4k-function-check own-checks-short own-checks-eco2 own-checks-1200 flow-checks-4k60 model-checks cases-check \
	  cases-check-test bench eco2-bench-released grade-bench busy-trace busy-trace-test sdc-period-test
