# OWN CHECKS
# The checks read map_slice/ and map_engine/ in CHECK_BUILD and write their
# reports to OWN_CHECKS only.
CHECK_BUILD ?= build
OWN_CHECKS ?= build/own_checks
OWN_LAYPNR ?= laypnr
OWN_PYTHON ?= python3

# FLAT TIMING
# One laypnr session for each mode and corner, with that corner's cells
# alone. Every session runs, and the target fails if any failed. The tables
# for the budgets and station plan notes are then written from the sessions'
# reports and the slice's sign-off reports, and name FLAT_RUN.
FLAT_REPORTS := $(OWN_CHECKS)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LIBS_SS = $(TOP_CELL_LIBS_SS) $(SLICE_MACRO_LIBS)
FLAT_LIBS_FF = $(TOP_CELL_LIBS_FF) $(SLICE_MACRO_LIBS)
FLAT_SLICE_SIGNOFF ?= $(CHECK_BUILD)/signoff/map_slice
FLAT_RUN ?= flat timing of $(CHECK_BUILD)
# The grade's constraints are named with its suffix (_1300). The
# derivative's slice has its own (_b6) under release 1.0's top constraints.
SDC_GRADE ?=
SDC_SLICE_GRADE ?= $(SDC_GRADE)

# Runs mode $(1) at corner $(2) into folder $(3) with fault case $(4), and
# fails on a constraint that matches nothing, which laypnr only warns of.
flat_session = FLAT_PRODUCTS=$(CHECK_BUILD) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_SDC=constraints/map_engine$(SDC_GRADE)_$(1).sdc FLAT_SLICE_SDC=constraints/map_slice$(SDC_SLICE_GRADE)_$(1).sdc FLAT_REPORTS=$(3) FLAT_CASE=$(4) \
  $(PIN) $(OWN_LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3)/$(1)_$(2).log \
  tests/flat_timing.tcl > /dev/null \
  && ! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(3)/$(1)_$(2).log

.PHONY: flat-timing flat-timing-fault flat-budget-fault station-wires station-wires-fault check-targets check-targets-fault

flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/summary.txt $(FLAT_REPORTS)/budgets.rst $(FLAT_REPORTS)/segments.rst
	@echo "flat timing of $(CHECK_BUILD) into $(FLAT_REPORTS)"
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  if $(call flat_session,$(mode),$(corner),$(FLAT_REPORTS),); then :; else \
	    failed=$$((failed + 1)); grep -hE '^(FAIL|Error)' $(FLAT_REPORTS)/$(mode)_$(corner).log; fi; \
	  cat $(FLAT_REPORTS)/$(mode)_$(corner)_line.txt >> $(FLAT_REPORTS)/summary.txt 2>/dev/null \
	    || echo "flat $(mode) $(corner): no summary" | tee -a $(FLAT_REPORTS)/summary.txt; )) \
	cat $(FLAT_REPORTS)/summary.txt; \
	echo "$$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) sessions failed"; \
	$(PIN) $(OWN_PYTHON) tests/flat_tables.py --reports $(FLAT_REPORTS) --slice-signoff $(FLAT_SLICE_SIGNOFF) \
	  --run "$(FLAT_RUN)" || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The case drops one slice's parasitics. The session must fail, and on the
# annotation check.
FLAT_FAULTS := $(OWN_CHECKS)/faults/flat_drop_spef

flat-timing-fault:
	@mkdir -p $(FLAT_FAULTS)
	@if $(call flat_session,func,SS,$(FLAT_FAULTS),tests/cases/flat_drop_spef.tcl); then \
	  echo "flat_drop_spef: the flat timing passed"; exit 1; fi
	@grep '^FAIL parasitics:annotated:' $(FLAT_FAULTS)/func_SS.log \
	  || (echo "flat_drop_spef: the flat timing did not fail parasitics:annotated"; exit 1)

# The case gives the slice's partial sum a late budget of 0 ps, which no
# pair station can meet, so the budget check must fail on psum.
BUDGET_FAULTS := $(OWN_CHECKS)/faults/flat_budget_zero

flat-budget-fault:
	@mkdir -p $(BUDGET_FAULTS)
	@if $(call flat_session,func,SS,$(BUDGET_FAULTS),tests/cases/flat_budget_zero.tcl); then \
	  echo "flat_budget_zero: the flat timing passed"; exit 1; fi
	@grep '^FAIL budget:psum:' $(BUDGET_FAULTS)/func_SS.log \
	  || (echo "flat_budget_zero: the flat timing did not fail budget:psum"; exit 1)

