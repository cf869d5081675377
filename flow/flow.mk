# Layout flow: synthesis, floorplan, macros, pins, taps, grid, scan, placement, clock tree, routing, fill

TOP ?= anglesite_cabac
NUM_ENGINES ?=

# Revision: tall, short (the tall outline less the proxy encoder's strip at the south edge), eco2
# (the RTL with ECO 1 and ECO 2, eco/ and eco2/, laid out anew in the short revision's outline and
# pins), g1200 (the 1,200 MHz grade of the same RTL in the same slot), or 4k60 (the two-engine
# derivative of the same RTL in an outline, floorplan and pins of its own)
# The build folder follows the revision unless the command line names one (not the environment,
# which a parent make fills).
# FUNC_PERIOD_PS is the revision's one function period of core_clk (ps). Synthesis, every layout
# stage, the views and the hand-off SDC take it from here; the constraints stop where it is unset.
# ENGINE_COUNT is the revision's engine count. The released revisions take the RTL's default of 3;
# the derivative's source copy makes 2 its default (derivative/derivative.mk), which synthesis,
# the bench, gate simulation and sign-off then read, and the case generator takes it from here.
REVISION ?= tall
TALL_BUILD := build/flow
ifeq ($(REVISION),tall)
REVISION_BUILD := $(TALL_BUILD)
SIGNOFF_CONFIG := signoff/anglesite_cabac.toml
LIMITS_FILE := signoff/anglesite_cabac.limits.toml
FUNC_PERIOD_PS := 909
else ifeq ($(REVISION),short)
REVISION_BUILD := build/flow_short
SIGNOFF_CONFIG := signoff/anglesite_cabac_short.toml
LIMITS_FILE := signoff/anglesite_cabac.limits.toml
FUNC_PERIOD_PS := 909
else ifeq ($(REVISION),g1200)
REVISION_BUILD := build/flow_1200
SIGNOFF_CONFIG := signoff/anglesite_cabac_1200.toml
LIMITS_FILE := signoff/anglesite_cabac_1200.limits.toml
FUNC_PERIOD_PS := 833
# The grade's synthesis may map logic to SLVT cells too (plan, 1,200 MHz grade)
SYNTH_SLVT := 1
else ifeq ($(REVISION),4k60)
REVISION_BUILD := build/flow_4k60
SIGNOFF_CONFIG := signoff/anglesite_cabac_4k60.toml
LIMITS_FILE := signoff/anglesite_cabac_4k60.limits.toml
FUNC_PERIOD_PS := 909
else ifeq ($(REVISION),eco2)
REVISION_BUILD := build/flow_eco2
SIGNOFF_CONFIG := signoff/anglesite_cabac_eco2.toml
LIMITS_FILE := signoff/anglesite_cabac.limits.toml
FUNC_PERIOD_PS := 909
else
$(error REVISION is tall, short, eco2, g1200 or 4k60, not $(REVISION)$(if $(filter eco1,$(REVISION)),; ECO 1's stage on the short revision is built at commit 38bc359))
endif
ENGINE_COUNT := $(if $(filter 4k60,$(REVISION)),2,3)
export FUNC_PERIOD_PS
SHORT_BUILD := build/flow_short
ifneq ($(origin FLOW_BUILD),command line)
FLOW_BUILD := $(REVISION_BUILD)
endif
FLOW_SDC ?= constraints/anglesite_cabac.sdc
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Sources come from the revision's design JSON unless FLOW_SOURCES names them.
FLOW_DESIGN := $(or $(if $(filter g1200,$(REVISION)),design_1200.json),$(if $(filter 4k60,$(REVISION)),design_4k60.json),$(if $(filter eco2,$(REVISION)),design_eco2.json),design.json)
FLOW_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))' 2>/dev/null)

SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(FLOW_BUILD)/1_synth.v
HASH_DIR := $(FLOW_BUILD)/hash
LOG_DIR := $(FLOW_BUILD)/logs
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/layout.tcl flow/bands.tcl flow/supply.tcl flow/scan.tcl flow/clock.tcl $(FLOW_SDC) \
  $(HASH_DIR)/period.txt
