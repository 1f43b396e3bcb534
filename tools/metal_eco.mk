# METAL-ONLY ECO (release 1.3)
# A change in metal alone on the routed spare base of a level: an edit in
# eco/ rewires spare cells and loads, and flow/metal_eco.tcl routes the
# touched nets into a build folder of its own. The base's folders are only
# read. The targets take the grade's libraries and constraints themselves,
# so they need neither GRADE nor SPARE.
METAL_SLICE_BASE ?= $(SPARE_SLICE_BUILD)
METAL_TOP_BASE ?= $(SPARE_TOP_BUILD)
METAL_SLICE_BUILD ?= build/map_slice_1300_metal_dry
METAL_TOP_BUILD ?= build/map_engine_1300_metal_dry
METAL_SLICE_EDIT ?= eco/metal_dry_slice.tcl
METAL_TOP_EDIT ?= eco/metal_dry_top.tcl

# The top takes the changed slice's views and layout, as it would take any
# slice ECO.
METAL_TOP_SLICE ?= $(METAL_SLICE_BUILD)

METAL_LAYPNR = $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
METAL_GDS_TECH := $(GRADE_ASAP7)/KLayout/asap7.lyt

# SLICE
METAL_SLICE_SDC := constraints/map_slice_1300_func.sdc
METAL_SLICE_LIBS := $(call grade_cell_libs,SS) $(SLICE_MACRO_LIBS)
METAL_SLICE_LIBS_FF := $(call grade_cell_libs,FF) $(SLICE_MACRO_LIBS)
METAL_SLICE_LIBS_TT := $(call grade_cell_libs,TT) $(SLICE_MACRO_LIBS)
METAL_SLICE_GDS_CELLS := $(foreach vt,R L SL,$(GRADE_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
metal_slice_env = METAL_LEVEL=slice METAL_BASE=$(1)/6_final.odb METAL_BUILD=$(2) METAL_EDIT=$(3) \
  METAL_SDC=$(METAL_SLICE_SDC) METAL_LIBS="$(METAL_SLICE_LIBS)" METAL_LIBS_FF="$(METAL_SLICE_LIBS_FF)" \
  METAL_GDS_TECH=$(METAL_GDS_TECH) METAL_GDS_CELLS="$(METAL_SLICE_GDS_CELLS)" METAL_GDS_EMPTY="fakeregfile.*" \
  PLATFORM_DIR=$(PLATFORM_DIR)

# TOP
METAL_TOP_SDC := constraints/map_engine_1300_func.sdc
METAL_TOP_SLICE_FILES = $(METAL_TOP_SLICE)/map_slice.lef $(METAL_TOP_SLICE)/map_slice_slow.lib \
  $(METAL_TOP_SLICE)/map_slice_fast.lib $(METAL_TOP_SLICE)/6_final.gds
METAL_TOP_LIBS = $(TOP_CELL_LIBS_SS) $(METAL_TOP_SLICE)/map_slice_slow.lib
METAL_TOP_LIBS_FF = $(TOP_CELL_LIBS_FF) $(METAL_TOP_SLICE)/map_slice_fast.lib
METAL_TOP_GDS_CELLS = $(TOP_GDS_CELLS) $(METAL_TOP_SLICE)/6_final.gds
metal_top_env = METAL_LEVEL=top METAL_BASE=$(1)/6_final.odb METAL_BUILD=$(2) METAL_EDIT=$(3) \
  METAL_SDC=$(METAL_TOP_SDC) METAL_LIBS="$(METAL_TOP_LIBS)" METAL_LIBS_FF="$(METAL_TOP_LIBS_FF)" \
  METAL_GDS_TECH=$(METAL_GDS_TECH) METAL_GDS_CELLS="$(METAL_TOP_GDS_CELLS)" METAL_GDS_EMPTY="fakeregfile.*" \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: metal-eco-slice metal-eco-top metal-eco-fault metal-dry-signoff metal-dry-signoff-slice \
  metal-dry-signoff-top metal-dry-flat

metal-eco-slice: $(METAL_SLICE_BUILD)/6_final.gds $(METAL_SLICE_BUILD)/map_slice_fast.lib
metal-eco-top: $(METAL_TOP_BUILD)/6_final.gds

# Runs the stage with environment $(1) into folder $(2), and counts the nets
# whose wires differ from those of base $(3).
define metal_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "laypnr flow/metal_eco.tcl > $(2)/logs/metal_eco.log"
	@$(1) $(METAL_LAYPNR) -log $(2)/logs/metal_eco.log flow/metal_eco.tcl > /dev/null \
	  || (tail -20 $(2)/logs/metal_eco.log; exit 1)
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(2)/logs/metal_eco.log
	@tclsh flow/rerouted_nets.tcl $(3)/6_final.def $(2)/6_final.def $(2)/rerouted_nets.txt \
	  > $(2)/reports/rerouted_nets.txt
	@cat $(2)/reports/metal_eco.txt $(2)/reports/rerouted_nets.txt $(2)/reports/metal_eco_timing.txt
endef

metal_base_built = test -s $(1)/6_final.odb -a -s $(1)/6_final.def \
  || { echo "$(1)/6_final.odb or .def is missing: build the spare base first ($(2))"; exit 1; }

# SLICE STAGE
$(METAL_SLICE_BUILD)/metal_eco.sha: FORCE
	@$(call metal_base_built,$(METAL_SLICE_BASE),make spare-slice)
	$(call stamp,flow/metal_eco.tcl flow/rerouted_nets.tcl $(METAL_SLICE_EDIT) $(METAL_SLICE_BASE)/6_final.odb \
	  $(METAL_SLICE_BASE)/6_final.def $(METAL_SLICE_SDC) $(METAL_SLICE_LIBS) $(METAL_SLICE_LIBS_FF) \
	  $(METAL_SLICE_GDS_CELLS),$(SLICE_TOOL_VERSIONS))

$(METAL_SLICE_BUILD)/6_final.odb $(METAL_SLICE_BUILD)/6_final.def $(METAL_SLICE_BUILD)/6_final.v \
  $(METAL_SLICE_BUILD)/6_final.spef $(METAL_SLICE_BUILD)/6_final.gds &: $(METAL_SLICE_BUILD)/metal_eco.sha
	$(call metal_stage,$(call metal_slice_env,$(METAL_SLICE_BASE),$(METAL_SLICE_BUILD),$(METAL_SLICE_EDIT)),$(METAL_SLICE_BUILD),$(METAL_SLICE_BASE))

# SLICE VIEWS
# The abstract and each corner's timing view, one session each, by the
# slice's own views script.
METAL_VIEW_LIBS_lef = $(METAL_SLICE_LIBS)
METAL_VIEW_LIBS_slow = $(METAL_SLICE_LIBS)
METAL_VIEW_LIBS_typical = $(METAL_SLICE_LIBS_TT)
METAL_VIEW_LIBS_fast = $(METAL_SLICE_LIBS_FF)

$(METAL_SLICE_BUILD)/views.sha: FORCE | $(METAL_SLICE_BUILD)/6_final.odb
	$(call stamp,$(METAL_SLICE_BUILD)/6_final.odb flow/slice_views.tcl $(METAL_SLICE_SDC) $(METAL_SLICE_LIBS) \
	  $(METAL_SLICE_LIBS_TT) $(METAL_SLICE_LIBS_FF),$(SLICE_TOOL_VERSIONS))

define metal_slice_views
	$(foreach view,lef slow typical fast,@echo "laypnr flow/slice_views.tcl > $(METAL_SLICE_BUILD)/logs/views_$(view).log"; \
	  SLICE_BUILD=$(METAL_SLICE_BUILD) SLICE_SDC=$(METAL_SLICE_SDC) SLICE_VIEW_STAGE=6_final SLICE_VIEW=$(view) \
	  SLICE_VIEW_LIBS="$(METAL_VIEW_LIBS_$(view))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(METAL_LAYPNR) -log $(METAL_SLICE_BUILD)/logs/views_$(view).log flow/slice_views.tcl > /dev/null \
	  || (tail -20 $(METAL_SLICE_BUILD)/logs/views_$(view).log; exit 1)
	)
endef

$(METAL_SLICE_BUILD)/map_slice.lef $(METAL_SLICE_BUILD)/map_slice_slow.lib $(METAL_SLICE_BUILD)/map_slice_typical.lib \
  $(METAL_SLICE_BUILD)/map_slice_fast.lib &: $(METAL_SLICE_BUILD)/views.sha
	$(metal_slice_views)
	@ls -l $(METAL_SLICE_BUILD)/map_slice.lef $(METAL_SLICE_BUILD)/map_slice_*.lib

# TOP STAGE
$(METAL_TOP_BUILD)/metal_eco.sha: FORCE
	@$(call metal_base_built,$(METAL_TOP_BASE),make spare-top)
	$(call stamp,flow/metal_eco.tcl flow/rerouted_nets.tcl flow/top_settings.tcl $(METAL_TOP_EDIT) \
	  $(METAL_TOP_BASE)/6_final.odb $(METAL_TOP_BASE)/6_final.def $(METAL_TOP_SDC) $(TOP_CELL_LIBS_SS) \
	  $(TOP_CELL_LIBS_FF) $(TOP_GDS_CELLS) $(METAL_TOP_SLICE_FILES),$(TOP_TOOL_VERSIONS))

ifeq ($(METAL_TOP_SLICE),$(METAL_SLICE_BUILD))
$(METAL_TOP_BUILD)/metal_eco.sha: | $(METAL_SLICE_BUILD)/map_slice_fast.lib $(METAL_SLICE_BUILD)/6_final.gds
endif

$(METAL_TOP_BUILD)/6_final.odb $(METAL_TOP_BUILD)/6_final.def $(METAL_TOP_BUILD)/6_final.v \
  $(METAL_TOP_BUILD)/6_final.spef $(METAL_TOP_BUILD)/6_final.gds &: $(METAL_TOP_BUILD)/metal_eco.sha
	$(call metal_stage,$(call metal_top_env,$(METAL_TOP_BASE),$(METAL_TOP_BUILD),$(METAL_TOP_EDIT)),$(METAL_TOP_BUILD),$(METAL_TOP_BASE))

# FAULT CASES
# Each edit must stop the slice's stage with the message that it names,
# before any routing. The used-spare case applies the dry run's own edit
# again to the dry run's result.
METAL_FAULTS := $(METAL_SLICE_BUILD)/faults
METAL_FAULT_CASES = "not_spare|$(METAL_SLICE_BASE)|tests/cases/metal_not_spare.tcl|is no spare cell" \
  "tie_cell|$(METAL_SLICE_BASE)|tests/cases/metal_tie_cell.tcl|is a tie cell" \
  "load_left|$(METAL_SLICE_BASE)|tests/cases/metal_load_left.tcl|is left without a load" \
  "new_cell|$(METAL_SLICE_BASE)|tests/cases/metal_new_cell.tcl|is no edit command" \
  "spare_used|$(METAL_SLICE_BUILD)|$(METAL_SLICE_EDIT)|is used already"

metal-eco-fault: $(METAL_SLICE_BUILD)/6_final.odb
	@mkdir -p $(METAL_FAULTS)
	@for case in $(METAL_FAULT_CASES); do \
	  IFS='|' read name base edit text <<< "$$case"; \
	  if $(call metal_slice_env,$$base,$(METAL_FAULTS)/$$name,$$edit) $(METAL_LAYPNR) \
	      -log $(METAL_FAULTS)/$$name.log flow/metal_eco.tcl > /dev/null 2>&1; then \
	    echo "metal_$$name: the stage passed"; exit 1; fi; \
	  grep -h "metal ECO: .*$$text" $(METAL_FAULTS)/$$name.log \
	    || { echo "metal_$$name: the stage did not fail on '$$text'"; exit 1; }; \
	done

# SIGN-OFF OF THE DRY RUNS
# Each on its own folder, with the checks that judge a metal-only change.
# The slice adds placement and goals, which judge its cell figures against
# 0. The top's limits also hold goals on the bench's figures, which such a
# run does not measure, so its cell figures are read from frozen.
METAL_SIGNOFF_CHECKS ?= frozen,equiv,slack,routing,drc
METAL_SIGNOFF_JOBS ?= $(THREADS)

metal-dry-signoff-slice: $(METAL_SLICE_BUILD)/6_final.gds
	$(PIN) $(SIGNOFF) run signoff/map_slice_1300_metal_dry.toml --only $(METAL_SIGNOFF_CHECKS),placement,goals \
	  --out build/signoff_metal_dry_slice -j $(METAL_SIGNOFF_JOBS)

metal-dry-signoff-top: $(METAL_TOP_BUILD)/6_final.gds
	$(PIN) $(SIGNOFF) run signoff/map_engine_1300_metal_dry.toml --only $(METAL_SIGNOFF_CHECKS) \
	  --out build/signoff_metal_dry_top -j $(METAL_SIGNOFF_JOBS)

metal-dry-signoff:
	@status=0; \
	$(MAKE) --no-print-directory metal-dry-signoff-slice || status=1; \
	$(MAKE) --no-print-directory metal-dry-signoff-top || status=1; \
	exit $$status

# FLAT TIMING WITH THE CHANGED SLICE
# The project's flat timing on the top with the changed slice's netlist and
# parasitics in every slice instance, through a folder of links in the
# layout that the flat timing expects. The tables take the slice's port
# slack from its dry-run sign-off.
METAL_FLAT_TOP ?= $(METAL_TOP_BUILD)
METAL_FLAT_PRODUCTS := $(METAL_TOP_BUILD)/flat_products

metal-dry-flat: $(METAL_SLICE_BUILD)/6_final.spef
	@test -s $(METAL_FLAT_TOP)/6_final.spef || { echo "$(METAL_FLAT_TOP)/6_final.spef is missing"; exit 1; }
	@mkdir -p $(METAL_FLAT_PRODUCTS)
	ln -sfn $(realpath $(METAL_SLICE_BUILD)) $(METAL_FLAT_PRODUCTS)/map_slice
	ln -sfn $(realpath $(METAL_FLAT_TOP)) $(METAL_FLAT_PRODUCTS)/map_engine
	$(MAKE) --no-print-directory flat-timing CHECK_BUILD=$(METAL_FLAT_PRODUCTS) SDC_GRADE=_1300 \
	  OWN_CHECKS=$(METAL_TOP_BUILD)/own_checks FLAT_SLICE_SIGNOFF=build/signoff_metal_dry_slice \
	  FLAT_RUN="flat timing of the changed slice in $(METAL_FLAT_TOP)"

ifeq ($(METAL_FLAT_TOP),$(METAL_TOP_BUILD))
metal-dry-flat: $(METAL_TOP_BUILD)/6_final.spef
endif
