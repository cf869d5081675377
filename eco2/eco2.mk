# ECO 2 on release 1.2's RTL: ring framing after a ring reset, a band's second NAL unit, the rate
# controller's answers while a count arrives, and the count's bound under emulation prevention.
# The eco2 revision, the 1,200 MHz grade and the two-engine derivative are built from it.

ECO2_BUILD := build/flow_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_DESIGN := design_eco2.json

.PHONY: eco2-sources eco2-bench eco2-bench-released eco2-function-check

# ECO 1's patched copy with ECO 2's patches on top. The copy is remade when the content of a source
# or a patch changes.
ECO2_COPY_INPUTS := $(ECO_COPY_INPUTS) $(ECO2_PATCHES)
$(ECO2_BUILD)/hash/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_COPY_INPUTS) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

eco2-sources: $(ECO2_SRC)/files.f
$(ECO2_SRC)/files.f: $(ECO2_BUILD)/hash/sources.sha256 $(ECO_SRC)/files.f
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO2_SRC)/rtl/|' rtl/files.f > $@

# The bench on the mended copy, and the runs that hold ECO 2's tests on release 1.2's RTL, where each
# must fail: each of these runs ends with one of them (reset_ring_frame, nal_units, count_window and
# count_bound), after the part that release 1.2 passes
ECO2_RUNS := +test=reset_ring@+seed=1 +test=padding +test=quantizer +test=frame_cap@+seed=1
eco2-bench: $(ECO2_SRC)/files.f
	$(MAKE) --no-print-directory REVISION=eco2 bench BENCH_BUILD=$(ECO2_BUILD)/bench BENCH_DESIGN=$(ECO2_DESIGN) \
	  BENCH_RTL_LIST=$(ECO2_SRC)/files.f BENCH_TB_DIR=$(ECO2_SRC)/tb

eco2-bench-released: $(ECO2_SRC)/files.f
	@status=0; for run in $(ECO2_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  if $(MAKE) --no-print-directory REVISION=eco2 bench BENCH_BUILD=$(ECO2_BUILD)/bench_released BENCH_DESIGN=$(ECO2_DESIGN) \
	      BENCH_RTL_LIST=$(ECO_SRC)/files.f BENCH_TB_DIR=$(ECO2_SRC)/tb RUN="$$args"; \
	  then echo "$$args passed on release 1.2's RTL, which has the fault"; status=1; \
	  else echo "$$args fails on release 1.2's RTL, as it must"; fi; \
	done; exit $$status

# Function checks of the sign-off command on the mended copy. Its mutant draw runs in the revision's
# sign-off (make signoff); CI draws the mended RTL's mutants on the derivative's copy, to keep its time.
eco2-function-check: eco2-sources
	signoff run signoff/anglesite_cabac_eco2.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out build/ci/function_eco2

# The eco2 revision's bench at the grade's period: ECO 2's copy and bench with the grade's runs. The
# grade's bench is the same build, so make eco2-bench's build folder is copied with its dates, and
# the copy runs without compiling again.
.PHONY: grade-bench
grade-bench: $(ECO2_SRC)/files.f eco2-bench
	rm -rf build/flow_1200/bench
	mkdir -p build/flow_1200
	cp -a $(ECO2_BUILD)/bench build/flow_1200/bench
	rm -rf build/flow_1200/bench/logs
	$(MAKE) --no-print-directory REVISION=g1200 bench BENCH_BUILD=build/flow_1200/bench BENCH_DESIGN=design_1200.json \
	  BENCH_RTL_LIST=$(ECO2_SRC)/files.f BENCH_TB_DIR=$(ECO2_SRC)/tb

# The eco2 revision and the 1,200 MHz grade are synthesized from ECO 2's copy, which sign-off and the
# own checks read too.
ifneq ($(filter eco2 g1200,$(REVISION)),)
$(filter $(ECO2_SRC)/%,$(FLOW_SOURCES)): $(ECO2_SRC)/files.f ;
signoff-revision own-checks: $(NETLIST) $(ECO2_SRC)/files.f
endif