CLOCK_CORNERS := slow typical fast
UTILIZATION_MAX ?= 80
SLVT_MAX ?= 35

export FLOW_BUILD
export FLOW_SDC
export FLOW_REVISION := $(REVISION)
export FLOW_TOP := $(TOP)
export FLOW_MODE := layout

.PHONY: sdc-period-test hold-buffers hold-buffers-test hold-hops pin-compare pin-compare-test views views-sdc views-sdc-test views-readback views-readback-test final-picture utilization-test slvt-test feed-points synth floorplan place cts route final clock-report clock-report-test utilization slvt flow flow-ci summary picture early equiv check-floorplan check-floorplan-test clean-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_5_pdn.odb
place: $(FLOW_BUILD)/3_3_place.odb
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
final: $(FLOW_BUILD)/6_final.odb
flow: place picture check-floorplan summary

# What a landing must pass: the placed layout and its floorplan check, the early sign-off, the
# routed, filled layout with GDS and its own checks, and equivalence of the final netlist
flow-ci: flow early final equiv

summary: $(FLOW_BUILD)/3_3_place.odb
	@$(PYTHON) flow/summary.py $(FLOW_BUILD)/reports

# A stage is redone when the content of its inputs changes: each stage depends on a digest
# of its inputs, and the digest file is rewritten only when it differs. The temporary file is
# named by the shell's process, because the short revision's make checks the tall digests while
# the tall make may be checking them too.
define digest
$(HASH_DIR)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new.$$$$$$$$ && \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# The constraints must stop where the period is unset or not a number, before any command runs, and
# must get past that point with the revision's period
sdc-period-test:
	@for value in unset abc; do \
	  if [ $$value = unset ]; then run="env -u FUNC_PERIOD_PS"; else run="env FUNC_PERIOD_PS=$$value"; fi; \
	  echo 'source $(FLOW_SDC)' | $$run FLOW_MODE=func tclsh > $(HASH_DIR)/sdc_period_$$value.txt 2>&1; \
	  grep -q "^FUNC_PERIOD_PS is" $(HASH_DIR)/sdc_period_$$value.txt \
	    || { echo "the constraints went on with the period $$value"; cat $(HASH_DIR)/sdc_period_$$value.txt; exit 1; }; \
	  echo "the constraints stop with the period $$value: $$(head -1 $(HASH_DIR)/sdc_period_$$value.txt)"; \
	done
	@echo 'source $(FLOW_SDC)' | env FUNC_PERIOD_PS=$(FUNC_PERIOD_PS) FLOW_MODE=func tclsh > $(HASH_DIR)/sdc_period_set.txt 2>&1; \
	if grep -q "^FUNC_PERIOD_PS is" $(HASH_DIR)/sdc_period_set.txt; then echo "the constraints stop with the period $(FUNC_PERIOD_PS)"; exit 1; fi; \
	echo "the constraints take the period $(FUNC_PERIOD_PS)"

