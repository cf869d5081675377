# The derivative's cases, their compare with the committed ones, and its benches

D4K_CASES := tests/cases/engines$(D4K_ENGINES)
CASES_BUILD := build/d4k_cases

.PHONY: d4k-cases cases-check cases-check-test d4k-bench d4k-bench3 d4k-bench3-build d4k-bench3-test

# Two-engine cases from the model at the revision's engine count
d4k-cases:
	@test "$(REVISION)" = 4k60 || { echo "d4k-cases writes the cases of REVISION=4k60, not $(REVISION)"; exit 1; }
	$(PYTHON) model/gen_cases.py --engines $(ENGINE_COUNT) --out tests/cases/engines$(ENGINE_COUNT) \
	  --bins $(MODEL_BUILD)/bins_engines$(ENGINE_COUNT)

# $(call cases_compare,COMMITTED,GENERATED): both folders hold the same files, equal to the byte. The
# three-engine folder holds the two-engine one, which has a compare of its own.
cases_compare = diff -r --exclude=engines$(D4K_ENGINES) $(1) $(2)

# Every case generated again, at three engines and at the derivative's two, into an empty folder
$(CASES_BUILD)/engines3/README.rst $(CASES_BUILD)/engines$(D4K_ENGINES)/README.rst: FORCE
	rm -rf $(@D)
	mkdir -p $(CASES_BUILD)
	$(PYTHON) model/gen_cases.py --engines $(patsubst engines%,%,$(notdir $(@D))) --out $(@D) > $(@D).log

CASES_GENERATED := $(CASES_BUILD)/engines3/README.rst $(CASES_BUILD)/engines$(D4K_ENGINES)/README.rst

cases-check: $(CASES_GENERATED)
	@status=0; \
	if $(call cases_compare,tests/cases,$(CASES_BUILD)/engines3); then echo "tests/cases: every locked case comes back to the byte at 3 engines"; \
	else echo "tests/cases: differs from the cases generated at 3 engines"; status=1; fi; \
	if $(call cases_compare,$(D4K_CASES),$(CASES_BUILD)/engines$(D4K_ENGINES)); then \
	  echo "$(D4K_CASES): every case comes back to the byte at $(D4K_ENGINES) engines"; \
	else echo "$(D4K_CASES): differs from the cases generated at $(D4K_ENGINES) engines"; status=1; fi; \
	exit $$status

# Must fail on a copy of the committed cases with one byte changed, in a locked case and in a
# two-engine case in turn. The byte is a digit of the first expected byte of band 0.
cases-check-test: $(CASES_GENERATED)
	@status=0; \
	for changed in workload engines$(D4K_ENGINES)/workload; do \
	  rm -rf $(CASES_BUILD)/bad && mkdir -p $(CASES_BUILD)/bad && cp -r tests/cases/. $(CASES_BUILD)/bad/; \
	  file=$(CASES_BUILD)/bad/$$changed/bs_b0.hex; \
	  awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	    tests/cases/$$changed/bs_b0.hex > $$file; \
	  if cmp -s $$file tests/cases/$$changed/bs_b0.hex; then echo "$$changed: the copy was not changed"; status=1; continue; fi; \
	  if [ $$changed = workload ]; then committed=$(CASES_BUILD)/bad; generated=$(CASES_BUILD)/engines3; \
	  else committed=$(CASES_BUILD)/bad/engines$(D4K_ENGINES); generated=$(CASES_BUILD)/engines$(D4K_ENGINES); fi; \
	  if $(call cases_compare,$$committed,$$generated) > $(CASES_BUILD)/bad.log 2>&1; then \
	    echo "$$changed: the compare passed a changed byte"; status=1; \
	  else echo "$$changed: the compare rejects one changed byte:"; sed 's/^/  /' $(CASES_BUILD)/bad.log; fi; \
	done; \
	rm -rf $(CASES_BUILD)/bad; exit $$status

# The derivative's bench on its own copy at two engines, with the runs of its design JSON
d4k-bench: $(D4K_SRC)/files.f
	$(MAKE) --no-print-directory REVISION=4k60 bench BENCH_BUILD=$(D4K_BUILD)/bench BENCH_DESIGN=$(D4K_DESIGN) \
	  BENCH_RTL_LIST=$(D4K_SRC)/files.f BENCH_TB_DIR=$(D4K_SRC)/tb

