# Testbench runs in Verilator, as sign-off builds them, and in Poppy in four states.
# RUN="+test=ring +seed=1" picks one run; without it every run of design.json goes.
# BENCH_ARGS adds plusargs to every run, such as +cases=DIR for cases written elsewhere.

BENCH_BUILD ?= build/bench
BENCH_TOP ?= anglesite_cabac_tb
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
# The bench's clock period is the revision's function period (FUNC_PERIOD_PS, from the flow's make
# file) unless the command line gives one.
PERIOD_NS ?= $(shell awk 'BEGIN { printf "%.3f", $(FUNC_PERIOD_PS) / 1000 }')

# $(call four_state_logs,BENCH_BUILD): the folder of the four-state runs' logs, one NAME.log a run
four_state_logs = $(1)/poppy
VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

# Kit models of the macros that ship one. They OR a write into the old word,
# so a corrected copy is made in the build folder; the project keeps none.
KIT_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
KIT_MODELS := $(foreach macro,$(KIT_MACROS),$(BENCH_BUILD)/macros/$(macro).v)
OWN_MODELS := $(wildcard tb/macros/*.sv) tb/cells/icg_cells.sv

# The design's JSON, file list and testbench folder; an ECO's bench names its patched copies.
BENCH_DESIGN ?= design.json
BENCH_RTL_LIST ?= rtl/files.f
BENCH_TB_DIR ?= tb
RTL_FILES = $(shell grep -v '^\s*\(//\|#\|$$\)' $(BENCH_RTL_LIST))
BENCH_FILES := $(BENCH_TB_DIR)/anglesite_cabac_tb.sv $(BENCH_TB_DIR)/band_reads.sv

# Runs and their plusargs, one per line, from the design's JSON
RUNS = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | tr ' ' '@')
RUN ?=
BENCH_ARGS ?=

.PHONY: bench bench-build bench-four-state lint-bench

$(BENCH_BUILD)/macros/%.v: $(ASAP7_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	! grep -q 'wd_in) |' $@

$(BENCH_BUILD)/files.f: $(BENCH_RTL_LIST) $(KIT_MODELS) $(OWN_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(KIT_MODELS) $(OWN_MODELS) $(BENCH_FILES) > $@

$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_BUILD)/files.f $(RTL_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
	  -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/verilator_build.log; false)

bench-build: $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# Each run's log goes to build/bench/logs; a run passes on a last line of BENCH PASS.
bench: bench-build
	mkdir -p $(BENCH_BUILD)/logs
	@status=0; for run in $(if $(RUN),$(subst $(bench_space),@,$(RUN)),$(RUNS)); do \
	  args=$$(echo $$run | tr '@' ' '); name=$$(echo $$run | tr '@' '_' | tr -d '+'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/$(BENCH_TOP) $$args $(BENCH_ARGS) +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/logs/$$name.log | tail -1); \
	  echo "$$args: $${verdict:-no verdict} ($$seconds s)"; \
	  grep -h '^FIGURE' $(BENCH_BUILD)/logs/$$name.log | sed 's/^/  /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

bench-four-state: $(BENCH_BUILD)/files.f
	mkdir -p $(call four_state_logs,$(BENCH_BUILD))
	@status=0; for run in $(if $(RUN),$(subst $(bench_space),@,$(RUN)),$(RUNS)); do \
	  args=$$(echo $$run | tr '@' ' '); name=$$(echo $$run | tr '@' '_' | tr -d '+'); \
	  $(POPPY) sim -f $(BENCH_BUILD)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_BUILD)/poppy/cache $$args $(BENCH_ARGS) +period_ns=$(PERIOD_NS) > $(call four_state_logs,$(BENCH_BUILD))/$$name.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(call four_state_logs,$(BENCH_BUILD))/$$name.log | tail -1); \
	  echo "$$args: $${verdict:-no verdict} (exit $$code)"; \
	  case "$$verdict.$$code" in "BENCH PASS.0") ;; *) status=1 ;; esac; \
	done; exit $$status

lint-bench: $(BENCH_BUILD)/files.f
	$(VERILATOR) --lint-only --timing -Wall -Wno-fatal --top-module $(BENCH_TOP) -f $(BENCH_BUILD)/files.f

bench_empty :=
bench_space := $(bench_empty) $(bench_empty)
