# ECO 1 on the short revision of release 1.1: input hold and stray band flag

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := design_eco1.json

.PHONY: eco-sources eco-bench eco-bench-released

# Patched copies of rtl/ and tb/, with a file list that names them. The copy is remade when the
# content of a source or a patch changes.
ECO_COPY_INPUTS := $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/*/*.sv)) $(ECO_PATCHES)
$(ECO_BUILD)/hash/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPY_INPUTS) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

eco-sources: $(ECO_SRC)/files.f
$(ECO_SRC)/files.f: $(ECO_BUILD)/hash/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $@

# The bench on the patched copy, and the patched bench on the released RTL (where the new tests
# must fail)
eco-bench: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench BENCH_DESIGN=$(ECO_DESIGN) \
	  BENCH_RTL_LIST=$(ECO_SRC)/files.f BENCH_TB_DIR=$(ECO_SRC)/tb

eco-bench-released: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench_released BENCH_DESIGN=$(ECO_DESIGN) \
	  BENCH_RTL_LIST=rtl/files.f BENCH_TB_DIR=$(ECO_SRC)/tb

# The released layouts against release 1.3's digests (runs/release-1.3.sha256, a clean-clone
# rebuild of its commit): GDS, DEF and final netlist of the tall, short and ECO revisions and the
# 1,200 MHz grade, and the synthesized netlists of the tall revision, the ECO revision and the grade
.PHONY: released-digests released-digests-test
RELEASED_DIGESTS := runs/release-1.3.sha256
released-digests: $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short build/flow_short/6_final.odb
	$(MAKE) --no-print-directory REVISION=eco1 build/eco1/6_final.odb build/eco1/1_synth.v
	$(MAKE) --no-print-directory REVISION=g1200 build/flow_1200/6_final.odb build/flow_1200/1_synth.v
	sha256sum -c $(RELEASED_DIGESTS)

# Must fail on a digest list with one digest changed
released-digests-test:
	@mkdir -p $(ECO_BUILD)
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(RELEASED_DIGESTS) > $(ECO_BUILD)/digests_bad.sha256
	@if sha256sum --quiet -c $(ECO_BUILD)/digests_bad.sha256; then echo "digest compare passed a changed digest"; exit 1; \
	else echo "digest compare rejects a changed digest"; fi

# The ECO stage on the short revision's final layout. Its synthesized netlist, against which
# the ECO netlist is proved, comes from the patched copy by the flow's synthesis rule.
ifeq ($(REVISION),eco1)
ECO_START := $(SHORT_BUILD)/6_final.odb
ECO_SCAN_REPORT := $(TALL_BUILD)/reports/scan_chains.txt
$(eval $(call digest,6_final,eco/eco1.tcl $(FLOW_COMMON) $(ECO_START) $(ECO_SCAN_REPORT)))

$(FLOW_BUILD)/6_final.odb: $(HASH_DIR)/6_final.sha256
	@mkdir -p $(LOG_DIR)
	( export ECO_START=$(ECO_START) ECO_SCAN_REPORT=$(ECO_SCAN_REPORT); \
	  $(call layout,eco/eco1.tcl,$(LOG_DIR)/6_final.log) )

# Sign-off and the own checks read the patched copy and its synthesized netlist too.
signoff-revision own-checks: $(NETLIST) $(ECO_SRC)/files.f

$(ECO_START): FORCE
	$(MAKE) --no-print-directory REVISION=short $(ECO_START)
$(ECO_SCAN_REPORT): $(ECO_START) ;
$(filter $(ECO_SRC)/%,$(FLOW_SOURCES)): $(ECO_SRC)/files.f ;
endif

# The 1,200 MHz grade's bench: the patched copy and bench with the grade's runs, at its period
.PHONY: grade-bench
grade-bench: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory REVISION=g1200 bench BENCH_BUILD=build/flow_1200/bench BENCH_DESIGN=design_1200.json \
	  BENCH_RTL_LIST=$(ECO_SRC)/files.f BENCH_TB_DIR=$(ECO_SRC)/tb

# The 1,200 MHz grade is synthesized from the patched copy, which sign-off and the own checks read too.
ifeq ($(REVISION),g1200)
$(filter $(ECO_SRC)/%,$(FLOW_SOURCES)): $(ECO_SRC)/files.f ;
signoff-revision own-checks: $(NETLIST) $(ECO_SRC)/files.f
endif

# The region of the ECO's cells in the final layout, each new cell marked (doc/images/eco1_cells.png)
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco1_cells.png
$(ECO_BUILD)/eco1_cells.png: $(ECO_BUILD)/6_final.odb eco/picture.py
	$(KLAYOUT_PYTHON) eco/picture.py --def $(ECO_BUILD)/6_final.def --record $(ECO_BUILD)/reports/eco1.txt --image $@