# The function period is an input of every stage; the file changes only when the period does.
$(HASH_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(FUNC_PERIOD_PS)" || { echo "FUNC_PERIOD_PS is unset for revision $(REVISION)"; exit 1; }
	@echo FUNC_PERIOD_PS=$(FUNC_PERIOD_PS) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Synthesis
$(eval $(call digest,1_synth,$(FLOW_SOURCES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(HASH_DIR)/sources.list $(HASH_DIR)/period.txt))

$(HASH_DIR)/sources.list: FORCE
	@mkdir -p $(@D)
	@test -n "$(FLOW_SOURCES)" || { echo "no RTL: design.json lists no files and FLOW_SOURCES is empty"; exit 1; }
	@printf '%s\n' $(abspath $(FLOW_SOURCES)) NUM_ENGINES=$(NUM_ENGINES) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(NETLIST): $(HASH_DIR)/1_synth.sha256
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	grep -v NUM_ENGINES= $(HASH_DIR)/sources.list > $(SYNTH_DIR)/sources.f
	$(call synthesize,$(SYNTH_DIR)/sources.f,$(TOP),$(FLOW_SDC),$@.new,$(SYNTH_DIR),$(LOG_DIR)/1_synth.log)
	mv $@.new $@

# Layout stages, each reading the database of the one before. The short revision starts from the
# tall revision's scan-stitched netlist, and takes its outline and pins from the tall layout.
FLOOR_STAGES := 2_2_macros:macros:2_1_floorplan.odb 2_3_pins:pins:2_2_macros.odb \
  2_4_taps:taps:2_3_pins.odb 2_5_pdn:pdn:2_4_taps.odb
ROUTE_STAGES := 4_1_cts:cts:3_3_place.odb 5_1_grt:global_route:4_1_cts.odb 5_2_route:detail_route:5_1_grt.odb \
  6_final:final:5_2_route.odb
ifeq ($(REVISION),tall)
export FLOW_NETLIST := $(NETLIST)
LAYOUT_STAGES := 2_1_floorplan:floorplan:$(NETLIST) $(FLOOR_STAGES) 2_6_scan:scan_swap:2_5_pdn.odb \
  3_1_global:global_place:2_6_scan.odb 3_2_stitch:scan_stitch:3_1_global.odb 3_3_place:detail_place:3_2_stitch.odb \
  $(ROUTE_STAGES)
else ifeq ($(REVISION),short)
export FLOW_NETLIST := $(TALL_BUILD)/3_2_stitch.v
export FLOW_TALL_DEF := $(TALL_BUILD)/3_2_stitch.def
FLOW_COMMON += $(FLOW_TALL_DEF)
LAYOUT_STAGES := 2_1_floorplan:floorplan:$(FLOW_NETLIST) $(FLOOR_STAGES) \
  3_1_global:global_place:2_5_pdn.odb 3_3_place:detail_place:3_1_global.odb $(ROUTE_STAGES)

$(FLOW_TALL_DEF): $(FLOW_NETLIST) ;
$(FLOW_NETLIST): FORCE
	$(MAKE) --no-print-directory REVISION=tall FLOW_BUILD=$(TALL_BUILD) $(TALL_BUILD)/3_2_stitch.odb
else ifneq ($(filter g1200 eco2,$(REVISION)),)
# The grade and the eco2 revision are synthesized from ECO 2's copy and each stitches its own
# chains, as the tall revision does. Their outline, macro places and pins are the
# short revision's, from that revision's pin stage.
export FLOW_NETLIST := $(NETLIST)
export FLOW_SLOT_DEF := $(SHORT_BUILD)/2_3_pins.def
FLOW_COMMON += $(FLOW_SLOT_DEF)
LAYOUT_STAGES := 2_1_floorplan:floorplan:$(NETLIST) $(FLOOR_STAGES) 2_6_scan:scan_swap:2_5_pdn.odb \
  3_1_global:global_place:2_6_scan.odb 3_2_stitch:scan_stitch:3_1_global.odb 3_3_place:detail_place:3_2_stitch.odb \
  $(ROUTE_STAGES)

$(FLOW_SLOT_DEF): FORCE
	$(MAKE) --no-print-directory REVISION=short $(SHORT_BUILD)/2_3_pins.odb
else ifeq ($(REVISION),4k60)
# The derivative is synthesized from its own copy at two engines and laid out in its own outline,
# with its own macro places and pins, then stitches its own chains. Its spare cells go in after
# the chains are stitched, before detailed placement legalizes them with the rest. Its pins keep
# release 1.4's places, from the committed pin table.
export FLOW_NETLIST := $(NETLIST)
export FLOW_PIN_TABLE := derivative/pins_4k60.csv
FLOW_COMMON += $(FLOW_PIN_TABLE)
LAYOUT_STAGES := 2_1_floorplan:floorplan_4k60:$(NETLIST) 2_2_macros:macros_4k60:2_1_floorplan.odb \
  2_3_pins:pins_4k60:2_2_macros.odb 2_4_taps:taps:2_3_pins.odb 2_5_pdn:pdn:2_4_taps.odb 2_6_scan:scan_swap:2_5_pdn.odb \
  3_1_global:global_place:2_6_scan.odb 3_2_stitch:scan_stitch:3_1_global.odb 3_2_spares:spares:3_2_stitch.odb \
  3_3_place:detail_place:3_2_spares.odb $(ROUTE_STAGES)
endif

stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = flow/$(word 2,$(subst :, ,$(1))).tcl
stage_input = $(if $(findstring /,$(word 3,$(subst :, ,$(1)))),$(word 3,$(subst :, ,$(1))),$(FLOW_BUILD)/$(word 3,$(subst :, ,$(1))))

define layout_stage
$(call digest,$(call stage_name,$(1)),$(call stage_script,$(1)) $(FLOW_COMMON) $(call stage_input,$(1)))
$(FLOW_BUILD)/$(call stage_name,$(1)).odb: $(HASH_DIR)/$(call stage_name,$(1)).sha256
	@mkdir -p $(LOG_DIR)
	$$(call layout,$(call stage_script,$(1)),$(LOG_DIR)/$(call stage_name,$(1)).log)
endef
$(foreach spec,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(spec))))