# The derivative's bench patch at three engines on the eco2 revision's RTL must give what that
# revision's bench gives there: the same runs, verdicts and FIGURE lines. The compare reads each
# run's log, from a copy of make eco2-bench's logs and from the patch's own runs, whose logs are
# cleared first, so a run that did not happen has no verdict.
D4K_ECO_RUNS = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))' | tr ' ' '@')

# $(call bench_summary,BENCH_BUILD): each run of the eco2 design JSON with its verdict and FIGURE lines
bench_summary = for run in $(D4K_ECO_RUNS); do \
  name=$$(echo $$run | tr '@' '_' | tr -d '+'); \
  echo "$$(echo $$run | tr '@' ' '): $$(grep -sE '^BENCH (PASS|FAIL)' $(1)/logs/$$name.log | tail -1)"; \
  grep -sh '^FIGURE' $(1)/logs/$$name.log; \
done

# $(call bench_compare,ECO2,PATCHED): every run of the patched bench passed, and both give the
# same summary
bench_compare = { $(call bench_summary,$(1)) > $(1)/summary.txt; $(call bench_summary,$(2)) > $(2)/summary.txt; \
  passed=$$(grep -c ': BENCH PASS$$' $(2)/summary.txt); \
  if [ "$$passed" != $(words $(D4K_ECO_RUNS)) ]; then echo "$(2): $$passed of $(words $(D4K_ECO_RUNS)) runs passed"; false; \
  else diff $(1)/summary.txt $(2)/summary.txt; fi; }

# The bench at three engines is built without waiting for make eco2-bench, whose logs it is
# compared with.
d4k-bench3-build: $(D4K_SRC3)/files.f $(ECO2_SRC)/files.f
	$(MAKE) --no-print-directory REVISION=eco2 bench-build BENCH_BUILD=$(D4K_BUILD)/bench3 BENCH_DESIGN=$(ECO2_DESIGN) \
	  BENCH_RTL_LIST=$(ECO2_SRC)/files.f BENCH_TB_DIR=$(D4K_SRC3)/tb

# The eco2 revision's logs are those of make eco2-bench, which runs first.
d4k-bench3: $(D4K_SRC3)/files.f $(ECO2_SRC)/files.f d4k-bench3-build eco2-bench
	rm -rf $(D4K_BUILD)/bench3/logs $(D4K_BUILD)/bench_eco2
	-$(MAKE) --no-print-directory REVISION=eco2 bench BENCH_BUILD=$(D4K_BUILD)/bench3 BENCH_DESIGN=$(ECO2_DESIGN) \
	  BENCH_RTL_LIST=$(ECO2_SRC)/files.f BENCH_TB_DIR=$(D4K_SRC3)/tb
	mkdir -p $(D4K_BUILD)/bench_eco2
	cp -r $(ECO2_BUILD)/bench/logs $(D4K_BUILD)/bench_eco2/
	@if $(call bench_compare,$(D4K_BUILD)/bench_eco2,$(D4K_BUILD)/bench3); then \
	  echo "d4k-bench3: the same runs, verdicts and FIGURE lines as the eco2 revision's bench"; \
	else echo "d4k-bench3: differs from the eco2 revision's bench"; exit 1; fi

# The compare must fail on a copy of the eco2 revision's bench logs with one FIGURE line changed, and
# on one with a run's log missing.
d4k-bench3-test:
	@status=0; \
	for fault in figure missing; do \
	  bad=$(D4K_BUILD)/bench3_bad; rm -rf $$bad; mkdir -p $$bad; cp -r $(D4K_BUILD)/bench_eco2/logs $$bad/; \
	  if [ $$fault = figure ]; then \
	    awk '/^FIGURE/ && !done { $$NF = $$NF + 1; done = 1 } { print }' $(D4K_BUILD)/bench_eco2/logs/test=workload.log \
	      > $$bad/logs/test=workload.log; \
	  else rm $$bad/logs/test=ctx_repeat.log; fi; \
	  if $(call bench_compare,$(D4K_BUILD)/bench_eco2,$$bad) > $$bad.out 2>&1; then \
	    echo "bench compare passed a $$fault fault"; status=1; \
	  else echo "bench compare rejects a $$fault fault:"; sed 's/^/  /' $$bad.out; fi; \
	done; rm -rf $(D4K_BUILD)/bench3_bad $(D4K_BUILD)/bench3_bad.out; exit $$status
