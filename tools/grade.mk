# THE 1.3 GHZ GRADE
# Release 1.2 is the engine of release 1.1 built again from synthesis at a
# period of 769 ps, beside releases 1.0 and 1.1. `make GRADE=1300 TARGET`
# runs any stage target of the slice or the top on the grade: its folders,
# constraints and sources replace those of 1.0 here, before the Makefile
# sets them, and `override` keeps them. The grade's sources are those of
# release 1.1 (the 1.0 RTL with the patches in eco/), so `eco-sources` comes
# first. Without GRADE this file sets nothing but the targets at its end.

GRADE_PERIOD := 769
GRADE_ASAP7 := /opt/orfs/flow/platforms/asap7
GRADE_LIB_DIR := $(GRADE_ASAP7)/lib/NLDM

# Cell libraries of one corner in RVT, LVT and SLVT, each file's release named.
grade_cell_libs = $(foreach vt,RVT LVT SLVT,$(GRADE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(GRADE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(GRADE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(GRADE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(GRADE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

GRADE_SOURCES := build/eco/rtl
GRADE_SLICE_RTL := $(GRADE_SOURCES)/map_pkg.sv $(patsubst rtl/%,$(GRADE_SOURCES)/%,$(sort $(wildcard rtl/wrap_*.sv)) \
  $(sort $(wildcard rtl/slice_*.sv))) $(GRADE_SOURCES)/map_slice.sv
GRADE_TOP_RTL := $(GRADE_SOURCES)/map_pkg.sv $(GRADE_SOURCES)/wrap_clock_gate.sv $(GRADE_SOURCES)/wrap_sync.sv \
  $(patsubst rtl/%,$(GRADE_SOURCES)/%,$(sort $(wildcard rtl/top_*.sv))) $(GRADE_SOURCES)/map_engine.sv

# Trial builds may name other folders.
GRADE_SLICE_BUILD ?= build/map_slice_1300
GRADE_TOP_BUILD ?= build/map_engine_1300
GRADE_SLICE_PLACE_TCL ?= flow/slice_place_1300.tcl

# The grade's slice leaves 1 gcell edge at the routing reserve after the
# blockages at its channel mouths (10 and 32 without them), and the router
# ends with no violation (runs grade_slice_a to grade_slice_d). The count
# moves with small changes of placement, so the gate lets the measured count
# through, as release 1.0's does with its 5.
GRADE_SLICE_GRT_OVERFLOW ?= 8

ifeq ($(GRADE),1300)
# SLICE
override SLICE_BUILD := $(GRADE_SLICE_BUILD)
override SLICE_SYNTH_SCRIPT := tools/synth_1300.tcl
override SLICE_PLACE_TCL := $(GRADE_SLICE_PLACE_TCL)
override SLICE_FINISH_TCL := flow/slice_finish_1300.tcl
override SLICE_GRT_OVERFLOW := $(GRADE_SLICE_GRT_OVERFLOW)
override SLICE_CONFIG := signoff/map_slice_1300.toml
override SLICE_EARLY_OUT := build/signoff_early_slice_1300
override SLICE_SDC := constraints/map_slice_1300_func.sdc
override SLICE_SHIFT_SDC := constraints/map_slice_1300_shift.sdc
override SLICE_RTL := $(GRADE_SLICE_RTL)
override SLICE_CELL_LIBS := $(call grade_cell_libs,SS)
override SLICE_CELL_LIBS_FF := $(call grade_cell_libs,FF)
override SLICE_CELL_LIBS_TT := $(call grade_cell_libs,TT)
override SLICE_LEFS := $(GRADE_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(GRADE_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(GRADE_ASAP7)/lef/fakeregfile_128x64.lef
override SLICE_GDS_CELLS := $(foreach vt,R L SL,$(GRADE_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# TOP
override TOP_BUILD := $(GRADE_TOP_BUILD)
override TOP_SLICE_DIR := $(GRADE_SLICE_BUILD)
override TOP_SDC := constraints/map_engine_1300_func.sdc
override TOP_RTL := $(GRADE_TOP_RTL)
override TOP_PLACE_TCL := flow/top_place_1300.tcl
override TOP_CTS_TCL := flow/top_cts_1300.tcl
override TOP_ROUTE_TCL := flow/top_route_1300.tcl
override TOP_FINISH_TCL := flow/top_finish_1300.tcl
override TOP_MARGINS_TCL := flow/top_margins_1300.tcl
override TOP_EARLY_OUT := build/signoff_early_top_1300
endif

# TARGETS
# Each runs the grade's stages in a make of its own.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1300

.PHONY: grade-slice grade-slice-place grade-top grade-top-place grade ci-grade-slice

grade-slice-place:
	$(MAKE) --no-print-directory eco-sources
	$(GRADE_MAKE) place-slice

grade-slice:
	$(MAKE) --no-print-directory eco-sources
	$(GRADE_MAKE) gds-slice views-slice

grade-top-place:
	$(MAKE) --no-print-directory eco-sources
	$(GRADE_MAKE) place-top

grade-top:
	$(MAKE) --no-print-directory eco-sources
	$(GRADE_MAKE) gds-top

grade: grade-slice
	$(MAKE) --no-print-directory grade-top

# The grade's slice in CI: through placement, with equivalence, early
# sign-off and the floorplan check.
ci-grade-slice:
	$(MAKE) --no-print-directory eco-sources
	$(GRADE_MAKE) place-slice equiv-slice early-slice check-floorplan
