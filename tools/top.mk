# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_BUILD := build/map_engine
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports

# SLICE VIEWS
# The slice's own flow writes them (views-slice-place, then views-slice).
TOP_SLICE_DIR ?= build/map_slice
SLICE_LEF ?= $(TOP_SLICE_DIR)/map_slice.lef
SLICE_LIB_SS ?= $(TOP_SLICE_DIR)/map_slice_slow.lib
SLICE_LIB_FF ?= $(TOP_SLICE_DIR)/map_slice_fast.lib
SLICE_GDS ?= $(TOP_SLICE_DIR)/6_final.gds
SLICE_DEF ?= $(TOP_SLICE_DIR)/6_final.def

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
TOP_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_GDS_CELLS := $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# SCRIPTS
# The grade replaces some of them (tools/grade.mk).
TOP_PLACE_TCL := flow/top_place.tcl
TOP_CTS_TCL := flow/top_cts.tcl
TOP_ROUTE_TCL := flow/top_route.tcl
TOP_FINISH_TCL := flow/top_finish.tcl
TOP_MARGINS_TCL := flow/top_margins.tcl
TOP_FLOORPLAN_TCL := flow/top_floorplan.tcl

# SOURCES
TOP_RTL := rtl/map_pkg.sv rtl/wrap_clock_gate.sv rtl/wrap_sync.sv $(sort $(wildcard rtl/top_*.sv)) rtl/map_engine.sv
TOP_SDC := constraints/map_engine_func.sdc

# Variables the layout scripts read. The slice's GDS joins the merge once
# the slice has one; until then its cell stays empty.
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" \
  TOP_LIBS="$(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS)" TOP_LIBS_FF="$(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF)" \
  TOP_GDS_TECH=$(TOP_GDS_TECH) TOP_GDS_CELLS="$(TOP_GDS_CELLS) $(wildcard $(SLICE_GDS))"

TOP_TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null; \
  $(EQCHECK) --version 2>/dev/null)

.PHONY: synth-top floorplan-top pdn-top place-top equiv-top early-top check-top-floorplan \
  check-top-floorplan-fault cts-top grt-top route-top gds-top timing-top ci-top clean-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
equiv-top: $(TOP_BUILD)/eqcheck/3_place.pass
cts-top: $(TOP_BUILD)/5_cts.odb
grt-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb
gds-top: $(TOP_BUILD)/6_final.gds
ci-top: place-top equiv-top check-top-floorplan check-top-floorplan-fault early-top

$(TOP_LOGS):
	mkdir -p $@

# The slice's views are made by its own flow, never here.
$(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF):
	@echo "$@ is missing: run make views-slice-place first"; exit 1

# Rewrites $@ only if the tool versions or the hashes of the prerequisites
# after FORCE, or of the files in $(1), changed. Files that the slice's own
# targets make are hashed through $(1) and never named as prerequisites, so
# that no top target starts the slice's flow.
define top_hash
	@{ echo '$(strip $(TOP_TOOL_VERSIONS))'; sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Runs the layout script $(1) with its log $(2), fails on a crash or on a
# constraint that matches nothing (laypnr only warns of that), and shows
# the report files $(3).
define top_layout
	@echo "laypnr $(1) > $(TOP_LOGS)/$(2).log"
	@$(TOP_ENV) $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_LOGS)/$(2).log $(1) \
	  > /dev/null || (tail -20 $(TOP_LOGS)/$(2).log; exit 1)
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(TOP_LOGS)/$(2).log
	@cat $(3)
endef

# Unconstrained endpoints fail the stage.
top_constrained = if [ -s $(TOP_REPORTS)/$(1)_check_setup.txt ]; then cat $(TOP_REPORTS)/$(1)_check_setup.txt; exit 1; fi

# SYNTHESIS
$(TOP_BUILD)/synth.sha: FORCE tools/synth_top.tcl $(TOP_SDC) $(TOP_RTL) $(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sha
	rm -rf $(TOP_BUILD)/synth_stages
	@echo "gatesyn tools/synth_top.tcl > $(TOP_LOGS)/1_synth.log"
	@$(PIN) $(GATESYN) tools/synth_top.tcl $(TOP_BUILD) $(SLICE_LIB_SS) $(THREADS) $(TOP_SDC) $(TOP_RTL) \
	  > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -20 $(TOP_LOGS)/1_synth.log; exit 1)
	@grep "FLOW-040" $(TOP_LOGS)/1_synth.log

