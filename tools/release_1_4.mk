# RELEASE 1.4
# Only core 0 may write the descriptor table, as a metal-only ECO on the
# routed and filled top of the spare base. The base is rebuilt by make and
# compared with release 1.3's checksums, and the ECO works on a copy of its
# top. The slice is the base's: the stage and the sign-off take its views
# and GDS, never those of the slice dry run.
CORE0_BUILD := build/map_engine_1300_metal_eco
CORE0_BASE := $(CORE0_BUILD)/base
CORE0_SUMS := eco/release_1.3.sha256
CORE0_EDIT := eco/config_core0/edit.tcl
CORE0_SLICE := $(SPARE_SLICE_BUILD)
CORE0_SDC := constraints/map_engine_1300_func.sdc

.PHONY: core0-check-base core0-synth core0-edit core0-eco core0-paths core0

core0-check-base: $(CORE0_BUILD)/base.pass
core0-edit: $(CORE0_BUILD)/edit.pass

# BASE
# Every file of the list must equal release 1.3's before the copy is made.
CORE0_SUMMED := $(shell grep -v '^\#' $(CORE0_SUMS) 2>/dev/null | awk '{print $$2}')

$(CORE0_BUILD)/base.pass: $(CORE0_SUMS) $(CORE0_SUMMED)
	rm -f $@
	@mkdir -p $(CORE0_BASE)
	grep -v '^#' $(CORE0_SUMS) | sha256sum --check --strict
	cp $(SPARE_TOP_BUILD)/6_final.odb $(SPARE_TOP_BUILD)/6_final.def $(SPARE_TOP_BUILD)/6_final.v $(SPARE_TOP_BUILD)/spares.plan $(CORE0_BASE)/
	touch $@

$(CORE0_BASE)/6_final.odb $(CORE0_BASE)/6_final.def: $(CORE0_BUILD)/base.pass

# SYNTHESIS OF THE NEW RTL
# The grade's synthesis of the base's top on the patched sources, in a
# folder of its own. It is equivalence's reference. The target is phony,
# since the sub-make's own rule writes the netlist.
core0-synth:
	$(MAKE) --no-print-directory core0-sources
	$(MAKE) --no-print-directory GRADE=1300 SPARE=1 SPARE_TOP_BUILD=$(CORE0_BUILD)/synth \
	  GRADE_SOURCES=$(CORE0_SOURCES)/rtl synth-top

# EDIT
# The edit is derived again from the base's copy and must equal the
# committed one, which the stage applies.
CORE0_DERIVE = python3 eco/config_core0/derive_edit.py --netlist $(CORE0_BASE)/6_final.v \
  --def $(CORE0_BASE)/6_final.def --plan $(CORE0_BASE)/spares.plan

$(CORE0_BUILD)/edit.pass: eco/config_core0/derive_edit.py $(CORE0_EDIT) $(CORE0_BUILD)/base.pass
	rm -f $@
	$(CORE0_DERIVE) --out $(CORE0_BUILD)/edit.tcl | tee $(CORE0_BUILD)/derive_edit.txt
	diff $(CORE0_EDIT) $(CORE0_BUILD)/edit.tcl
	touch $@

# STAGE
# Release 1.3's metal-only ECO stage, on the base's copy, with the base's
# slice.
CORE0_METAL = METAL_TOP_BASE=$(CORE0_BASE) METAL_TOP_BUILD=$(CORE0_BUILD) METAL_TOP_EDIT=$(CORE0_EDIT) \
  METAL_TOP_SLICE=$(CORE0_SLICE)

core0-eco: $(CORE0_BUILD)/edit.pass
	$(MAKE) --no-print-directory metal-eco-top $(CORE0_METAL)

# CHANGED PATHS
# Setup and hold at the moved register inputs at SS and FF, on the base and
# after the ECO, one session a corner.
CORE0_PATHS := $(CORE0_BUILD)/paths

core0-paths: core0-eco
	@mkdir -p $(CORE0_PATHS)
	@for layout in base:$(SPARE_TOP_BUILD) eco:$(CORE0_BUILD); do \
	  for corner in SS FF; do \
	    name=$${layout%%:*}; folder=$${layout#*:}; \
	    libs="$(TOP_CELL_LIBS_SS) $(CORE0_SLICE)/map_slice_slow.lib"; \
	    [ $$corner = FF ] && libs="$(TOP_CELL_LIBS_FF) $(CORE0_SLICE)/map_slice_fast.lib"; \
	    METAL_PATHS_CORNER=$$corner METAL_PATHS_LIBS="$$libs" METAL_PATHS_DB=$$folder/6_final.odb \
	      METAL_PATHS_SPEF=$$folder/6_final.spef METAL_PATHS_SDC=$(CORE0_SDC) METAL_PATHS_EDIT=$(CORE0_EDIT) \
	      METAL_PATHS_OUT=$(CORE0_PATHS)/$${name}_$$corner.txt \
	      $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(CORE0_PATHS)/$${name}_$$corner.log \
	      tests/metal_paths.tcl > /dev/null || { tail -5 $(CORE0_PATHS)/$${name}_$$corner.log; exit 1; }; \
	    tail -1 $(CORE0_PATHS)/$${name}_$$corner.txt | sed "s/^/$$name: /"; \
	  done; \
	done

core0: core0-synth core0-eco core0-paths

# SPARE REPORT
# The base's plan held against the ECO's database, with the edit's used
# spares listed.
CORE0_SPARE_REPORT = SPARE_REPORT_LEVEL=top SPARE_REPORT_DB=$(CORE0_BUILD)/6_final.odb \
  SPARE_REPORT_PLAN=$(CORE0_BASE)/spares.plan SPARE_REPORT_USED=$(CORE0_EDIT) SPARE_REPORT_OUT=build/spare_report/top_core0

.PHONY: core0-spare-report core0-spare-report-fault

core0-spare-report:
	$(MAKE) --no-print-directory spare-report $(CORE0_SPARE_REPORT)

core0-spare-report-fault:
	$(MAKE) --no-print-directory spare-report-fault $(CORE0_SPARE_REPORT)