# Clock insertion, skew and slew of the final layout at each corner
clock-report: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  ( CLOCK_CORNER=$$corner $(call layout,scripts/clock_report.tcl,$(LOG_DIR)/clock_$$corner.log) ) || status=1; \
	  cat $(FLOW_BUILD)/reports/clock_$$corner.txt; \
	done; exit $$status

# The clock report must fail a skew limit that no tree meets
clock-report-test: $(FLOW_BUILD)/6_final.odb
	@if ( CLOCK_CORNER=typical CLOCK_MAX_SKEW=1 $(call layout,scripts/clock_report.tcl,$(LOG_DIR)/clock_test.log) ); \
	then echo "clock report passed a 1 ps skew limit"; exit 1; else echo "clock report rejects a 1 ps skew limit"; fi

utilization: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/utilization.py --def $(FLOW_BUILD)/6_final.def --settings flow/settings.tcl --max $(UTILIZATION_MAX)

slvt: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/slvt_share.py --def $(FLOW_BUILD)/6_final.def --max $(SLVT_MAX)

# Each must fail on a limit that the layout cannot meet
utilization-test: $(FLOW_BUILD)/6_final.odb
	@if $(PYTHON) scripts/utilization.py --def $(FLOW_BUILD)/6_final.def --settings flow/settings.tcl --max 10; \
	then echo "utilization passed a 10% limit"; exit 1; else echo "utilization rejects a 10% limit"; fi

slvt-test: $(FLOW_BUILD)/6_final.odb
	@if $(PYTHON) scripts/slvt_share.py --def $(FLOW_BUILD)/6_final.def --max 0.01; \
	then echo "SLVT share passed a 0.01% limit"; exit 1; else echo "SLVT share rejects a 0.01% limit"; fi

# Hold buffers of the final netlist by what they feed. Release 1.1 holds those that feed only scan
# inputs to a fifth of release 1.0's, and those that feed no scan input to release 1.0's count.
KIT_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
ifeq ($(REVISION),tall)
HOLD_BUFFER_LIMITS ?= --max-scan-only 7300 --max-no-scan 10117
else
HOLD_BUFFER_LIMITS ?= --max-scan-only 4600 --max-no-scan 7641
endif
hold-buffers: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/hold_buffers.py --netlist $(FLOW_BUILD)/6_final.v $(addprefix --lef ,$(KIT_LEFS)) \
	  --csv $(FLOW_BUILD)/reports/hold_buffers.csv $(HOLD_BUFFER_LIMITS)

hold-buffers-test: $(FLOW_BUILD)/6_final.odb
	@if $(PYTHON) scripts/hold_buffers.py --netlist $(FLOW_BUILD)/6_final.v $(addprefix --lef ,$(KIT_LEFS)) --max-scan-only 0; \
	then echo "hold buffer count passed a limit of 0"; exit 1; else echo "hold buffer count rejects a limit of 0"; fi