# STATION WIRES
# Wire by layer, region and repeaters of each trunk in each spine segment,
# read from the top's routed database.
WIRES_REPORTS := $(OWN_CHECKS)/station_wires
WIRES_LAYOUT ?= $(CHECK_BUILD)/map_engine/6_final.odb

station_wires = WIRES_LAYOUT=$(WIRES_LAYOUT) WIRES_REPORTS=$(1) WIRES_CASE=$(2) \
  $(PIN) $(OWN_LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/wires.log tests/station_wires.tcl > /dev/null

station-wires:
	@mkdir -p $(WIRES_REPORTS)
	@$(call station_wires,$(WIRES_REPORTS),); status=$$?; \
	  cat $(WIRES_REPORTS)/station_wires.txt 2>/dev/null || grep -h Error $(WIRES_REPORTS)/wires.log; exit $$status

# The case removes the routing of one down lane, which the routing check
# must refuse.
WIRES_FAULTS := $(OWN_CHECKS)/faults/wires_unroute_down

station-wires-fault:
	@mkdir -p $(WIRES_FAULTS)
	@if $(call station_wires,$(WIRES_FAULTS),tests/cases/wires_unroute_down.tcl); then \
	  echo "wires_unroute_down: the wire check passed"; exit 1; fi
	@grep '^FAIL wires:routed:' $(WIRES_FAULTS)/station_wires.txt \
	  || (echo "wires_unroute_down: the wire check did not fail wires:routed"; exit 1)

# TARGETS
# Read from the final DEFs, the slice's abstract and the flow's reports.
TARGET_REPORTS := $(OWN_CHECKS)/targets
TARGET_SLICE_DEF ?= $(CHECK_BUILD)/map_slice/6_final.def

TARGET_SLICE_SIGNOFF ?= $(CHECK_BUILD)/signoff/map_slice/report.json
TARGET_TOP_SIGNOFF ?= $(CHECK_BUILD)/signoff/map_engine_eco/report.json

# A design with outlines of its own names them in TARGET_OUTLINES
# (--slice-die WIDTH HEIGHT --top-die WIDTH HEIGHT).
TARGET_OUTLINES ?=

check_targets = $(PIN) $(OWN_PYTHON) tests/check_targets.py --products $(CHECK_BUILD) --slice-def $(1) \
  --slice-signoff $(2) --top-signoff $(TARGET_TOP_SIGNOFF) $(TARGET_OUTLINES)

check-targets:
	@mkdir -p $(TARGET_REPORTS)
	@$(call check_targets,$(TARGET_SLICE_DEF),$(TARGET_SLICE_SIGNOFF)) > $(TARGET_REPORTS)/check_targets.log 2>&1; status=$$?; \
	  cat $(TARGET_REPORTS)/check_targets.log; exit $$status

# The case swaps every RVT cell of the slice for its SLVT twin in a copy of
# the slice's DEF, which the SLVT share must refuse.
TARGET_FAULTS := $(OWN_CHECKS)/faults/targets_slvt_slice

check-targets-fault:
	@mkdir -p $(TARGET_FAULTS)
	sed -f tests/cases/targets_slvt_slice.sed $(TARGET_SLICE_DEF) > $(TARGET_FAULTS)/map_slice.def
	@if $(call check_targets,$(TARGET_FAULTS)/map_slice.def,$(TARGET_SLICE_SIGNOFF)) > $(TARGET_FAULTS)/check_targets.log 2>&1; then \
	  echo "targets_slvt_slice: the target check passed"; exit 1; fi
	@grep '^FAIL slvt:map_slice:' $(TARGET_FAULTS)/check_targets.log \
	  || (echo "targets_slvt_slice: the target check did not fail slvt:map_slice"; exit 1)
	@$(MAKE) --no-print-directory check-targets-ir-fault

# The case raises the slice's IR drop to 2.0% in a copy of its sign-off
# report, which the summed drop must refuse.
TARGET_IR_FAULTS := $(OWN_CHECKS)/faults/targets_ir_summed

check-targets-ir-fault:
	@mkdir -p $(TARGET_IR_FAULTS)
	$(OWN_PYTHON) tests/cases/targets_ir_summed.py $(TARGET_SLICE_SIGNOFF) $(TARGET_IR_FAULTS)/report.json
	@if $(call check_targets,$(TARGET_SLICE_DEF),$(TARGET_IR_FAULTS)/report.json) > $(TARGET_IR_FAULTS)/check_targets.log 2>&1; then \
	  echo "targets_ir_summed: the target check passed"; exit 1; fi
	@grep '^FAIL ir:summed:' $(TARGET_IR_FAULTS)/check_targets.log \
	  || (echo "targets_ir_summed: the target check did not fail ir:summed"; exit 1)

.PHONY: check-targets-ir-fault
