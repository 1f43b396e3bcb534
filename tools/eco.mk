# RELEASE 1.1 ECO
# The routed top of release 1.0 is rebuilt by the stages above, compared
# with the release's checksums, and changed by flow/top_eco.tcl into
# ECO_BUILD. Nothing in TOP_BUILD is written here.
ECO_BUILD := build/map_engine_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SUMS := eco/release_1.0.sha256
ECO_EDIT := eco/index_unit_edit.tcl
ECO_BASE := $(TOP_BUILD)/5_2_route.odb
ECO_BASE_DEF := $(ECO_BUILD)/base/5_2_route.def
ECO_RTL = $(ECO_SOURCES)/rtl/map_pkg.sv $(ECO_SOURCES)/rtl/wrap_clock_gate.sv $(ECO_SOURCES)/rtl/wrap_sync.sv \
  $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(sort $(wildcard rtl/top_*.sv))) $(ECO_SOURCES)/rtl/map_engine.sv

ECO_ENV := TOP_BUILD=$(ECO_BUILD) TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SLICE_LEF)" \
  TOP_LIBS="$(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS)" TOP_LIBS_FF="$(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF)" \
  TOP_GDS_TECH=$(TOP_GDS_TECH) TOP_GDS_CELLS="$(TOP_GDS_CELLS) $(wildcard $(SLICE_GDS))" \
  ECO_BASE=$(ECO_BASE) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_EDIT=$(ECO_EDIT)

.PHONY: eco-synth eco-base eco-check-base eco-edit eco-route eco-gds eco

eco-synth: $(ECO_BUILD)/1_synth.v
eco-base: $(ECO_BASE_DEF)
eco-check-base: $(ECO_BUILD)/base.pass
eco-edit: $(ECO_BUILD)/edit.pass
eco-route: $(ECO_BUILD)/5_2_route.odb
eco-gds eco: $(ECO_BUILD)/6_final.gds

$(ECO_LOGS):
	mkdir -p $@

# Runs a layout script of the ECO as top_layout does for the top.
define eco_layout
	@echo "laypnr $(1) > $(ECO_LOGS)/$(2).log"
	@$(ECO_ENV) $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_LOGS)/$(2).log $(1) \
	  > /dev/null || (tail -20 $(ECO_LOGS)/$(2).log; exit 1)
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(ECO_LOGS)/$(2).log
	@cat $(3)
endef

# SYNTHESIS OF THE 1.1 RTL
# The locked synthesis script on the patched copy. Its netlist is the ECO's
# reference for equivalence.
$(ECO_BUILD)/synth.sha: FORCE tools/synth_top.tcl $(TOP_SDC) $(ECO_SOURCES)/patched $(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS) \
  | $(ECO_LOGS)
	$(call top_hash,$(ECO_RTL))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.sha
	rm -rf $(ECO_BUILD)/synth_stages
	@echo "gatesyn tools/synth_top.tcl > $(ECO_LOGS)/1_synth.log"
	@$(PIN) $(GATESYN) tools/synth_top.tcl $(ECO_BUILD) $(SLICE_LIB_SS) $(THREADS) $(TOP_SDC) $(ECO_RTL) \
	  > $(ECO_LOGS)/1_synth.log 2>&1 || (tail -20 $(ECO_LOGS)/1_synth.log; exit 1)
	@grep "FLOW-040" $(ECO_LOGS)/1_synth.log

# BASE
# Release 1.0's routed top before fill, as a DEF for the frozen comparison.
$(ECO_BUILD)/base.sha: FORCE flow/top_eco_base.tcl $(ECO_BASE) | $(ECO_LOGS)
	$(top_hash)

$(ECO_BASE_DEF): $(ECO_BUILD)/base.sha
	@mkdir -p $(@D)
	$(call eco_layout,flow/top_eco_base.tcl,base,/dev/null)

# The rebuilt release must equal the one that was signed off, file by file.
$(ECO_BUILD)/base.pass: $(ECO_SUMS) $(ECO_BASE_DEF) $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	rm -f $@
	grep -v '^#' $(ECO_SUMS) | sha256sum --check --strict
	touch $@