# Hold at every scan input at the fast corner alone, on the final placement's wire estimates, with
# the hold buffers in or taken out (HOPS_STRIP=1)
HOPS_STRIP ?= 0
hold-hops: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(LOG_DIR)
	( export HOPS_DB=$(FLOW_BUILD)/6_final.odb HOPS_CSV=$(FLOW_BUILD)/reports/hold_hops_$(HOPS_STRIP).csv HOPS_STRIP=$(HOPS_STRIP); \
	  $(call layout,scripts/hold_hops.tcl,$(LOG_DIR)/hold_hops_$(HOPS_STRIP).log) )
	$(PYTHON) scripts/hold_summary.py hops $(FLOW_BUILD)/reports/hold_hops_$(HOPS_STRIP).csv

# Picture of the placed block
picture: $(FLOW_BUILD)/anglesite_cabac.png
$(FLOW_BUILD)/anglesite_cabac.png: $(FLOW_BUILD)/3_3_place.odb flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_BUILD)/3_3_place.def --image $@

# Picture of the final layout, signal wires left out (doc/images/final.png is this picture)
final-picture: $(FLOW_BUILD)/anglesite_cabac_final.png
$(FLOW_BUILD)/anglesite_cabac_final.png: $(FLOW_BUILD)/6_final.odb flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_BUILD)/6_final.def --image $@ --width 1200 --no-routing

# Early sign-off on the placed DEF
early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_place.def --out $(FLOW_BUILD)/signoff_early

# Equivalence of the final (routed, filled, scan-stitched) netlist with the RTL, in two proofs: the
# synthesized netlist against the RTL, then the final netlist against the synthesized one, register
# by register. (The final netlist against the RTL in one proof, registers free, had no answer after
# 35 minutes, when it was stopped.)
# The short revision shares the tall revision's synthesized netlist, and with it the first proof.
# Every other revision's final netlist is proved against its own synthesis, which is proved against
# its RTL.
ifneq ($(filter tall g1200 4k60 eco2,$(REVISION)),)
equiv: $(FLOW_BUILD)/6_final.odb $(NETLIST)
	$(call equivalence,$(NETLIST),$(SYNTH_DIR)/sources.f,$(TOP),$(FLOW_BUILD)/equiv_rtl,$(SYNTH_DIR)/stages)
	$(call equivalence_gates,$(NETLIST),$(FLOW_BUILD)/6_final.v,$(TOP),$(FLOW_BUILD)/equiv_final)
else
equiv: $(FLOW_BUILD)/6_final.odb
	$(call equivalence_gates,$(TALL_BUILD)/1_synth.v,$(FLOW_BUILD)/6_final.v,$(TOP),$(FLOW_BUILD)/equiv_final)
endif

