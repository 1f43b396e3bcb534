# THE SIX-BANK DERIVATIVE (release 1.5)
# The engine at six banks a slice (48 SRAMs) in outlines of its own, at the
# period of release 1.0 (833 ps), with the function of release 1.4
# synthesized from RTL (b6/sources.mk), and spare clusters at both levels by
# the plan of release 1.3. `make B6=1 TARGET` runs any stage target of the
# slice or the top on the derivative: its folders, sources, constraints,
# floorplans and configurations replace those of release 1.0 here, before
# the Makefile sets them, and `override` keeps them. Without B6 this file
# sets nothing but the targets at its end.
#
# The slice takes the grade's synthesis (RVT, LVT and SLVT mixed), its
# placement with the channel mouth blockages and its finish with fillers of
# all three thresholds; the top takes release 1.0's stage scripts, whose
# margins were set at 833 ps. Each level has a floorplan of its own.

B6_ASAP7 := /opt/orfs/flow/platforms/asap7
B6_LIB_DIR := $(B6_ASAP7)/lib/NLDM
b6_cell_libs = $(foreach vt,RVT LVT SLVT,$(B6_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(B6_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(B6_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(B6_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(B6_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

B6_SRC := build/b6/rtl
B6_SLICE_RTL := $(B6_SRC)/map_pkg.sv $(patsubst rtl/%,$(B6_SRC)/%,$(sort $(wildcard rtl/wrap_*.sv)) \
  $(sort $(wildcard rtl/slice_*.sv))) $(B6_SRC)/map_slice.sv
B6_TOP_RTL := $(B6_SRC)/map_pkg.sv $(B6_SRC)/wrap_clock_gate.sv $(B6_SRC)/wrap_sync.sv \
  $(patsubst rtl/%,$(B6_SRC)/%,$(sort $(wildcard rtl/top_*.sv))) $(B6_SRC)/map_engine.sv

B6_SLICE_BUILD ?= build/map_slice_b6
B6_TOP_BUILD ?= build/map_engine_b6

# The slice's outline in um, fixed by the first full pass (run
# b6_slice_f), where the sizing from the netlist gave it. B6_SLICE_DIE=sized
# sizes it again from the netlist, for a trial only.
B6_SLICE_DIE ?= 119.610 61.020

# The top's outline, which the floorplan derives from the slice's, as the
# first full pass fixed it (run b6_top_b). The target check holds both.
B6_TOP_DIE := 259.740 289.440

# The slice's global route gate: the count of gcell edges at the routing
# reserve that may pass to detailed routing. No overflow is the aim, but the
# count beside channel 0's north mouth moves from 1 to 19 with small changes
# of the netlist and the blockages there (runs b6_slice_e to b6_slice_i),
# and the router has ended with no violation on each one routed.
B6_SLICE_GRT_OVERFLOW ?= 3

B6_SLICE_PLACE_TCL ?= flow/slice_place_b6.tcl
B6_SLICE_FLOORPLAN_TCL ?= flow/slice_floorplan_b6.tcl
B6_TOP_CTS_TCL ?= flow/top_cts_b6.tcl

ifeq ($(B6),1)
ifneq ($(GRADE)$(SPARE),)
$(error B6=1 is the six-bank derivative: give neither GRADE nor SPARE)
endif
# SLICE
override SLICE_BUILD := $(B6_SLICE_BUILD)
override SLICE_SYNTH_SCRIPT := tools/synth_1300.tcl
override SLICE_FLOORPLAN_TCL := $(B6_SLICE_FLOORPLAN_TCL)
override SLICE_DIE := $(B6_SLICE_DIE)
override SLICE_PLACE_TCL := $(B6_SLICE_PLACE_TCL)
override SLICE_FINISH_TCL := flow/slice_finish_1300.tcl
override SLICE_GRT_OVERFLOW := $(B6_SLICE_GRT_OVERFLOW)
override SLICE_CONFIG := signoff/map_slice_b6.toml
override SLICE_EARLY_OUT := build/signoff_early_slice_b6
override SLICE_SDC := constraints/map_slice_b6_func.sdc
override SLICE_SHIFT_SDC := constraints/map_slice_b6_shift.sdc
override SLICE_RTL := $(B6_SLICE_RTL)
override SLICE_CELL_LIBS := $(call b6_cell_libs,SS)
override SLICE_CELL_LIBS_FF := $(call b6_cell_libs,FF)
override SLICE_CELL_LIBS_TT := $(call b6_cell_libs,TT)
override SLICE_LEFS := $(B6_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(B6_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(B6_ASAP7)/lef/fakeregfile_128x64.lef
override SLICE_GDS_CELLS := $(foreach vt,R L SL,$(B6_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
override SLICE_SPARES_TCL := flow/spares_b6.tcl flow/spares_b6_plan.tcl
export SLICE_DIE

# TOP
override TOP_BUILD := $(B6_TOP_BUILD)
override TOP_SLICE_DIR := $(B6_SLICE_BUILD)
override TOP_SDC := constraints/map_engine_func.sdc
override TOP_RTL := $(B6_TOP_RTL)
override TOP_FLOORPLAN_TCL := flow/top_floorplan_b6.tcl
override TOP_CTS_TCL := $(B6_TOP_CTS_TCL)
override TOP_EARLY_OUT := build/signoff_early_top_b6
override TOP_SPARES_TCL := flow/spares_b6.tcl flow/spares_b6_plan.tcl
override SPARE_STEP_TCL := flow/spares_b6.tcl
endif

# TARGETS
# Each runs the derivative's stages in a make of its own, after its sources.
B6_MAKE = $(MAKE) --no-print-directory B6=1

.PHONY: b6-slice-synth b6-slice-place b6-slice b6-top-place b6-top b6 ci-b6-slice

b6-slice-synth:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) synth-slice

b6-slice-place:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) place-slice

b6-slice:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) gds-slice views-slice

b6-top-place:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) place-top

b6-top:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) gds-top

b6: b6-slice
	$(MAKE) --no-print-directory b6-top

# The derivative's slice in CI: through placement, with equivalence, early
# sign-off and the floorplan check.
ci-b6-slice:
	$(MAKE) --no-print-directory b6-sources
	$(B6_MAKE) place-slice equiv-slice early-slice check-floorplan

# UNIT SLACK
# Worst setup slack into the units that the bank count reaches, on the top's
# placed (B6_UNIT_STAGE=3_place) or final database.
B6_UNIT_STAGE ?= 3_place

b6-unit-slack:
	$(B6_MAKE) b6-unit-slack-run UNIT_STAGE=$(B6_UNIT_STAGE)

b6-unit-slack-run:
	@$(TOP_ENV) UNIT_STAGE=$(UNIT_STAGE) UNIT_REPORT=$(TOP_REPORTS)/unit_slack_$(UNIT_STAGE).txt \
	  $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_LOGS)/unit_slack_$(UNIT_STAGE).log \
	  flow/unit_slack.tcl > /dev/null || (tail -20 $(TOP_LOGS)/unit_slack_$(UNIT_STAGE).log; exit 1)
	@cat $(TOP_REPORTS)/unit_slack_$(UNIT_STAGE).txt

.PHONY: b6-unit-slack b6-unit-slack-run