# EDIT
# The edit is derived again from the rebuilt base and the 1.1 netlist, and
# must equal the committed one, which the layout script applies.
ECO_DERIVE = python3 eco/derive_edit.py --routed $(TOP_BUILD)/6_final.v --routed-def $(TOP_BUILD)/6_final.def \
  --new $(ECO_BUILD)/1_synth.v $(addprefix --lib ,$(TOP_CELL_LIBS_SS)) --lef $(SLICE_LEF) \
  --hold scan_en=0 --inserted 'scan_out*' --scope 'g_port*.u_index.*' --scope 'u_issue.*kind_q*' --width 4096

$(ECO_BUILD)/edit.pass: eco/derive_edit.py $(ECO_EDIT) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/base.pass
	rm -f $@
	$(PIN) $(ECO_DERIVE) --output $(ECO_BUILD)/edit.tcl > $(ECO_LOGS)/derive_edit.log
	@tail -1 $(ECO_LOGS)/derive_edit.log
	diff $(ECO_EDIT) $(ECO_BUILD)/edit.tcl
	touch $@

# ECO STAGE
$(ECO_BUILD)/route.sha: FORCE flow/top_eco.tcl flow/top_settings.tcl flow/top_margins.tcl flow/top_report.tcl \
  $(ECO_EDIT) $(ECO_BASE) $(TOP_SDC) | $(ECO_LOGS)
	$(top_hash)

$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/route.sha $(ECO_BUILD)/edit.pass
	@mkdir -p $(ECO_REPORTS)
	$(call eco_layout,flow/top_eco.tcl,eco_route,$(ECO_REPORTS)/eco_summary.txt $(ECO_REPORTS)/eco_route_summary.txt)

# FILL, FINAL DATABASE, PARASITICS AND GDS
# The locked finish script, run on the ECO's folder.
$(ECO_BUILD)/final.sha: FORCE flow/top_finish.tcl flow/top_margins.tcl flow/top_report.tcl $(ECO_BUILD)/5_2_route.odb \
  $(TOP_GDS_CELLS) | $(ECO_LOGS)
	$(call top_hash,$(wildcard $(SLICE_GDS)))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef &: \
  $(ECO_BUILD)/final.sha
	$(call eco_layout,flow/top_finish.tcl,6_final,$(ECO_REPORTS)/6_final_summary.txt)

# CHANGED PATHS
# Setup at SS and hold at FF at the changed register inputs, on release 1.0
# and after the ECO, one session a corner.
ECO_PATHS := $(ECO_BUILD)/paths
ECO_PATHS_LIBS_SS = $(TOP_CELL_LIBS_SS) $(SLICE_LIB_SS)
ECO_PATHS_LIBS_FF = $(TOP_CELL_LIBS_FF) $(SLICE_LIB_FF)

eco-paths: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_PATHS)
	@for layout in base:$(TOP_BUILD) eco:$(ECO_BUILD); do \
	  for corner in SS FF; do \
	    name=$${layout%%:*}; folder=$${layout#*:}; \
	    libs="$(ECO_PATHS_LIBS_SS)"; [ $$corner = FF ] && libs="$(ECO_PATHS_LIBS_FF)"; \
	    ECO_PATHS_CORNER=$$corner ECO_PATHS_LIBS="$$libs" ECO_PATHS_DB=$$folder/6_final.odb \
	      ECO_PATHS_SPEF=$$folder/6_final.spef ECO_PATHS_SDC=$(TOP_SDC) ECO_PATHS_EDIT=$(ECO_EDIT) \
	      ECO_PATHS_OUT=$(ECO_PATHS)/$${name}_$$corner.txt \
	      $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_PATHS)/$${name}_$$corner.log \
	      tests/eco_paths.tcl > /dev/null || { tail -5 $(ECO_PATHS)/$${name}_$$corner.log; exit 1; }; \
	    tail -1 $(ECO_PATHS)/$${name}_$$corner.txt | sed "s/^/$$name: /"; \
	  done; \
	done

.PHONY: eco-paths