# Hand-off views: GDS, netlist and DEF from the final stage, a LEF abstract, the extracted
# parasitics, a timing model for each corner (written one corner a session), the SDC of each mode
# with its port delays at the clock ports, and the pin order. Each view is then read back.
VIEW_CORNERS := slow typical fast
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
views: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_DIR)/*.sdc $(VIEWS_WORK)/clock_insertion_*.txt
	@for corner in $(VIEW_CORNERS); do \
	  ( export VIEW_CORNER=$$corner; $(call layout,flow/views.tcl,$(VIEWS_WORK)/views_$$corner.log) ) || exit 1; \
	done
	$(call layout,flow/handoff_sdc.tcl,$(VIEWS_WORK)/handoff_sdc.log)
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(VIEWS_DIR)/
	$(PYTHON) scripts/pin_compare.py --layout $(FLOW_BUILD)/6_final.def --order $(VIEWS_DIR)/pin_order.csv
	$(MAKE) --no-print-directory views-sdc views-readback $(if $(filter 4k60,$(REVISION)),views-spares)
	@ls $(VIEWS_DIR)

# The derivative's spare list among its views, read back against the committed list
.PHONY: views-spares
views-spares:
	$(MAKE) --no-print-directory spare-list SPARE_LIST=$(VIEWS_DIR)/spare_cells.csv
	@if cmp -s $(VIEWS_DIR)/spare_cells.csv derivative/spare_cells.csv; then \
	  echo "SPARE LIST READ-BACK PASS $$(grep -c '^spare_' $(VIEWS_DIR)/spare_cells.csv) spares, equal to derivative/spare_cells.csv"; \
	else echo "SPARE LIST READ-BACK FAIL: the final layout's list differs from derivative/spare_cells.csv"; exit 1; fi

# Each hand-off SDC with the final netlist in a plain timer: no error, no query that matches
# nothing, no unconstrained endpoint
views-sdc:
	$(PYTHON) scripts/views_readback.py sdc --views $(VIEWS_DIR) --work $(VIEWS_WORK)/sdc --limits $(LIMITS_FILE)

# Must fail on a copy of the function mode's SDC that names a port the block does not have, on one
# that leaves pa_ready without an output delay, and on one whose core clock period is not the limits'
views-sdc-test:
	@mkdir -p $(VIEWS_WORK)/sdc_test
	@for fault in 's/get_ports pa_ready\]/get_ports pa_readyy]/:not found' '/get_ports pa_ready\]/d:unconstrained endpoints' \
	    's/-name core_clk -period [0-9.]*/-name core_clk -period 1000/:the limits give'; do \
	  sed "$${fault%%:*}" $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_WORK)/sdc_test/$(TOP)_func.sdc; \
	  if cmp -s $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_WORK)/sdc_test/$(TOP)_func.sdc; then echo "no fault made by $${fault%%:*}"; exit 1; fi; \
	  if $(PYTHON) scripts/views_readback.py sdc --views $(VIEWS_DIR) --work $(VIEWS_WORK)/sdc_test --modes func \
	    --limits $(LIMITS_FILE) --sdc func=$(VIEWS_WORK)/sdc_test/$(TOP)_func.sdc > $(VIEWS_WORK)/sdc_test/result.txt; \
	  then cat $(VIEWS_WORK)/sdc_test/result.txt; echo "SDC read-back passed the fault $${fault%%:*}"; exit 1; fi; \
	  cat $(VIEWS_WORK)/sdc_test/result.txt; \
	  grep -q "$${fault#*:}" $(VIEWS_WORK)/sdc_test/result.txt || { echo "SDC read-back failed, but not for $${fault#*:}"; exit 1; }; \
	  echo "SDC read-back rejects the fault $${fault%%:*} ($${fault#*:})"; \
	done

# LEF abstract against the final DEF, and each corner's timing model against the block's own timing
views-readback:
	$(PYTHON) scripts/views_readback.py views --views $(VIEWS_DIR) --work $(VIEWS_WORK)/readback

# The read-back must fail on an M8 obstruction in the LEF, on one changed arc in a timing model
# and on a missing view
views-readback-test:
	@mkdir -p $(VIEWS_WORK)/readback_test
	@for fault in lef-m8 liberty-arc missing-spef; do \
	  if $(PYTHON) scripts/views_readback.py views --views $(VIEWS_DIR) --work $(VIEWS_WORK)/readback_test \
	    --corners typical --fault $$fault; \
	  then echo "view read-back passed the fault $$fault"; exit 1; else echo "view read-back rejects the fault $$fault"; fi; \
	done

