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

# The released layouts that are built, against release 1.5's digests (runs/release-1.5.sha256,
# written by make release-digest-list from a clean-clone rebuild of its commit): GDS, DEF and final
# netlist of the tall and short revisions, the eco2 revision, the 1,200 MHz grade and the two-engine
# derivative, and the synthesized netlists of all but the short revision, which takes the tall one's.
# Release 1.2's ECO revision and the grade and derivative of releases 1.3 and 1.4 are built at their
# commits (runs/release-1.3.sha256 and run 024).
.PHONY: released-builds released-digests released-digests-test release-digest-list
RELEASED_DIGESTS := runs/release-1.5.sha256
RELEASED_FILES := $(addprefix build/flow/,1_synth.v 6_final.gds 6_final.def 6_final.v) \
  $(addprefix build/flow_short/,6_final.gds 6_final.def 6_final.v) \
  $(foreach build,build/flow_eco2 build/flow_1200 build/flow_4k60,$(addprefix $(build)/,1_synth.v 6_final.gds 6_final.def 6_final.v))
released_lines = grep -E '  build/flow(_short|_eco2|_1200|_4k60)?/' $(1)

# Every released layout that make builds, one revision after the other: the later ones read the
# tall revision's stitched netlist and the short revision's pins, and the grade ECO 2's copy.
released-builds: $(TALL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory REVISION=short build/flow_short/6_final.odb
	$(MAKE) --no-print-directory REVISION=eco2 build/flow_eco2/6_final.odb
	$(MAKE) --no-print-directory REVISION=g1200 build/flow_1200/6_final.odb
	$(MAKE) --no-print-directory REVISION=4k60 build/flow_4k60/6_final.odb

released-digests: released-builds
	@test "$$($(call released_lines,$(RELEASED_DIGESTS)) | wc -l)" = $(words $(RELEASED_FILES)) || \
	  { echo "$(RELEASED_DIGESTS) lists no $(words $(RELEASED_FILES)) released files"; exit 1; }
	$(call released_lines,$(RELEASED_DIGESTS)) | sha256sum -c -

# Writes the list from this checkout's builds; run it in a clean clone of the release's commit.
release-digest-list: released-builds
	sha256sum $(RELEASED_FILES) > $(RELEASED_DIGESTS)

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
