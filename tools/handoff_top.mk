# TOP VIEWS AND HAND-OFF
# TOP_VIEW_PRODUCTS holds the routed top (6_final.*), TOP_VIEW_OUT takes the
# views and the hand-off folder.
TOP_VIEW_PRODUCTS ?= build/map_engine
TOP_VIEW_OUT ?= build/map_engine
TOP_VIEW_LOGS = $(TOP_VIEW_OUT)/logs
TOP_HANDOFF = $(TOP_VIEW_OUT)/handoff
TOP_VIEW_SDC ?= constraints/map_engine_func.sdc
TOP_SHIFT_SDC ?= constraints/map_engine_shift.sdc
TOP_VIEWS_TCL ?= flow/top_views.tcl

# One laypnr session a view: the abstract, then each corner's timing view
# with that corner's cells, the slice's view of the same corner and the
# SRAM's one view.
TOP_VIEWS := lef slow typical fast
TOP_VIEW_CORNERS := $(filter-out lef,$(TOP_VIEWS))
TOP_VIEW_LIBS_slow := $(TOP_CELL_LIBS_SS) $(TOP_SLICE_DIR)/map_slice_slow.lib $(SLICE_MACRO_LIBS)
TOP_VIEW_LIBS_typical := $(call top_cell_libs,TT) $(TOP_SLICE_DIR)/map_slice_typical.lib $(SLICE_MACRO_LIBS)
TOP_VIEW_LIBS_fast := $(TOP_CELL_LIBS_FF) $(TOP_SLICE_DIR)/map_slice_fast.lib $(SLICE_MACRO_LIBS)

TOP_VIEW_ENV = TOP_VIEW_PRODUCTS=$(TOP_VIEW_PRODUCTS) TOP_VIEW_OUT=$(TOP_VIEW_OUT) TOP_VIEW_SDC=$(TOP_VIEW_SDC)
TOP_VIEW_RUN = $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: views-top check-top-views check-top-views-fault handoff-top clean-top-views

# $(1) is the step, $(2) the tool that runs TOP_VIEWS_TCL, $(3) the
# step's own settings.
define top_view_session
	@echo "$(TOP_VIEWS_TCL) $(1) > $(TOP_VIEW_LOGS)/views_$(1).log"
	@$(TOP_VIEW_ENV) $(3) $(2) $(TOP_VIEWS_TCL) > $(TOP_VIEW_LOGS)/views_$(1).log 2>&1 \
	  || (tail -20 $(TOP_VIEW_LOGS)/views_$(1).log; exit 1)

endef

views-top: $(TOP_VIEW_PRODUCTS)/6_final.odb $(TOP_VIEW_PRODUCTS)/6_final.spef
	@mkdir -p $(TOP_VIEW_LOGS)
	$(foreach view,$(TOP_VIEWS),$(call top_view_session,$(view),$(TOP_VIEW_RUN),TOP_VIEW=$(view) \
	  TOP_VIEW_LIBS="$(TOP_VIEW_LIBS_$(view))"))
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(foreach view,$(TOP_VIEW_CORNERS),$(TOP_VIEW_LOGS)/views_$(view).log)
	@$(MAKE) --no-print-directory check-top-views

# The abstract reads back in OpenROAD with the tech LEF, and each timing view
# in OpenSTA, slow first, since the faster corners are judged against it.
TOP_VIEW_CHECK_LEF = $(PIN) openroad -exit -no_init -no_splash
TOP_VIEW_CHECK_LIB = $(PIN) sta -exit -no_init -no_splash

check-top-views:
	@mkdir -p $(TOP_VIEW_LOGS)
	$(call top_view_session,check_lef,$(TOP_VIEW_CHECK_LEF),TOP_VIEW=check_lef TOP_VIEW_TECH_LEF=$(TOP_TECH_LEF) \
	  TOP_VIEW_LEF=$(TOP_VIEW_OUT)/map_engine.lef)
	@grep -hE '^(lef|PASS|FAIL)' $(TOP_VIEW_LOGS)/views_check_lef.log
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_session,check_$(corner),$(TOP_VIEW_CHECK_LIB),\
	  TOP_VIEW=check_lib TOP_VIEW_CORNER=$(corner) TOP_VIEW_LIB=$(TOP_VIEW_OUT)/map_engine_$(corner).lib))
	@grep -hE '^(lib|PASS|FAIL)' $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_LOGS)/views_check_$(corner).log)

