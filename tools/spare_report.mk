# SPARE REPORT
# Clusters, kinds, reach, connections, places and capacity of the spare
# cells of one level of the base (release 1.3), read from a layout database
# and the plan that the spare step wrote beside it. Any stage from placement
# on can be read; the final one is the one that counts.
SPARE_REPORT_LEVEL ?= slice
SPARE_REPORT_LAYPNR ?= laypnr
# B6=1 reads the six-bank derivative's levels (release 1.5).
ifeq ($(B6),1)
ifeq ($(SPARE_REPORT_LEVEL),top)
SPARE_REPORT_BUILD ?= $(B6_TOP_BUILD)
SPARE_REPORT_SDC ?= constraints/map_engine_func.sdc
SPARE_REPORT_LIBS ?= $(call b6_cell_libs,SS) $(B6_SLICE_BUILD)/map_slice_slow.lib
else
SPARE_REPORT_BUILD ?= $(B6_SLICE_BUILD)
SPARE_REPORT_SDC ?= constraints/map_slice_b6_func.sdc
SPARE_REPORT_LIBS ?= $(call b6_cell_libs,SS) $(SLICE_MACRO_LIBS)
endif
SPARE_REPORT_OUT ?= build/spare_report_b6/$(SPARE_REPORT_LEVEL)
endif
ifeq ($(SPARE_REPORT_LEVEL),top)
SPARE_REPORT_BUILD ?= $(SPARE_TOP_BUILD)
SPARE_REPORT_SDC ?= constraints/map_engine_1300_func.sdc
SPARE_REPORT_LIBS ?= $(call grade_cell_libs,SS) $(SPARE_SLICE_BUILD)/map_slice_slow.lib
else
SPARE_REPORT_BUILD ?= $(SPARE_SLICE_BUILD)
SPARE_REPORT_SDC ?= constraints/map_slice_1300_func.sdc
SPARE_REPORT_LIBS ?= $(call grade_cell_libs,SS) $(SLICE_MACRO_LIBS)
endif
SPARE_REPORT_DB ?= $(SPARE_REPORT_BUILD)/6_final.odb
SPARE_REPORT_PLAN ?= $(SPARE_REPORT_BUILD)/spares.plan
SPARE_REPORT_OUT ?= build/spare_report/$(SPARE_REPORT_LEVEL)

# The capacity table gets setup slack at SS only with the routed parasitics,
# which the final database has beside it. Set SPARE_REPORT_SPEF empty to
# leave timing out, or name the parasitics of another stage.
SPARE_REPORT_SPEF ?= $(if $(filter %/6_final.odb,$(SPARE_REPORT_DB)),$(dir $(SPARE_REPORT_DB))6_final.spef)

# A metal-only ECO's database names its edit, whose used spares the report
# lists with their new connections.
SPARE_REPORT_USED ?=

# Runs the report on database $(1) into folder $(2).
spare_report = SPARE_REPORT_LEVEL=$(SPARE_REPORT_LEVEL) SPARE_REPORT_DB=$(1) SPARE_REPORT_PLAN=$(SPARE_REPORT_PLAN) \
  SPARE_REPORT_USED=$(SPARE_REPORT_USED) \
  SPARE_REPORT_OUT=$(2) SPARE_REPORT_SPEF="$(SPARE_REPORT_SPEF)" SPARE_REPORT_LIBS="$(SPARE_REPORT_LIBS)" \
  SPARE_REPORT_SDC=$(SPARE_REPORT_SDC) \
  $(PIN) $(SPARE_REPORT_LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2)/spare_report.log \
  tests/spare_report.tcl > /dev/null

.PHONY: spare-report spare-report-fault

spare-report:
	@mkdir -p $(SPARE_REPORT_OUT)
	@echo "spare report of the $(SPARE_REPORT_LEVEL) on $(SPARE_REPORT_DB) into $(SPARE_REPORT_OUT)"
	@$(call spare_report,$(SPARE_REPORT_DB),$(SPARE_REPORT_OUT)); status=$$?; \
	  cat $(SPARE_REPORT_OUT)/summary.txt 2>/dev/null; grep -hE '^(Error|\[ERROR)' $(SPARE_REPORT_OUT)/spare_report.log; exit $$status

# Each case edits a copy of the database in a session of its own. The report
# on the copy must fail on the case's item and on no item that passes on the
# database itself, and the item must pass there, or the case shows nothing.
SPARE_FAULTS = $(SPARE_REPORT_OUT)/faults
SPARE_FAULT_CASES := spare_off_chain:flop:chain spare_moved:place:location spare_retied:connections:ties \
  $(if $(SPARE_REPORT_USED),spare_used_tied:connections:used)

spare_failures = sed -n 's/^FAIL \([a-z_]*:[A-Za-z0-9_]*\):.*/\1/p' $(1) | sort -u

spare-report-fault:
	@mkdir -p $(SPARE_FAULTS)/base
	@$(call spare_report,$(SPARE_REPORT_DB),$(SPARE_FAULTS)/base); \
	  grep -q '^[A-Z]* spare report' $(SPARE_FAULTS)/base/summary.txt 2>/dev/null \
	  || { grep -hE '^(Error|\[ERROR)' $(SPARE_FAULTS)/base/spare_report.log; echo "spare-report-fault: the report on $(SPARE_REPORT_DB) did not finish"; exit 1; }
	@$(call spare_failures,$(SPARE_FAULTS)/base/summary.txt) > $(SPARE_FAULTS)/base/failures.txt
	@for case in $(SPARE_FAULT_CASES); do \
	  IFS=: read name group item <<< "$$case"; \
	  mkdir -p $(SPARE_FAULTS)/$$name; \
	  if grep -qx "$$group:$$item" $(SPARE_FAULTS)/base/failures.txt; then \
	    echo "$$name: $$group:$$item fails on $(SPARE_REPORT_DB) already"; exit 1; fi; \
	  SPARE_CASE_DB=$(SPARE_REPORT_DB) SPARE_CASE_OUT=$(SPARE_FAULTS)/$$name/$$name.odb SPARE_CASE_USED=$(SPARE_REPORT_USED) \
	    $(PIN) $(SPARE_REPORT_LAYPNR) -exit -no_init -no_splash -log $(SPARE_FAULTS)/$$name/edit.log \
	    tests/cases/$$name.tcl > /dev/null || { tail -5 $(SPARE_FAULTS)/$$name/edit.log; exit 1; }; \
	  grep -h '^case:' $(SPARE_FAULTS)/$$name/edit.log; \
	  if $(call spare_report,$(SPARE_FAULTS)/$$name/$$name.odb,$(SPARE_FAULTS)/$$name); then \
	    echo "$$name: the spare report passed"; exit 1; fi; \
	  grep "^FAIL $$group:$$item:" $(SPARE_FAULTS)/$$name/summary.txt \
	    || { echo "$$name: the spare report did not fail $$group:$$item"; exit 1; }; \
	  others=$$($(call spare_failures,$(SPARE_FAULTS)/$$name/summary.txt) \
	    | comm -23 - $(SPARE_FAULTS)/base/failures.txt | grep -vx "$$group:$$item"); \
	  if [ -n "$$others" ]; then echo "$$name: the spare report also failed" $$others; exit 1; fi; \
	done