# FLOORPLAN AND SCAN SWAP
$(TOP_BUILD)/floorplan.sha: FORCE $(TOP_FLOORPLAN_TCL) flow/top_settings.tcl flow/scan_swap.tcl \
  $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call top_layout,$(TOP_FLOORPLAN_TCL),2_1_floorplan,$(TOP_REPORTS)/2_1_floorplan.txt)

# POWER GRID
$(TOP_BUILD)/pdn.sha: FORCE flow/top_pdn.tcl $(TOP_SPARES_TCL) $(TOP_BUILD)/2_1_floorplan.odb | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.sha
	$(call top_layout,flow/top_pdn.tcl,2_2_pdn,/dev/null)
	$(if $(TOP_SPARES_TCL),$(call spare_step,top,$(TOP_BUILD),$(TOP_BUILD)/2_2_pdn.odb,$(TOP_ENV) $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS),$(TOP_LOGS)))

# PLACEMENT, SCAN STITCHING AND REPEATERS
$(TOP_BUILD)/place.sha: FORCE $(TOP_PLACE_TCL) flow/top_settings.tcl $(TOP_MARGINS_TCL) flow/top_scan_stitch.tcl flow/top_report.tcl \
  $(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) $(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v &: $(TOP_BUILD)/place.sha
	$(call top_layout,$(TOP_PLACE_TCL),3_place,$(TOP_REPORTS)/3_place_summary.txt)
	@$(call top_constrained,3_place)

# CLOCK TREE, TIMING AND HOLD REPAIR
$(TOP_BUILD)/cts.sha: FORCE $(TOP_CTS_TCL) flow/top_settings.tcl $(TOP_MARGINS_TCL) flow/top_report.tcl \
  $(TOP_BUILD)/3_place.odb $(TOP_SDC) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/cts.sha
	$(call top_layout,$(TOP_CTS_TCL),5_cts,$(TOP_REPORTS)/5_cts_summary.txt)
	@$(call top_constrained,5_cts)
	@tail -6 $(TOP_REPORTS)/5_cts_clock.txt

# GLOBAL ROUTE AND REPAIR
# The stage fails on overflow or on setup far from met, so that detailed
# routing starts only from a global route worth finishing.
TOP_GRT_WNS_LIMIT ?= -20

$(TOP_BUILD)/grt.sha: FORCE $(TOP_ROUTE_TCL) flow/top_settings.tcl $(TOP_MARGINS_TCL) flow/top_report.tcl \
  $(TOP_BUILD)/5_cts.odb $(TOP_SDC) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.sha
	$(call top_layout,$(TOP_ROUTE_TCL),5_1_grt,$(TOP_REPORTS)/5_1_grt_summary.txt $(TOP_REPORTS)/5_1_grt_overflow.txt)
	@$(call top_constrained,5_1_grt)
	@awk '/^overflow/ && $$2 > 0 {print "global route overflows"; exit 1}' $(TOP_REPORTS)/5_1_grt_overflow.txt
	@awk -v limit=$(TOP_GRT_WNS_LIMIT) '/^setup at SS/ {sub(/ ps,.*/, ""); sub(/.*WNS /, ""); \
	  if ($$0 + 0 < limit) {print "setup at global route is " $$0 " ps, past " limit; exit 1}}' \
	  $(TOP_REPORTS)/5_1_grt_summary.txt

$(TOP_BUILD)/5_1_grt.odb: export TOP_ROUTE_STEP = global

# DETAILED ROUTE
# A build may name a trim stage (TOP_ROUTE_TRIM_TCL) that runs on the routed
# database, kept as 5_2_route_untrimmed.odb, and writes the route stage's
# database again for the finish stage.
TOP_ROUTE_TRIM_TCL ?=
TOP_ROUTE_TRIM_INPUTS ?=

define top_trim_step
	mv $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route_untrimmed.odb
	@echo "laypnr $(TOP_ROUTE_TRIM_TCL) > $(TOP_LOGS)/5_2_route_trim.log"
	@$(TOP_ENV) TOP_TRIM_DB_IN=$(TOP_BUILD)/5_2_route_untrimmed.odb TOP_TRIM_DB_OUT=$(TOP_BUILD)/5_2_route.odb \
	  $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_LOGS)/5_2_route_trim.log \
	  $(TOP_ROUTE_TRIM_TCL) > /dev/null || (tail -20 $(TOP_LOGS)/5_2_route_trim.log; exit 1)
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(TOP_LOGS)/5_2_route_trim.log
	@cat $(TOP_REPORTS)/5_2_route_trim.txt
endef

