# OWN CHECKS
# The checks read map_slice/ and map_engine/ in CHECK_BUILD and write their
# reports to OWN_CHECKS only.
CHECK_BUILD ?= build
OWN_CHECKS ?= build/own_checks
OWN_LAYPNR ?= laypnr
OWN_PYTHON ?= python3

# FLAT TIMING
# One laypnr session for each mode and corner, with that corner's cells
# alone. Every session runs, and the target fails if any failed.
FLAT_REPORTS := $(OWN_CHECKS)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LIBS_SS = $(TOP_CELL_LIBS_SS) $(SLICE_MACRO_LIBS)
FLAT_LIBS_FF = $(TOP_CELL_LIBS_FF) $(SLICE_MACRO_LIBS)

# Runs mode $(1) at corner $(2) into folder $(3) with fault case $(4), and
# fails on a constraint that matches nothing, which laypnr only warns of.
flat_session = FLAT_PRODUCTS=$(CHECK_BUILD) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_SDC=constraints/map_engine_$(1).sdc FLAT_REPORTS=$(3) FLAT_CASE=$(4) \
  $(PIN) $(OWN_LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3)/$(1)_$(2).log \
  tests/flat_timing.tcl > /dev/null \
  && ! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(3)/$(1)_$(2).log

.PHONY: flat-timing flat-timing-fault check-targets check-targets-fault

flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/summary.txt
	@echo "flat timing of $(CHECK_BUILD) into $(FLAT_REPORTS)"
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  if $(call flat_session,$(mode),$(corner),$(FLAT_REPORTS),); then :; else \
	    failed=$$((failed + 1)); grep -hE '^(FAIL|Error)' $(FLAT_REPORTS)/$(mode)_$(corner).log; fi; \
	  cat $(FLAT_REPORTS)/$(mode)_$(corner)_line.txt >> $(FLAT_REPORTS)/summary.txt 2>/dev/null \
	    || echo "flat $(mode) $(corner): no summary" | tee -a $(FLAT_REPORTS)/summary.txt; )) \
	cat $(FLAT_REPORTS)/summary.txt; \
	echo "$$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) sessions failed"; \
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

# TARGETS
# Read from the final DEFs, the slice's abstract and the flow's reports.
TARGET_REPORTS := $(OWN_CHECKS)/targets
TARGET_SLICE_DEF ?= $(CHECK_BUILD)/map_slice/6_final.def

check_targets = $(PIN) $(OWN_PYTHON) tests/check_targets.py --products $(CHECK_BUILD) --slice-def $(1)

check-targets:
	@mkdir -p $(TARGET_REPORTS)
	@$(call check_targets,$(TARGET_SLICE_DEF)) > $(TARGET_REPORTS)/check_targets.log 2>&1; status=$$?; \
	  cat $(TARGET_REPORTS)/check_targets.log; exit $$status

# The case swaps every RVT cell of the slice for its SLVT twin in a copy of
# the slice's DEF, which the SLVT share must refuse.
TARGET_FAULTS := $(OWN_CHECKS)/faults/targets_slvt_slice

check-targets-fault:
	@mkdir -p $(TARGET_FAULTS)
	sed -f tests/cases/targets_slvt_slice.sed $(TARGET_SLICE_DEF) > $(TARGET_FAULTS)/map_slice.def
	@if $(call check_targets,$(TARGET_FAULTS)/map_slice.def) > $(TARGET_FAULTS)/check_targets.log 2>&1; then \
	  echo "targets_slvt_slice: the target check passed"; exit 1; fi
	@grep '^FAIL slvt:map_slice:' $(TARGET_FAULTS)/check_targets.log \
	  || (echo "targets_slvt_slice: the target check did not fail slvt:map_slice"; exit 1)