# Each case must make the check fail: the writer's own abstract, whose
# obstructions cover the pins, and the slow view given as the fast one.
TOP_VIEW_FAULTS = $(TOP_VIEW_OUT)/view_faults

check-top-views-fault:
	@mkdir -p $(TOP_VIEW_FAULTS)/views
	cp $(TOP_VIEW_OUT)/views/map_engine_slow_figures.txt $(TOP_VIEW_OUT)/views/map_engine_typical_figures.txt \
	  $(TOP_VIEW_FAULTS)/views/
	sed 's/map_engine_slow/map_engine_fast/' $(TOP_VIEW_OUT)/map_engine_slow.lib > $(TOP_VIEW_FAULTS)/slow_as_fast.lib
	@$(TOP_VIEW_ENV) TOP_VIEW_OUT=$(TOP_VIEW_FAULTS) TOP_VIEW=check_lef TOP_VIEW_TECH_LEF=$(TOP_TECH_LEF) \
	  TOP_VIEW_LEF=$(TOP_VIEW_OUT)/views/map_engine_raw.lef $(TOP_VIEW_CHECK_LEF) $(TOP_VIEWS_TCL) \
	  > $(TOP_VIEW_FAULTS)/raw_lef.log 2>&1; \
	  if ! grep -m3 '^FAIL pins:access:' $(TOP_VIEW_FAULTS)/raw_lef.log; then \
	    echo "raw_lef: the check did not fail pins:access"; exit 1; fi
	@$(TOP_VIEW_ENV) TOP_VIEW_OUT=$(TOP_VIEW_FAULTS) TOP_VIEW=check_lib TOP_VIEW_CORNER=fast \
	  TOP_VIEW_LIB=$(TOP_VIEW_FAULTS)/slow_as_fast.lib $(TOP_VIEW_CHECK_LIB) $(TOP_VIEWS_TCL) \
	  > $(TOP_VIEW_FAULTS)/slow_as_fast.log 2>&1; \
	  if ! grep '^FAIL lib:corner:' $(TOP_VIEW_FAULTS)/slow_as_fast.log; then \
	    echo "slow_as_fast: the check did not fail lib:corner"; exit 1; fi

# HAND-OFF
# The top's GDS must hold the slices' layout, which the top's last stage
# merges only where the slice's GDS existed.
handoff-top: views-top $(TOP_VIEW_PRODUCTS)/6_final.gds $(TOP_VIEW_PRODUCTS)/6_final.v $(TOP_VIEW_PRODUCTS)/6_final.spef
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell("map_slice"); empty = cell is None or cell.is_empty(); \
	  print(sys.argv[1] + (": no slice layout" if empty else ": slice layout merged")); sys.exit(empty)' \
	  $(TOP_VIEW_PRODUCTS)/6_final.gds
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_VIEW_PRODUCTS)/6_final.gds $(TOP_HANDOFF)/map_engine.gds
	cp $(TOP_VIEW_PRODUCTS)/6_final.v $(TOP_HANDOFF)/map_engine.v
	cp $(TOP_VIEW_PRODUCTS)/6_final.spef $(TOP_HANDOFF)/map_engine.spef
	cp $(TOP_SLICE_DIR)/6_final.v $(TOP_HANDOFF)/map_slice.v
	cp $(TOP_SLICE_DIR)/6_final.spef $(TOP_HANDOFF)/map_slice.spef
	cp $(TOP_VIEW_OUT)/map_engine.lef $(TOP_HANDOFF)/
	cp $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_OUT)/map_engine_$(corner).lib) $(TOP_HANDOFF)/
	cp $(TOP_VIEW_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEW_OUT)/views/map_engine_view.sdc $(TOP_HANDOFF)/
	cd $(TOP_HANDOFF) && sha256sum * > SHA256SUMS
	@cat $(TOP_HANDOFF)/SHA256SUMS

clean-top-views:
	rm -rf $(TOP_VIEW_OUT)/map_engine.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_OUT)/map_engine_$(corner).lib) \
	  $(TOP_VIEW_OUT)/views $(TOP_VIEW_FAULTS) $(TOP_HANDOFF) $(TOP_VIEW_LOGS)/views_*.log

clean: clean-top-views