# IR-drop feed points where the top's M8 straps cross the block's M7 straps. The top's grid is
# assumed to put each net's M8 straps every 21.6 um, VDD at 5.4 um and VSS at 16.2 um from the
# tall revision's south edge (integration notes). The short revision's north edge stays where the
# tall one's is, so the same straps lie 6.48 um lower from its south edge.
FEED_PITCH ?= 21.6
ifeq ($(REVISION),tall)
FEED_OFFSETS ?= --offset VDD=5.4 --offset VSS=16.2
FEED_FILE := signoff/feed_points.toml
else ifeq ($(REVISION),4k60)
# The derivative has an outline of its own; the top's straps are assumed at the tall revision's
# offsets from its south edge.
FEED_OFFSETS ?= --offset VDD=5.4 --offset VSS=16.2
FEED_FILE := signoff/feed_points_4k60.toml
else
FEED_OFFSETS ?= --offset VDD=20.52 --offset VSS=9.72
FEED_FILE := signoff/feed_points_short.toml
endif
feed-points: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/feed_points.py --def $(FLOW_BUILD)/6_final.def --pitch $(FEED_PITCH) $(FEED_OFFSETS) \
	  --output $(FEED_FILE)

# The short revision's west, north and east pins against the tall revision's, from the north-west
# corner, and the south pins along the raised edge
ifeq ($(REVISION),short)
$(TALL_BUILD)/6_final.def: FORCE
	$(MAKE) --no-print-directory REVISION=tall FLOW_BUILD=$(TALL_BUILD) $(TALL_BUILD)/6_final.odb

pin-compare: $(FLOW_BUILD)/6_final.odb $(TALL_BUILD)/6_final.def
	$(PYTHON) scripts/pin_compare.py --reference $(TALL_BUILD)/6_final.def --layout $(FLOW_BUILD)/6_final.def

# The compare must fail when one west pin and one south pin move by a database unit
pin-compare-test: $(FLOW_BUILD)/6_final.odb $(TALL_BUILD)/6_final.def
	@for pin in 'pa_data[0]' 'scan_in[3]'; do \
	  if $(PYTHON) scripts/pin_compare.py --reference $(TALL_BUILD)/6_final.def --layout $(FLOW_BUILD)/6_final.def --inject $$pin; \
	  then echo "pin compare passed a moved $$pin"; exit 1; else echo "pin compare rejects a moved $$pin"; fi; \
	done
endif

# The eco2 revision's and the 1,200 MHz grade's pins against the short revision's, which share the
# outline: every pin in place
ifneq ($(filter g1200 eco2,$(REVISION)),)
$(SHORT_BUILD)/6_final.def: FORCE
	$(MAKE) --no-print-directory REVISION=short $(SHORT_BUILD)/6_final.odb

pin-compare: $(FLOW_BUILD)/6_final.odb $(SHORT_BUILD)/6_final.def
	$(PYTHON) scripts/pin_compare.py --reference $(SHORT_BUILD)/6_final.def --layout $(FLOW_BUILD)/6_final.def

pin-compare-test: $(FLOW_BUILD)/6_final.odb $(SHORT_BUILD)/6_final.def
	@for pin in 'pa_data[0]' 'scan_in[3]'; do \
	  if $(PYTHON) scripts/pin_compare.py --reference $(SHORT_BUILD)/6_final.def --layout $(FLOW_BUILD)/6_final.def --inject $$pin; \
	  then echo "pin compare passed a moved $$pin"; exit 1; else echo "pin compare rejects a moved $$pin"; fi; \
	done
endif

# Floorplan and scan targets on the placed DEF
# (the short revision's and the grade's outline against the tall one's, the derivative's own bands)
FLOORPLAN_REFERENCE := $(if $(filter short g1200 eco2,$(REVISION)),--tall $(TALL_BUILD)/3_2_stitch.def)$(if $(filter 4k60,$(REVISION)),--revision 4k60)
check-floorplan: $(FLOW_BUILD)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/3_3_place.def --settings flow/settings.tcl \
	  $(FLOORPLAN_REFERENCE) --report $(FLOW_BUILD)/reports/floorplan_check.txt

# The same check must also reject copies of the layout with one target broken
check-floorplan-test: $(FLOW_BUILD)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/3_3_place.def --settings flow/settings.tcl \
	  $(FLOORPLAN_REFERENCE) --self-test

clean-flow:
	rm -rf $(FLOW_BUILD)/[0-9]_* $(HASH_DIR) $(LOG_DIR) $(FLOW_BUILD)/reports $(SYNTH_DIR)

FORCE:
