# Tool command lines: synthesis (gatesyn), layout (laypnr), simulation (poppy), equivalence (eqcheck)

# Results depend on the thread count: every run of the flow uses the same.
THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7)/lib/NLDM

# Synthesis libraries: LVT at the slow corner first, so flops and clock cells come out LVT.
# The RVT sequential and buffer views give the instantiated clock gates and the port driver of the SDC.
# With SYNTH_SLVT set (the 1,200 MHz grade), the SLVT views of the logic and buffer cells follow the
# LVT ones, and synthesis may map logic to either; flops stay LVT.
SYNTH_SLVT ?=
SYNTH_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))) \
  $(if $(SYNTH_SLVT),$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*)))) \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256,$(ASAP7_LIBS)/$(macro).lib)
# DFFHQx4 and the negative-edge flops have no SDFH scan twin; RVT cells only where the RTL names them.
SYNTH_DONT_USE = DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_EFFORT ?= medium

# $(call synthesize,FILE_LIST,TOP,SDC,NETLIST,REPORT_DIR,LOG)
synthesize = env SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILE_LIST=$(1) SYNTH_TOP=$(2) NUM_ENGINES=$(NUM_ENGINES) \
  SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_REPORTS=$(5) SYNTH_STAGES=$(5)/stages SYNTH_EFFORT=$(SYNTH_EFFORT) \
  FLOW_MODE=func $(GATESYN) tools/synth.tcl > $(6) 2>&1 \
  && tools/check_log.sh $(6)

# $(call layout,SCRIPT,LOG): one layout stage in a session of its own
layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1; \
  status=$$?; tools/check_log.sh $(2) && exit $$status

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call prove,JOB,LOG): equivalence of a netlist with the RTL; only exit 0 passes
prove = $(EQCHECK) --config $(1) > $(2) 2>&1

# $(call equivalence,NETLIST,FILE_LIST,TOP,WORK_DIR,STAGES_DIR): the layout netlist against the RTL
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
  $(SYNTH_MACRO_LIBS)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) $(EQUIV_LIBS)

# $(call equivalence_gates,GOLDEN,CANDIDATE,TOP,WORK_DIR): a layout netlist against the synthesized one
equivalence_gates = tools/equiv_gates.sh $(1) $(2) $(3) $(4) $(THREADS) $(EQUIV_LIBS)
