# Busy-bit trace of the input stage: the testbench with scripts/busy_trace.sv bound into the top,
# run in the four-state simulator through bench-four-state.
# TRACE_RTL_LIST=build/eco1/src/files.f TRACE_BUILD=build/trace_eco1 runs it on the patched copy.

TRACE_RTL_LIST ?= rtl/files.f
TRACE_TB_DIR ?= tb
TRACE_BUILD ?= build/trace
TRACE_THREADS ?= 4
TRACE_EXPECT ?= entry

# The runs whose traffic holds a word of a band's next slice taken before the frame ends. The
# workload case waits for each frame to end before it sends the next, so it has none.
TRACE_RUNS ?= +test=ctx_repeat +test=reset_traffic@+seed=1 +test=stalls@+seed=1 +test=interleave

TRACE_BENCH = BENCH_BUILD=$(1) BENCH_RTL_LIST=$(TRACE_RTL_LIST) BENCH_TB_DIR=$(TRACE_TB_DIR) \
  BENCH_FILES="$(TRACE_TB_DIR)/anglesite_cabac_tb.sv $(TRACE_TB_DIR)/band_reads.sv scripts/busy_trace.sv" \
  BENCH_THREADS=$(TRACE_THREADS)

# $(call trace_run,RUN,PLUSARGS,LOG,BUILD): one run with the probe in the bench folder BUILD, its log
# copied to LOG. The trace and its test have folders of their own, since they may run at once. The shell
# variable code holds the run's exit status and verdict its last TRACE verdict line.
trace_run = name=$$(echo "$(1)" | tr ' ' '_' | tr -d '+'); rm -f $(call four_state_logs,$(4))/$$name.log; \
  $(MAKE) --no-print-directory bench-four-state $(call TRACE_BENCH,$(4)) RUN="$(1)" \
    BENCH_ARGS="$(2)" > $(3).make 2>&1; \
  code=$$?; \
  cp $(call four_state_logs,$(4))/$$name.log $(3) 2>/dev/null || : > $(3); \
  verdict=$$(grep -E '^TRACE (PASS|FAIL)' $(3) | tail -1)

.PHONY: busy-trace busy-trace-test

# Every run must pass the bench and end with TRACE PASS.
busy-trace:
	@mkdir -p $(TRACE_BUILD)/runs
	@status=0; for run in $(TRACE_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); log=$(TRACE_BUILD)/runs/$$(echo $$run | tr '@' '_' | tr -d '+').log; \
	  $(call trace_run,$$args,+trace_expect=$(TRACE_EXPECT),$$log,$(TRACE_BUILD)); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$args: $${bench:-no bench verdict}, $${verdict:-no trace verdict} (make status $$code)"; \
	  grep -E '^TRACE (next-slice|cycles|stalls|edges from|own busy|longest)' $$log | sed 's/^TRACE /  /'; \
	  case "$$bench.$$verdict.$$code" in "BENCH PASS.TRACE PASS.0") ;; *) status=1 ;; esac; \
	done; exit $$status

# Bad inputs. Each run must fail with its own reason while the bench itself passes: the old
# documented behaviour (the word held in the shared register until the frame ends), a wrong
# expectation name, and faults that feed each check a wrong view of the first traced word. The
# checks of the take expectation (busy counted from the take), which the interleave run meets,
# get their faults under that expectation.
# The early fault needs a word that reaches its engine, which the interleave run cuts by a reset.
TRACE_TEST_RUN ?= +test=interleave
TRACE_TEST_EARLY_RUN ?= +test=ctx_repeat
TRACE_TEST_CASES := held:+trace_expect=held setup:+trace_expect=later \
  $(foreach fault,room busy status any track,$(fault):+trace_fault=$(fault)) none:+trace_fault=blind \
  $(foreach fault,beat rise,$(fault):+trace_expect=take@+trace_fault=$(fault)) \
  early:+trace_expect=entry@+trace_fault=early

busy-trace-test:
	@mkdir -p $(TRACE_BUILD)_test/negative
	@status=0; for case in $(TRACE_TEST_CASES); do \
	  reason=$${case%%:*}; args=$$(echo $${case#*:} | tr '@' ' '); log=$(TRACE_BUILD)_test/negative/$$reason.log; \
	  if [ $$reason = early ]; then run="$(TRACE_TEST_EARLY_RUN)"; else run="$(TRACE_TEST_RUN)"; fi; \
	  $(call trace_run,$$run,$$args,$$log,$(TRACE_BUILD)_test); \
	  if [ $$code -ne 0 ] && grep -q '^BENCH PASS' $$log && echo "$$verdict" | grep -q "^TRACE FAIL $$reason: "; then \
	    echo "$$reason: rejected as expected ($$run $$args)"; \
	  else \
	    echo "$$reason: NOT rejected as expected ($$run $$args, exit $$code): $${verdict:-no trace verdict}"; status=1; \
	  fi; \
	done; exit $$status
