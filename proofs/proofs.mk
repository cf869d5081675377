# Equivalence proofs of mutant survivors 24 and 101 (SymbiYosys), outside CI

# The job files name the generated sources under this folder.
PROOFS_BUILD := build/proofs
PROOFS_PYTHON ?= python3
SBY ?= sby
MUTATE = $(PROOFS_PYTHON) proofs/mutate.py

.PHONY: mutant-proofs mutant-proofs-test mutant24-proof mutant24-negative mutant101-proof mutant101-negative \
  mutant24-sources mutant101-sources mutate-test

# $(call sby_expect,SBY_FILE,TASK,WORK_DIR,RESULT,CODE): fails unless the task ends in RESULT with exit code CODE
sby_expect = $(SBY) -f -d $(3) $(1) $(2) > $(3).log 2>&1; code=$$?; \
  grep -h "summary: Elapsed clock time\|summary: .*failed assertion\|DONE (" $(3).log; \
  test $$code -eq $(5) && grep -q "DONE ($(4), rc=$(5))" $(3).log

# Mutants from the committed RTL
#
# Each replacement must match exactly once, so a changed RTL stops the run instead of proving
# something else. The four-state checks of the SRAM model read as arbitrary values in a two-state
# proof and would spoil the array of one copy only: they are switched off in a copy.
MUTANT24_BUILD := $(PROOFS_BUILD)/mutant24
MUTANT24_SOURCE := $(MUTANT24_BUILD)/source
MUTANT101_BUILD := $(PROOFS_BUILD)/mutant101
MUTANT101_SOURCE := $(MUTANT101_BUILD)/source

# $(call staging_mutant,DIR,WE_IN)
staging_mutant = \
  $(MUTATE) rtl/staging_buffer.sv $(MUTANT24_SOURCE)/$(1)/staging_buffer_mutant.sv \
    --replace "module staging_buffer (" "module staging_buffer_mutant (" \
    --replace "sram_64x256 u_staging (" "sram_64x256_mutant u_staging (" && \
  $(MUTATE) rtl/sram_64x256.sv $(MUTANT24_SOURCE)/$(1)/sram_64x256_mutant.sv \
    --replace "module sram_64x256 (" "module sram_64x256_mutant (" \
    --replace ".we_in   (we)," ".we_in   ($(2)),"

# $(call decision_mutant,DIR,EXPRESSION)
decision_mutant = \
  $(MUTATE) rtl/rate_ctrl.sv $(MUTANT101_SOURCE)/$(1)/rate_ctrl.sv \
    --replace "assign decision_switch   = stage_valid[5] && stage_first[5];" "assign decision_switch   = $(2);"

mutant24-sources:
	rm -rf $(MUTANT24_SOURCE)
	$(MUTATE) tb/macros/fakeram7_64x256.sv $(MUTANT24_SOURCE)/fakeram7_64x256.sv \
	  --replace "(^{we_in, addr_in}) === 1'bx" "1'b0"
	$(call staging_mutant,mutant,1'b1)
	$(call staging_mutant,negative,1'b0)

mutant101-sources:
	rm -rf $(MUTANT101_SOURCE)
	$(call decision_mutant,mutant,1'b1 && stage_first[5])
	$(call decision_mutant,negative,stage_valid[5] && 1'b1)

# Proofs

mutant24-proof: mutant24-sources
	@$(call sby_expect,proofs/mutant24.sby,proof,$(MUTANT24_BUILD)/proof,PASS,0)

mutant101-proof: mutant101-sources
	@$(call sby_expect,proofs/mutant101.sby,proof,$(MUTANT101_BUILD)/proof,PASS,0)

# Both run, even when the first fails.
mutant-proofs:
	@status=0; \
	$(MAKE) --no-print-directory mutant24-proof || status=1; \
	$(MAKE) --no-print-directory mutant101-proof || status=1; \
	exit $$status

# Negative checks
#
# Each runs the same miter or checker on a genuinely different change and passes only on a
# counterexample from reset.
mutant24-negative: mutant24-sources
	@$(call sby_expect,proofs/mutant24.sby,negative,$(MUTANT24_BUILD)/negative,FAIL,2)

mutant101-negative: mutant101-sources
	@$(call sby_expect,proofs/mutant101.sby,negative,$(MUTANT101_BUILD)/negative,FAIL,2)

# The mutation step must reject a file that lacks the text it replaces.
mutate-test:
	@if $(MUTATE) rtl/sram_64x256.sv $(PROOFS_BUILD)/mutate_test/sram_64x256.sv \
	  --replace ".we_in   (1'b1)," ".we_in   (we),"; then \
	  echo "mutate-test: a replacement without a match was accepted"; exit 1; \
	else echo "mutate-test: a replacement without a match was rejected"; fi

mutant-proofs-test:
	@status=0; \
	$(MAKE) --no-print-directory mutate-test || status=1; \
	$(MAKE) --no-print-directory mutant24-negative || status=1; \
	$(MAKE) --no-print-directory mutant101-negative || status=1; \
	exit $$status
