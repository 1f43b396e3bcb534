# Battambang-MAP build. Each stage hashes the content of its inputs into a
# .sha stamp, which is rewritten only when that content changes, so a stage
# is redone for a change of content and never for a change of date alone.

SHELL := /bin/bash
.DELETE_ON_ERROR:

# GRADE
# GRADE=1300 builds the 1.3 GHz grade into folders of its own, with its own
# constraints and the scripts that it changes (tools/grade.mk). Without it,
# every variable below keeps the value of release 1.0.
include tools/grade.mk
include tools/spare.mk
include tools/b6.mk

# MACHINE
# Tools get THREADS threads and are pinned to the CPUs in CPUS.
THREADS ?= 4
CPUS ?= 0-$(shell echo $$(( $(THREADS) - 1 )))
PIN ?= taskset -c $(CPUS)

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Cell libraries of one corner (SS, TT or FF), RVT and LVT. The FF corner
# ships two SIMPLE_RVT releases, so each file's release is named.
slice_cell_libs = $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLICE_CELL_LIBS := $(call slice_cell_libs,SS)
SLICE_CELL_LIBS_FF := $(call slice_cell_libs,FF)
SLICE_CELL_LIBS_TT := $(call slice_cell_libs,TT)
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cell layouts for the GDS merge. A fakeregfile has none, so its cell may
# stay empty.
SLICE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_GDS_EMPTY := fakeregfile.*
SLICE_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# SLICE
SLICE_BUILD := build/map_slice
include tools/names.mk
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_RTL ?= rtl/map_pkg.sv $(sort $(wildcard rtl/wrap_*.sv)) $(sort $(wildcard rtl/slice_*.sv)) rtl/map_slice.sv
SLICE_SYNTH_SCRIPT := tools/synth.tcl
SLICE_PLACE_TCL := flow/slice_place.tcl
SLICE_FINISH_TCL := flow/slice_finish.tcl
SLICE_SDC := constraints/map_slice_func.sdc
SLICE_SHIFT_SDC := constraints/map_slice_shift.sdc
SLICE_UTILIZATION ?= 0.56
# The slice's global route leaves a few gcell edges one track over the
# routing reserve at the SRAM junctions, with free tracks beneath, and the
# detailed router closes them (runs slice_route_clean, slice_ir_drop and
# slice_budgets_measured). The count moves from netlist to netlist (3, 11
# and 1 edges on earlier ones); the present netlist leaves 5.
# The gate lets that many through and stops on more.
SLICE_GRT_OVERFLOW ?= 5
SLICE_EQ_STAGE ?= 4_place
SLICE_EQ_WALL ?= 900

# Variables that the layout scripts and the floorplan check read
SLICE_LIBS := $(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS)
SLICE_LIBS_FF := $(SLICE_CELL_LIBS_FF) $(SLICE_MACRO_LIBS)
export SLICE_BUILD SLICE_SDC SLICE_SHIFT_SDC SLICE_UTILIZATION SLICE_LEFS SLICE_LIBS SLICE_LIBS_FF PLATFORM_DIR \
  SLICE_GDS_CELLS SLICE_GDS_EMPTY SLICE_GDS_TECH

# Views for the top, one layout-tool session each: the abstract, then the timing
# view of each corner with that corner's libraries alone. The SRAM has one
# view, which serves every corner.
SLICE_VIEWS := lef slow typical fast
SLICE_VIEW_LIBS_lef := $(SLICE_LIBS)
SLICE_VIEW_LIBS_slow := $(SLICE_LIBS)
SLICE_VIEW_LIBS_typical := $(SLICE_CELL_LIBS_TT) $(SLICE_MACRO_LIBS)
SLICE_VIEW_LIBS_fast := $(SLICE_LIBS_FF)

.PHONY: all ci ci-slice synth-slice floorplan-slice gpl-slice place-slice equiv-slice early-slice \
  check-floorplan check-floorplan-fault views-slice-place views-slice cts-slice grt-slice route-slice gds-slice \
  handoff-slice clean clean-slice FORCE

all: place-slice

FORCE:

# Rewrites the stamp $@ only if the hashes of the files in $(1), or the
# words in $(2), differ from those it holds.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# STAGES
synth-slice: $(SLICE_BUILD)/1_synth.v
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
gpl-slice: $(SLICE_BUILD)/3_gpl.odb
place-slice: $(SLICE_BUILD)/4_place.odb
cts-slice: $(SLICE_BUILD)/5_cts.odb
grt-slice: $(SLICE_BUILD)/5_1_grt.odb
route-slice: $(SLICE_BUILD)/5_2_route.odb
gds-slice: $(SLICE_BUILD)/6_final.gds
equiv-slice: $(SLICE_EQ_OUT)/$(SLICE_EQ_STAGE).pass

