# RESET TAP MEND OF RELEASE 1.4'S TOP
# Both ports' ready registers stay clear while either synchronizer tap is
# low. Release 1.4's sources carry the mend (eco/config_core0/reset_taps_*),
# so core0-synth gives equivalence its reference. On the routed top it is a
# second metal-only edit, derived from the base's copy with release 1.4's
# spares left alone, and the stage applies both edits to the base in one
# run, so sign-off's frozen check still starts from the base. The stage, the
# changed paths and the spare report write release 1.4's folders, in place
# of core0-eco and core0-paths, which the build no longer runs.
RESET_EDIT := eco/config_core0/reset_taps_edit.tcl
RESET_BOTH_EDITS := $(CORE0_BUILD)/both_edits.tcl

.PHONY: reset-edit reset-eco reset-paths reset-spare-report reset-spare-report-fault

reset-edit: $(CORE0_BUILD)/reset_edit.pass

# EDIT
RESET_DERIVE = python3 eco/config_core0/reset_taps_derive.py --netlist $(CORE0_BASE)/6_final.v \
  --def $(CORE0_BASE)/6_final.def --plan $(CORE0_BASE)/spares.plan --used $(CORE0_EDIT)

$(CORE0_BUILD)/reset_edit.pass: eco/config_core0/reset_taps_derive.py $(RESET_EDIT) $(CORE0_EDIT) $(CORE0_BUILD)/base.pass
	rm -f $@
	$(RESET_DERIVE) --out $(CORE0_BUILD)/reset_edit.tcl | tee $(CORE0_BUILD)/derive_reset_edit.txt
	diff $(RESET_EDIT) $(CORE0_BUILD)/reset_edit.tcl
	touch $@

$(RESET_BOTH_EDITS): $(CORE0_EDIT) $(RESET_EDIT) $(CORE0_BUILD)/edit.pass $(CORE0_BUILD)/reset_edit.pass
	cat $(CORE0_EDIT) $(RESET_EDIT) > $@

# STAGE
reset-eco: $(RESET_BOTH_EDITS)
	$(MAKE) --no-print-directory metal-eco-top METAL_TOP_BASE=$(CORE0_BASE) METAL_TOP_BUILD=$(CORE0_BUILD) \
	  METAL_TOP_EDIT=$(RESET_BOTH_EDITS) METAL_TOP_SLICE=$(CORE0_SLICE)

# CHANGED PATHS
# As release 1.4's, over the loads that either edit moved.
reset-paths: reset-eco
	@mkdir -p $(CORE0_PATHS)
	@for layout in base:$(SPARE_TOP_BUILD) eco:$(CORE0_BUILD); do \
	  for corner in SS FF; do \
	    name=$${layout%%:*}; folder=$${layout#*:}; \
	    libs="$(TOP_CELL_LIBS_SS) $(CORE0_SLICE)/map_slice_slow.lib"; \
	    [ $$corner = FF ] && libs="$(TOP_CELL_LIBS_FF) $(CORE0_SLICE)/map_slice_fast.lib"; \
	    METAL_PATHS_CORNER=$$corner METAL_PATHS_LIBS="$$libs" METAL_PATHS_DB=$$folder/6_final.odb \
	      METAL_PATHS_SPEF=$$folder/6_final.spef METAL_PATHS_SDC=$(CORE0_SDC) METAL_PATHS_EDIT=$(RESET_BOTH_EDITS) \
	      METAL_PATHS_OUT=$(CORE0_PATHS)/$${name}_$$corner.txt \
	      $(PIN) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(CORE0_PATHS)/$${name}_$$corner.log \
	      tests/metal_paths.tcl > /dev/null || { tail -5 $(CORE0_PATHS)/$${name}_$$corner.log; exit 1; }; \
	    tail -1 $(CORE0_PATHS)/$${name}_$$corner.txt | sed "s/^/$$name: /"; \
	  done; \
	done

# SPARE REPORT
RESET_SPARE_REPORT = SPARE_REPORT_LEVEL=top SPARE_REPORT_DB=$(CORE0_BUILD)/6_final.odb \
  SPARE_REPORT_PLAN=$(CORE0_BASE)/spares.plan SPARE_REPORT_USED=$(RESET_BOTH_EDITS) \
  SPARE_REPORT_OUT=build/spare_report/top_core0

reset-spare-report: $(RESET_BOTH_EDITS)
	$(MAKE) --no-print-directory spare-report $(RESET_SPARE_REPORT)

reset-spare-report-fault: $(RESET_BOTH_EDITS)
	$(MAKE) --no-print-directory spare-report-fault $(RESET_SPARE_REPORT)
