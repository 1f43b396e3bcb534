# TOOLS
THREADS ?= 4
PIN ?=
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_BUILD := build/map_engine
TOP_LOGS := $(TOP_BUILD)/logs

# SLICE VIEWS
SLICE_VIEWS ?= build/map_slice
SLICE_LEF ?= $(SLICE_VIEWS)/map_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/map_slice_slow.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/map_slice_fast.lib

# KIT
TOP_VTS := L R SL
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
top_cell_libs = $(foreach vt,LVT RVT SLVT,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_220122.lib.gz)))
TOP_CELL_LIBS_SS := $(call top_cell_libs,SS)
TOP_CELL_LIBS_FF := $(call top_cell_libs,FF)

# SOURCES
TOP_RTL := rtl/map_pkg.sv rtl/wrap_clock_gate.sv rtl/wrap_sync.sv $(sort $(wildcard rtl/top_*.sv)) rtl/map_engine.sv
TOP_SDC := constraints/map_engine_func.sdc

# Variables the layout scripts read
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" \
  TOP_LIBS="$(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS)" TOP_LIBS_FF="$(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF)"

TOP_LAYPNR = $(TOP_ENV) $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
TOP_TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null; \
  $(EQCHECK) --version 2>/dev/null)

.PHONY: synth-top floorplan-top pdn-top place-top eqcheck-top early-top ci-top clean-top FORCE

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
eqcheck-top: $(TOP_BUILD)/eqcheck/3_place.pass
ci-top: place-top eqcheck-top early-top

FORCE:

$(TOP_LOGS):
	mkdir -p $@

# Rewrites $@ only if the tool versions or the hashes of the prerequisites
# after FORCE changed.
define top_hash
	@{ echo '$(strip $(TOP_TOOL_VERSIONS))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# SYNTHESIS
$(TOP_BUILD)/synth.sha: FORCE tools/synth_top.tcl $(TOP_SDC) $(TOP_RTL) $(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sha
	rm -rf $(TOP_BUILD)/synth_stages
	$(PIN) $(GATESYN) tools/synth_top.tcl $(TOP_BUILD) $(SLICE_LIB_SS) $(THREADS) $(TOP_SDC) $(TOP_RTL) \
	  > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -20 $(TOP_LOGS)/1_synth.log; exit 1)
	@grep "FLOW-040" $(TOP_LOGS)/1_synth.log

# FLOORPLAN AND SCAN SWAP
$(TOP_BUILD)/floorplan.sha: FORCE flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_BUILD)/1_synth.v $(TOP_SDC) \
  $(SLICE_LEF) $(SLICE_LIB_SS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(TOP_LAYPNR) -log $(TOP_LOGS)/2_1_floorplan.log flow/top_floorplan.tcl > /dev/null \
	  || (tail -20 $(TOP_LOGS)/2_1_floorplan.log; exit 1)

# POWER GRID
$(TOP_BUILD)/pdn.sha: FORCE flow/top_pdn.tcl $(TOP_BUILD)/2_1_floorplan.odb | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.sha
	$(TOP_LAYPNR) -log $(TOP_LOGS)/2_2_pdn.log flow/top_pdn.tcl > /dev/null \
	  || (tail -20 $(TOP_LOGS)/2_2_pdn.log; exit 1)

# PLACEMENT AND SCAN STITCHING
$(TOP_BUILD)/place.sha: FORCE flow/top_place.tcl flow/top_scan_stitch.tcl $(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) \
  $(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v &: $(TOP_BUILD)/place.sha
	$(TOP_LAYPNR) -log $(TOP_LOGS)/3_place.log flow/top_place.tcl > /dev/null \
	  || (tail -20 $(TOP_LOGS)/3_place.log; exit 1)
	@cat $(TOP_BUILD)/reports/3_place_summary.txt

# EQUIVALENCE
# The placed netlist against the RTL, slices compared at their pins. eqcheck
# refuses paths through the build link and inputs in its own folder, so it
# runs in the real build folder with its inputs in eqcheck/ below.
TOP_EQ_WALL ?= 900
TOP_EQ_DIR = $(realpath $(TOP_BUILD))
TOP_EQ_LIBS = $(realpath $(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS))

$(TOP_BUILD)/eqcheck.sha: FORCE $(TOP_BUILD)/3_place.v tools/eqcheck_job.py $(TOP_RTL) $(TOP_CELL_LIBS_SS) \
  $(SLICE_LIB_SS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/eqcheck/3_place.pass: $(TOP_BUILD)/eqcheck.sha
	rm -f $@
	mkdir -p $(TOP_BUILD)/eqcheck
	$(PIN) $(GATESYN) ref --top map_engine $(addprefix --lib ,$(TOP_EQ_LIBS)) --remove-port scan_out \
	  --findings $(TOP_BUILD)/eqcheck/ref.findings -o $(TOP_BUILD)/eqcheck/ref.v $(TOP_RTL) \
	  > $(TOP_LOGS)/eqcheck_ref.log 2>&1 || (tail -20 $(TOP_LOGS)/eqcheck_ref.log; exit 1)
	python3 tools/eqcheck_job.py --top map_engine --folder $(TOP_EQ_DIR) \
	  --reference eqcheck/ref.v --netlist $(TOP_BUILD)/3_place.v --copy eqcheck/3_place.v \
	  --job $(TOP_BUILD)/eqcheck/job.yaml --remove-port scan_out $(addprefix --lib ,$(TOP_EQ_LIBS)) \
	  --clock clk --constant scan_en=0 --hints synth_stages --ignore-cell TAPCELL_ASAP7_75t_R \
	  --wall $(TOP_EQ_WALL) --threads $(THREADS)
	cd $(TOP_EQ_DIR) && $(PIN) $(EQCHECK) --config eqcheck/job.yaml > logs/eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' logs/eqcheck.log; \
	  if [ $$status -ne 0 ]; then grep -h 'Found difference' logs/eqcheck.log | head -5; echo "eqcheck exit $$status"; exit 1; fi
	touch $@

# EARLY SIGN-OFF
# The placed DEF, with the slice views named by the configuration.
early-top: $(TOP_BUILD)/3_place.def
	$(SIGNOFF) run signoff/map_engine.toml --early $(TOP_BUILD)/3_place.def

clean-top:
	rm -rf $(TOP_BUILD)/*.sha $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/synth_stages \
	  $(TOP_BUILD)/eqcheck $(TOP_BUILD)/reports $(TOP_LOGS)