$(SLICE_BUILD)/1_synth.sha: FORCE
	$(call stamp,$(SLICE_SYNTH_SCRIPT) $(SLICE_SDC) $(SLICE_RTL) $(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS),$(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/2_floorplan.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/1_synth.v $(SLICE_FLOORPLAN_TCL) flow/scan_swap.tcl flow/slice_pdn.tcl \
	  $(SLICE_SDC) $(SLICE_LEFS) $(SLICE_SPARES_TCL),$(SLICE_UTILIZATION) $(SLICE_DIE) $(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/3_gpl.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_PLACE_TCL) flow/slice_report.tcl flow/scan_stitch.tcl \
	  $(SLICE_SDC),$(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/4_place.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/3_gpl.odb $(SLICE_PLACE_TCL) flow/slice_report.tcl $(SLICE_SDC),$(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/5_cts.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/4_place.odb flow/slice_cts.tcl flow/slice_report.tcl $(SLICE_SDC) \
	  $(SLICE_LIBS_FF),$(SLICE_TOOL_VERSIONS))

# SLICE_GRT_OVERFLOW only gates the stage and changes nothing in its
# database, so it stays out of the stamp.
$(SLICE_BUILD)/5_1_grt.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/5_cts.odb flow/slice_route.tcl flow/slice_report.tcl $(SLICE_SDC) \
	  $(SLICE_LIBS_FF),$(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/5_2_route.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/5_1_grt.odb flow/slice_route.tcl flow/slice_report.tcl $(SLICE_SDC) \
	  $(SLICE_LIBS_FF),$(SLICE_TOOL_VERSIONS))

$(SLICE_BUILD)/6_final.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/5_2_route.odb $(SLICE_FINISH_TCL) flow/slice_report.tcl $(SLICE_SDC) \
	  $(SLICE_LIBS_FF) $(SLICE_GDS_CELLS),$(SLICE_GDS_EMPTY) $(SLICE_TOOL_VERSIONS))

$(SLICE_EQ_OUT)/$(SLICE_EQ_STAGE)_eq.sha: FORCE
	$(call stamp,$(SLICE_BUILD)/$(SLICE_EQ_STAGE).v $(SLICE_RTL) $(SLICE_EQ_SCRIPT) \
	  $(SLICE_BUILD)/synth_stages/ladder.txt,$(SLICE_EQ_WALL) $(SLICE_TOOL_VERSIONS))

# The stamps name the stage outputs that they hash, so those must exist first.
$(SLICE_BUILD)/2_floorplan.sha: | $(SLICE_BUILD)/1_synth.v
$(SLICE_BUILD)/3_gpl.sha: | $(SLICE_BUILD)/2_floorplan.odb
$(SLICE_BUILD)/4_place.sha: | $(SLICE_BUILD)/3_gpl.odb
$(SLICE_BUILD)/5_cts.sha: | $(SLICE_BUILD)/4_place.odb
$(SLICE_BUILD)/5_1_grt.sha: | $(SLICE_BUILD)/5_cts.odb
$(SLICE_BUILD)/5_2_route.sha: | $(SLICE_BUILD)/5_1_grt.odb
$(SLICE_BUILD)/6_final.sha: | $(SLICE_BUILD)/5_2_route.odb
$(SLICE_EQ_OUT)/$(SLICE_EQ_STAGE)_eq.sha: | $(SLICE_BUILD)/$(SLICE_EQ_STAGE).odb

# VIEWS
# Both targets write the same files, which the top reads: the placed views
# let the top start, and the routed ones replace them.
views-slice-place: $(SLICE_BUILD)/4_place.odb
	$(call slice_views,4_place)

views-slice: $(SLICE_BUILD)/6_final.odb
	$(call slice_views,6_final)

# HAND-OFF
# What chip integration takes of the routed slice. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
SLICE_HANDOFF := $(SLICE_BUILD)/handoff

handoff-slice: views-slice $(SLICE_BUILD)/6_final.gds
	rm -rf $(SLICE_HANDOFF)
	mkdir -p $(SLICE_HANDOFF)
	cp $(SLICE_BUILD)/6_final.gds $(SLICE_HANDOFF)/map_slice.gds
	cp $(SLICE_BUILD)/6_final.v $(SLICE_HANDOFF)/map_slice.v
	cp $(SLICE_BUILD)/6_final.spef $(SLICE_HANDOFF)/map_slice.spef
	cp $(SLICE_BUILD)/map_slice.lef $(SLICE_HANDOFF)/map_slice.lef
	cp $(foreach view,$(filter-out lef,$(SLICE_VIEWS)),$(SLICE_BUILD)/map_slice_$(view).lib) $(SLICE_HANDOFF)/
	cp $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_HANDOFF)/
	cp $(SLICE_BUILD)/views/map_slice_view.sdc $(SLICE_HANDOFF)/
	cd $(SLICE_HANDOFF) && sha256sum * > SHA256SUMS
	@cat $(SLICE_HANDOFF)/SHA256SUMS

# EARLY SIGN-OFF
SLICE_CONFIG := signoff/map_slice.toml
SLICE_EARLY_OUT := build/signoff_early_slice

early-slice: $(SLICE_BUILD)/4_place.def
	$(PIN) signoff run $(SLICE_CONFIG) --early $(SLICE_BUILD)/4_place.def --out $(SLICE_EARLY_OUT)

# FLOORPLAN CHECK
SLICE_CHECK = $(PIN) openroad -exit -no_init -no_splash -threads $(THREADS) tests/check_floorplan.tcl

check-floorplan: $(SLICE_BUILD)/4_place.def
	CHECK_DEF=$(SLICE_BUILD)/4_place.def CHECK_SETTINGS=$(SLICE_BUILD)/floorplan.settings \
	  $(SLICE_CHECK)

# Each case must make the check fail, and shows the lines that failed.
SLICE_FAULTS := $(SLICE_BUILD)/faults

check-floorplan-fault: $(SLICE_BUILD)/4_place.def
	@mkdir -p $(SLICE_FAULTS)
	CHECK_DEF=$(SLICE_BUILD)/4_place.def CHECK_OUT=$(SLICE_FAULTS)/pin_north.def \
	  $(PIN) openroad -exit -no_init -no_splash tests/cases/pin_north.tcl > $(SLICE_FAULTS)/pin_north_edit.log
	@for case in pin_north:pins:edge:$(SLICE_FAULTS)/pin_north.def:$(SLICE_BUILD)/floorplan.settings \
	    top_layer_m7:settings:routing:$(SLICE_BUILD)/4_place.def:tests/cases/top_layer_m7.settings \
	    loose_band:settings:west_band:$(SLICE_BUILD)/4_place.def:tests/cases/loose_outline.settings \
	    loose_aspect:settings:aspect:$(SLICE_BUILD)/4_place.def:tests/cases/loose_outline.settings; do \
	  IFS=: read name group item def settings <<< "$$case"; \
	  CHECK_DEF=$$def CHECK_SETTINGS=$$settings $(SLICE_CHECK) > $(SLICE_FAULTS)/$$name.log 2>&1; \
	  if ! grep "^FAIL $$group:$$item:" $(SLICE_FAULTS)/$$name.log; then \
	    echo "$$name: the check did not fail $$group:$$item"; exit 1; \
	  fi; \
	done

# CONTINUOUS INTEGRATION
ci-slice: place-slice equiv-slice early-slice check-floorplan

clean-slice:
	rm -rf $(SLICE_BUILD)/*.sha $(SLICE_BUILD)/*.odb $(SLICE_BUILD)/*.def $(SLICE_BUILD)/*.v \
	  $(SLICE_BUILD)/*.gds $(SLICE_BUILD)/*.spef $(SLICE_BUILD)/*.lef $(SLICE_BUILD)/*.lib $(SLICE_BUILD)/views \
	  $(SLICE_BUILD)/floorplan.settings $(SLICE_BUILD)/synth_stages $(SLICE_EQ_OUT) \
	  $(SLICE_REPORTS) $(SLICE_LOGS) $(SLICE_FAULTS) $(SLICE_HANDOFF)

clean: clean-slice

include tools/flow.mk
-include tools/top.mk
-include eco/sources.mk
-include eco/config_core0/sources.mk
-include b6/sources.mk
-include b6/function.mk
-include tools/eco.mk
-include tools/handoff_top.mk
-include tools/handoff.mk
-include tools/sim.mk
-include tb/bench.mk
-include model/model.mk
-include tests/ci.mk
-include tools/own_sim.mk
-include tools/own.mk
-include tools/spare_report.mk
-include tools/metal_eco.mk
-include tools/release_1_4.mk
-include tools/reset_taps.mk

ifneq ($(wildcard tools/top.mk),)
clean: clean-top
endif

# Other includes may add their own checks to CI_TARGETS.
CI_TARGETS += ci-top-placed
CI_STEPS = ci-function ci-slice check-floorplan-fault views-slice-place $(CI_TARGETS)
