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

# The released layouts that are still built, the tall and short revisions, against release 1.3's
# digests (runs/release-1.3.sha256, a clean-clone rebuild of its commit): GDS, DEF and final netlist
# of both, and the tall revision's synthesized netlist. The list's other lines are the layouts of
# the ECO revision and of release 1.3's grade, which are built at their commits.
.PHONY: released-digests released-digests-test
RELEASED_DIGESTS := runs/release-1.3.sha256
released_lines = grep -E '  build/flow(_short)?/' $(1)
released-digests: $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short build/flow_short/6_final.odb
	@test "$$($(call released_lines,$(RELEASED_DIGESTS)) | wc -l)" = 7 || { echo "$(RELEASED_DIGESTS) lists no 7 tall and short files"; exit 1; }
	$(call released_lines,$(RELEASED_DIGESTS)) | sha256sum -c -

# Must fail on a digest list with one digest changed
released-digests-test:
	@mkdir -p $(ECO_BUILD)
	@$(call released_lines,$(RELEASED_DIGESTS)) | \
	  awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' > $(ECO_BUILD)/digests_bad.sha256
	@if sha256sum --quiet -c $(ECO_BUILD)/digests_bad.sha256; then echo "digest compare passed a changed digest"; exit 1; \
	else echo "digest compare rejects a changed digest"; fi

# ECO 1's stage on the short revision's final layout (eco1.tcl) and its picture (picture.py) are no
# longer built: the eco2 revision is laid out anew from the RTL with both ECOs. They run at commit
# 38bc359, with make REVISION=eco1 final and make eco-picture.