$(TOP_BUILD)/route.sha: FORCE $(TOP_ROUTE_TCL) flow/top_settings.tcl $(TOP_MARGINS_TCL) flow/top_report.tcl $(TOP_BUILD)/5_1_grt.odb \
  $(TOP_ROUTE_TRIM_TCL) $(TOP_ROUTE_TRIM_INPUTS) | $(TOP_LOGS)
	$(top_hash)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.sha
	$(call top_layout,$(TOP_ROUTE_TCL),5_2_route,$(TOP_REPORTS)/5_2_route_summary.txt $(TOP_REPORTS)/5_2_route_drc_count.txt)
	$(if $(TOP_ROUTE_TRIM_TCL),$(top_trim_step))

$(TOP_BUILD)/5_2_route.odb: export TOP_ROUTE_STEP = detail

# FILL, FINAL DATABASE, PARASITICS AND GDS
$(TOP_BUILD)/final.sha: FORCE $(TOP_FINISH_TCL) $(TOP_MARGINS_TCL) flow/top_report.tcl $(TOP_BUILD)/5_2_route.odb \
  $(TOP_GDS_CELLS) | $(TOP_LOGS)
	$(call top_hash,$(wildcard $(SLICE_GDS)))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.gds &: $(TOP_BUILD)/final.sha
	$(call top_layout,$(TOP_FINISH_TCL),6_final,$(TOP_REPORTS)/6_final_summary.txt)

# TOP-ONLY TIMING SIGN-OFF
# Slack, electrical rules and clocks of the routed top, the slices by their
# views.
timing-top: $(TOP_BUILD)/6_final.def
	$(PIN) $(SIGNOFF) run signoff/map_engine.toml --only slack,electrical,clocks --out build/signoff_top_timing -j 4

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
	@echo "gatesyn ref > $(TOP_LOGS)/eqcheck_ref.log"
	@$(PIN) $(GATESYN) ref --top map_engine $(addprefix --lib ,$(TOP_EQ_LIBS)) --remove-port scan_out \
	  --findings $(TOP_BUILD)/eqcheck/ref.findings -o $(TOP_BUILD)/eqcheck/ref.v $(TOP_RTL) \
	  > $(TOP_LOGS)/eqcheck_ref.log 2>&1 || (tail -20 $(TOP_LOGS)/eqcheck_ref.log; exit 1)
	@python3 tools/eqcheck_job.py --top map_engine --folder $(TOP_EQ_DIR) \
	  --reference eqcheck/ref.v --netlist $(TOP_BUILD)/3_place.v --copy eqcheck/3_place.v \
	  --job $(TOP_BUILD)/eqcheck/job.yaml --remove-port scan_out $(addprefix --lib ,$(TOP_EQ_LIBS)) \
	  --clock clk --constant scan_en=0 --hints synth_stages --ignore-cell TAPCELL_ASAP7_75t_R \
	  --wall $(TOP_EQ_WALL) --threads $(THREADS)
	@echo "eqcheck --config eqcheck/job.yaml > $(TOP_LOGS)/eqcheck.log"
	@cd $(TOP_EQ_DIR) && $(PIN) $(EQCHECK) --config eqcheck/job.yaml > logs/eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' logs/eqcheck.log; \
	  if [ $$status -ne 0 ]; then grep -h 'Found difference' logs/eqcheck.log | head -5; echo "eqcheck exit $$status"; exit 1; fi
	touch $@

# EARLY SIGN-OFF
# The placed DEF, with the slice views that the configuration names.
TOP_EARLY_OUT := build/signoff_early_top

early-top: $(TOP_BUILD)/3_place.def
	$(PIN) $(SIGNOFF) run signoff/map_engine.toml --early $(TOP_BUILD)/3_place.def --out $(TOP_EARLY_OUT)

# FLOORPLAN CHECK
TOP_CHECK_DEF ?= $(TOP_BUILD)/3_place.def
TOP_CHECK = CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" CHECK_SLICE_DEF=$(SLICE_DEF) \
  $(PIN) openroad -exit -no_init -no_splash tests/check_top_floorplan.tcl

check-top-floorplan: $(TOP_CHECK_DEF)
	@mkdir -p $(TOP_LOGS)
	@echo "tests/check_top_floorplan.tcl on $(TOP_CHECK_DEF) > $(TOP_LOGS)/check_top_floorplan.log"
	@CHECK_DEF=$(TOP_CHECK_DEF) CHECK_SETTINGS=$(TOP_BUILD)/floorplan.settings $(TOP_CHECK) \
	  > $(TOP_LOGS)/check_top_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_top_floorplan|Error)' $(TOP_LOGS)/check_top_floorplan.log; exit $$status

