# Spare cells of the two-engine derivative: their list for a metal-only fix, and their check

.PHONY: spare-list spare-check spare-check-test

ifeq ($(REVISION),4k60)
# SPARE_FLOPS=1 adds a spare flop to every cluster. The spare stage is redone when it changes.
SPARE_FLOPS ?=
export SPARE_FLOPS
$(HASH_DIR)/spare_flops.txt: FORCE
	@mkdir -p $(@D)
	@echo SPARE_FLOPS=$(SPARE_FLOPS) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(FLOW_BUILD)/3_2_spares.odb: $(HASH_DIR)/spare_flops.txt

# The final layout unless SPARE_DEF and SPARE_NETLIST name another stage's (3_3_place, say)
SPARE_DEF ?= $(FLOW_BUILD)/6_final.def
SPARE_NETLIST ?= $(FLOW_BUILD)/6_final.v
SPARE_LIST ?= derivative/spare_cells.csv
SPARE_REACH ?= 30
SPARE_MIN ?=
SPARE_TEST_DIR := $(FLOW_BUILD)/spare_check_test
SPARE_FAULTS := open-input missing-cell tie-leak driven-output far-register

# $(call spare_check,DEF,NETLIST,OPTIONS)
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --netlist $(2) --mix flow/spares.tcl \
  $(addprefix --lef ,$(KIT_LEFS)) $(if $(SPARE_MIN),--min $(SPARE_MIN),--synth $(NETLIST)) --reach $(SPARE_REACH) \
  $(if $(filter 1,$(SPARE_FLOPS)),--flops) $(3)

spare-list: $(SPARE_DEF:.def=.odb)
	$(PYTHON) derivative/spare_list.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) $(addprefix --lef ,$(KIT_LEFS)) \
	  --output $(SPARE_LIST)

spare-check: $(SPARE_DEF:.def=.odb)
	$(call spare_check,$(SPARE_DEF),$(SPARE_NETLIST))

# The check must reject a copy of the layout with one fault for that fault's reason, which the
# unbroken layout does not give: an open spare input, a missing spare, a tie net that reaches a
# register, a spare output that drives a load, a register far from every cluster, and too few spares.
spare-check-test: $(SPARE_DEF:.def=.odb)
	@mkdir -p $(SPARE_TEST_DIR)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_NETLIST)) > $(SPARE_TEST_DIR)/unbroken.txt; \
	echo "unbroken layout: $$(tail -1 $(SPARE_TEST_DIR)/unbroken.txt)"
	@for fault in $(SPARE_FAULTS); do \
	  work=$(SPARE_TEST_DIR)/$$fault; \
	  $(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --mix flow/spares.tcl \
	    $(addprefix --lef ,$(KIT_LEFS)) --reach $(SPARE_REACH) --inject $$fault --work $$work || exit 1; \
	  reason="$$(cat $$work/expected.txt)"; \
	  if grep -qF "$$reason" $(SPARE_TEST_DIR)/unbroken.txt; then echo "the unbroken layout already gives: $$reason"; exit 1; fi; \
	  if $(call spare_check,$$work/layout.def,$$work/netlist.v) > $$work/result.txt; then \
	    cat $$work/result.txt; echo "spare check passed the fault $$fault"; exit 1; fi; \
	  rm -f $$work/layout.def $$work/netlist.v; \
	  grep -F "$$reason" $$work/result.txt || { cat $$work/result.txt; echo "spare check failed, but not for the fault $$fault"; exit 1; }; \
	  echo "spare check rejects the fault $$fault"; \
	done
	@if $(call spare_check,$(SPARE_DEF),$(SPARE_NETLIST),--min 1000000) > $(SPARE_TEST_DIR)/count.txt; then \
	  cat $(SPARE_TEST_DIR)/count.txt; echo "spare check passed a minimum of 1000000 spares"; exit 1; fi; \
	grep -F "are fewer than 1000000" $(SPARE_TEST_DIR)/count.txt \
	  || { cat $(SPARE_TEST_DIR)/count.txt; echo "spare check failed, but not for the count"; exit 1; }; \
	echo "spare check rejects a minimum of 1000000 spares"
else
spare-list spare-check spare-check-test:
	@echo "$@ is for REVISION=4k60, the revision with spare cells"; exit 1
endif
