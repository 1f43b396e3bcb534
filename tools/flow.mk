# SLICE FLOW COMMANDS
# The Makefile decides when a stage runs; this file says how.

SLICE_GATESYN ?= gatesyn
SLICE_LAYPNR ?= laypnr
SLICE_EQCHECK ?= eqcheck

SLICE_TOOL_VERSIONS := $(shell $(SLICE_GATESYN) --version 2>/dev/null; $(SLICE_LAYPNR) --version 2>/dev/null; \
  $(SLICE_EQCHECK) --version 2>/dev/null)

# A design may name its own floorplan script.
SLICE_FLOORPLAN_TCL ?= flow/slice_floorplan.tcl

SLICE_LAYPNR_RUN = $(PIN) $(SLICE_LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Shows the end of a log and fails.
slice_fail = (tail -25 $(1); exit 1)

# Fails on a constraint that matches nothing, which laypnr only warns of.
slice_sdc_matched = ! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(1)

# SYNTHESIS
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.sha
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	rm -rf $(SLICE_BUILD)/synth_stages
	$(PIN) $(SLICE_GATESYN) $(SLICE_SYNTH_SCRIPT) map_slice $(SLICE_BUILD) $(THREADS) $(SLICE_SDC) \
	  "$(SLICE_MACRO_LIBS)" $(SLICE_RTL) > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || $(call slice_fail,$(SLICE_LOGS)/1_synth.log)
	@grep -h 'FLOW-040' $(SLICE_LOGS)/1_synth.log

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.sha
	$(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/2_floorplan.log $(SLICE_FLOORPLAN_TCL) > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/2_floorplan.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/2_floorplan.log)
	$(if $(SLICE_SPARES_TCL),$(call spare_step,slice,$(SLICE_BUILD),$(SLICE_BUILD)/2_floorplan.odb,$(SLICE_LAYPNR_RUN),$(SLICE_LOGS)))
	@cat $(SLICE_REPORTS)/2_floorplan.txt

# GLOBAL PLACEMENT AND SCAN STITCHING
$(SLICE_BUILD)/3_gpl.odb: $(SLICE_BUILD)/3_gpl.sha
	SLICE_PLACE_STEP=global $(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/3_gpl.log $(SLICE_PLACE_TCL) > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/3_gpl.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/3_gpl.log)
	@grep -h 'scan stitch' $(SLICE_LOGS)/3_gpl.log
	@cat $(SLICE_REPORTS)/3_gpl_wns.txt $(SLICE_REPORTS)/3_gpl_tns.txt

# DETAILED PLACEMENT
$(SLICE_BUILD)/4_place.odb $(SLICE_BUILD)/4_place.def $(SLICE_BUILD)/4_place.v &: $(SLICE_BUILD)/4_place.sha
	SLICE_PLACE_STEP=detail $(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/4_place.log $(SLICE_PLACE_TCL) > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/4_place.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/4_place.log)
	@if [ -s $(SLICE_REPORTS)/4_place_setup.txt ]; then cat $(SLICE_REPORTS)/4_place_setup.txt; exit 1; fi
	@cat $(SLICE_REPORTS)/4_place_wns.txt $(SLICE_REPORTS)/4_place_tns.txt $(SLICE_REPORTS)/4_place_area.txt

# CLOCK TREE, TIMING AND HOLD REPAIR
$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/5_cts.sha
	$(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/5_cts.log flow/slice_cts.tcl > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/5_cts.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/5_cts.log)
	@cat $(SLICE_REPORTS)/5_cts_wns.txt $(SLICE_REPORTS)/5_cts_tns.txt $(SLICE_REPORTS)/5_cts_hold.txt \
	  $(SLICE_REPORTS)/5_cts_area.txt

# GLOBAL ROUTE AND REPAIR
# The stage fails on overflow or on setup far from met, so that detailed
# routing starts only from a global route worth finishing.
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/5_1_grt.sha
	SLICE_ROUTE_STEP=global SLICE_GRT_OVERFLOW=$(SLICE_GRT_OVERFLOW) $(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/5_1_grt.log flow/slice_route.tcl > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/5_1_grt.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/5_1_grt.log)
	@cat $(SLICE_REPORTS)/5_1_grt_wns.txt $(SLICE_REPORTS)/5_1_grt_tns.txt $(SLICE_REPORTS)/5_1_grt_hold.txt \
	  $(SLICE_REPORTS)/5_1_grt_overflow.txt

# DETAILED ROUTE
$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_2_route.sha
	SLICE_ROUTE_STEP=detail $(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/5_2_route.log flow/slice_route.tcl > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/5_2_route.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/5_2_route.log)
	@cat $(SLICE_REPORTS)/5_2_route_wns.txt $(SLICE_REPORTS)/5_2_route_tns.txt $(SLICE_REPORTS)/5_2_route_hold.txt \
	  $(SLICE_REPORTS)/5_2_route_drc_count.txt

# FILL, FINAL DATABASE AND GDS
$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.gds &: \
    $(SLICE_BUILD)/6_final.sha
	$(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/6_final.log $(SLICE_FINISH_TCL) > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/6_final.log)
	@$(call slice_sdc_matched,$(SLICE_LOGS)/6_final.log)
	@cat $(SLICE_REPORTS)/6_final_wns.txt $(SLICE_REPORTS)/6_final_tns.txt $(SLICE_REPORTS)/6_final_hold.txt \
	  $(SLICE_REPORTS)/6_final_area.txt

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real build folder with its inputs in eqcheck/ below.
SLICE_EQ_DIR = $(realpath $(SLICE_BUILD))
SLICE_EQ_LIBS = $(SLICE_CELL_LIBS) $(SLICE_MACRO_LIBS)

$(SLICE_BUILD)/eqcheck/$(SLICE_EQ_STAGE).pass: $(SLICE_BUILD)/eqcheck/$(SLICE_EQ_STAGE)_eq.sha
	rm -f $@ $(SLICE_BUILD)/eqcheck/eqcheck.json
	$(SLICE_GATESYN) ref --top map_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_BUILD)/eqcheck/ref.findings -o $(SLICE_BUILD)/eqcheck/ref.v $(SLICE_RTL) \
	  > $(SLICE_LOGS)/eqcheck_ref.log 2>&1 || $(call slice_fail,$(SLICE_LOGS)/eqcheck_ref.log)
	python3 tools/eqcheck_job.py --top map_slice --folder $(SLICE_EQ_DIR) \
	  --reference eqcheck/ref.v --netlist $(SLICE_BUILD)/$(SLICE_EQ_STAGE).v --copy eqcheck/$(SLICE_EQ_STAGE).v \
	  --job $(SLICE_BUILD)/eqcheck/job.yaml --remove-port scan_out $(addprefix --lib ,$(SLICE_EQ_LIBS)) \
	  --clock clk --constant scan_en=0 --hints synth_stages --ignore-cell TAPCELL_ASAP7_75t_R \
	  --wall $(SLICE_EQ_WALL) --threads $(THREADS)
	cd $(SLICE_EQ_DIR) && $(PIN) $(SLICE_EQCHECK) --config eqcheck/job.yaml > $(SLICE_EQ_DIR)/logs/eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(SLICE_EQ_DIR)/logs/eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status"; exit 1; fi
	touch $@

# VIEWS
# $(1) is the stage whose database the views come from.
define slice_views
	@mkdir -p $(SLICE_BUILD)/views
	$(foreach view,$(SLICE_VIEWS),SLICE_VIEW_STAGE=$(1) SLICE_VIEW=$(view) SLICE_VIEW_LIBS="$(SLICE_VIEW_LIBS_$(view))" \
	  $(SLICE_LAYPNR_RUN) -log $(SLICE_LOGS)/views_$(1)_$(view).log flow/slice_views.tcl > /dev/null \
	  || $(call slice_fail,$(SLICE_LOGS)/views_$(1)_$(view).log)
	)
	@ls -l $(SLICE_BUILD)/map_slice.lef $(foreach view,$(filter-out lef,$(SLICE_VIEWS)),$(SLICE_BUILD)/map_slice_$(view).lib)
endef