# Each case must make the check fail on the item it names.
TOP_FAULTS := $(TOP_BUILD)/faults

check-top-floorplan-fault: $(TOP_BUILD)/3_place.def
	@mkdir -p $(TOP_FAULTS)
	CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" CHECK_DEF=$(TOP_BUILD)/3_place.def \
	  CHECK_OUT=$(TOP_FAULTS)/top_slice_r0.def $(PIN) openroad -exit -no_init -no_splash \
	  tests/cases/top_slice_r0.tcl > $(TOP_FAULTS)/top_slice_r0_edit.log
	CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" CHECK_DEF=$(TOP_BUILD)/3_place.def \
	  CHECK_OUT=$(TOP_FAULTS)/top_port_order.def $(PIN) openroad -exit -no_init -no_splash \
	  tests/cases/top_port_order.tcl > $(TOP_FAULTS)/top_port_order_edit.log
	sed -f tests/cases/top_tap_filler.sed $(TOP_BUILD)/3_place.def > $(TOP_FAULTS)/top_tap_filler.def
	@for case in "top_slice_r0|slices:orientation:1|$(TOP_FAULTS)/top_slice_r0.def|$(TOP_BUILD)/floorplan.settings" \
	    "top_signal_m8|settings:routing|$(TOP_BUILD)/3_place.def|tests/cases/top_signal_m8.settings" \
	    "top_tap_filler|taps:master|$(TOP_FAULTS)/top_tap_filler.def|$(TOP_BUILD)/floorplan.settings" \
	    "top_port_order|ports:order|$(TOP_FAULTS)/top_port_order.def|$(TOP_BUILD)/floorplan.settings"; do \
	  IFS='|' read name item def settings <<< "$$case"; \
	  CHECK_DEF=$$def CHECK_SETTINGS=$$settings $(TOP_CHECK) > $(TOP_FAULTS)/$$name.log 2>&1; \
	  if ! grep "^FAIL $$item:" $(TOP_FAULTS)/$$name.log; then \
	    echo "$$name: the check did not fail $$item"; exit 1; \
	  fi; \
	done

# The same check on the routed top, where hold repair has put buffers into
# the chains, and its case that cuts a slice off them.
TOP_ROUTED_DEF ?= $(TOP_BUILD)/6_final.def

check-top-floorplan-routed: $(TOP_ROUTED_DEF)
	@mkdir -p $(TOP_LOGS)
	@echo "tests/check_top_floorplan.tcl on $(TOP_ROUTED_DEF) > $(TOP_LOGS)/check_top_floorplan_routed.log"
	@CHECK_DEF=$(TOP_ROUTED_DEF) CHECK_SETTINGS=$(TOP_BUILD)/floorplan.settings $(TOP_CHECK) \
	  > $(TOP_LOGS)/check_top_floorplan_routed.log 2>&1; status=$$?; \
	  grep -E '^(PASS scan|FAIL|check_top_floorplan|Error)' $(TOP_LOGS)/check_top_floorplan_routed.log; exit $$status

check-top-floorplan-routed-fault: $(TOP_ROUTED_DEF)
	@mkdir -p $(TOP_FAULTS)
	CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" CHECK_DEF=$(TOP_ROUTED_DEF) \
	  CHECK_OUT=$(TOP_FAULTS)/top_scan_hold_break.def $(PIN) openroad -exit -no_init -no_splash \
	  tests/cases/top_scan_hold_break.tcl > $(TOP_FAULTS)/top_scan_hold_break_edit.log
	@grep top_scan_hold_break: $(TOP_FAULTS)/top_scan_hold_break_edit.log
	@CHECK_DEF=$(TOP_FAULTS)/top_scan_hold_break.def CHECK_SETTINGS=$(TOP_BUILD)/floorplan.settings $(TOP_CHECK) \
	  > $(TOP_FAULTS)/top_scan_hold_break.log 2>&1; \
	  if ! grep "^FAIL scan:chain0:" $(TOP_FAULTS)/top_scan_hold_break.log; then \
	    echo "top_scan_hold_break: the check did not fail scan:chain0"; exit 1; \
	  fi

.PHONY: check-top-floorplan-routed check-top-floorplan-routed-fault

clean-top:
	rm -rf $(TOP_BUILD)/*.sha $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/*.gds \
	  $(TOP_BUILD)/*.spef $(TOP_BUILD)/synth_stages $(TOP_BUILD)/eqcheck $(TOP_REPORTS) \
	  $(TOP_BUILD)/floorplan.settings $(TOP_FAULTS) $(TOP_LOGS)
