# Release 1.4: the two-engine 4K 60p derivative (revision 4k60) of release 1.2

D4K_BUILD := build/flow_4k60
D4K_SRC := $(D4K_BUILD)/src
D4K_SRC3 := $(D4K_BUILD)/src3
D4K_PATCHES := $(sort $(wildcard derivative/*.patch))
D4K_DESIGN := design_4k60.json
# The derivative's engine count; ENGINE_COUNT of flow/flow.mk is this for REVISION=4k60.
D4K_ENGINES := 2

.PHONY: d4k-sources d4k-sources3

# The derivative's source copy: rtl/ and tb/ with ECO 1's and ECO 2's patches, then the
# derivative's own patches, then the engine count as the default of the top's NUM_ENGINES and of
# the bench's ENGINES, each of which must be set exactly once. The copy in src3 is the same at three
# engines, on which the derivative's bench must behave as the eco2 revision's.
D4K_COPY_INPUTS := $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/*/*.sv)) $(ECO_PATCHES) $(ECO2_PATCHES) $(D4K_PATCHES) derivative/derivative.mk
# $(call d4k_copy,FOLDER,COUNT)
define d4k_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(D4K_PATCHES); do patch -s -d $(1) -p1 < $$patch || exit 1; done
sed -i 's/^\(  parameter int NUM_ENGINES = \)3,$$/\1$(2),/' $(1)/rtl/anglesite_cabac.sv
sed -i 's/^\(  localparam int ENGINES = \)3;$$/\1$(2);/' $(1)/tb/anglesite_cabac_tb.sv
test "$$(grep -c '^  parameter int NUM_ENGINES = $(2),$$' $(1)/rtl/anglesite_cabac.sv)" = 1 \
  || { echo "the engine count $(2) is not the top's default"; exit 1; }
test "$$(grep -c '^  localparam int ENGINES = $(2);$$' $(1)/tb/anglesite_cabac_tb.sv)" = 1 \
  || { echo "the engine count $(2) is not the bench's"; exit 1; }
sed 's|^rtl/|$(1)/rtl/|' rtl/files.f > $(1)/files.f
endef

$(D4K_BUILD)/hash/sources_%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(D4K_COPY_INPUTS); echo "engines $*"; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

d4k-sources: $(D4K_SRC)/files.f
$(D4K_SRC)/files.f: $(D4K_BUILD)/hash/sources_$(D4K_ENGINES).sha256
	$(call d4k_copy,$(D4K_SRC),$(D4K_ENGINES))

d4k-sources3: $(D4K_SRC3)/files.f
$(D4K_SRC3)/files.f: $(D4K_BUILD)/hash/sources_3.sha256
	$(call d4k_copy,$(D4K_SRC3),3)

# The derivative is synthesized from its copy, which sign-off and the own checks read too.
ifeq ($(REVISION),4k60)
$(filter $(D4K_SRC)/%,$(FLOW_SOURCES)): $(D4K_SRC)/files.f ;
signoff-revision own-checks: $(NETLIST) $(D4K_SRC)/files.f
endif

include derivative/bench.mk
include derivative/spares.mk
