# HAND-OFF OF BOTH LEVELS
# HANDOFF_SLICE holds the routed slice with its views, HANDOFF_TOP the routed
# top and HANDOFF_TOP_VIEWS the top's views. HANDOFF_VIEW_STEPS are the
# targets that write the views first, the slice's before the top's, since the
# top's timing views read the slice's.
HANDOFF ?= build/handoff
HANDOFF_CHECKS ?= $(HANDOFF)_checks
HANDOFF_SLICE ?= $(TOP_SLICE_DIR)
HANDOFF_TOP ?= $(TOP_VIEW_PRODUCTS)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEW_OUT)
HANDOFF_VIEW_STEPS ?= views-slice views-top
HANDOFF_LOGS = $(HANDOFF_CHECKS)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_PERIOD ?= 833

.PHONY: handoff check-handoff handoff-fault clean-handoff

handoff:
	@for step in $(HANDOFF_VIEW_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/map_slice $(HANDOFF)/map_engine

	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF)/map_slice/map_slice.gds
	cp $(HANDOFF_SLICE)/6_final.v $(HANDOFF)/map_slice/map_slice.v
	cp $(HANDOFF_SLICE)/6_final.spef $(HANDOFF)/map_slice/map_slice.spef
	cp $(HANDOFF_SLICE)/map_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/map_slice_$(corner).lib) \
	  $(HANDOFF)/map_slice/
	cp $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(HANDOFF_SLICE)/views/map_slice_view.sdc $(HANDOFF)/map_slice/

	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/map_engine/map_engine.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/map_engine/map_engine.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/map_engine/map_engine.spef
	cp $(HANDOFF_TOP_VIEWS)/map_engine.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/map_engine_$(corner).lib) $(HANDOFF)/map_engine/
	cp $(TOP_VIEW_SDC) $(TOP_SHIFT_SDC) $(HANDOFF_TOP_VIEWS)/views/map_engine_view.sdc $(HANDOFF)/map_engine/

	cd $(HANDOFF) && sha256sum map_slice/* map_engine/* > SHA256SUMS
	@$(MAKE) --no-print-directory check-handoff

# CHECKS
# Every check runs and shows its verdicts, and a failed one is listed in
# $(HANDOFF_LOGS)/failed, so one run reports all faults.
# $(1) is the level, $(2) the folder with its views, $(3) its routed DEF.
handoff_view_check = CHECK_CELL=$(1) CHECK_TECH_LEF=$(TOP_TECH_LEF) CHECK_NETLIST=$(2)/$(1).v \
  CHECK_LEF=$(2)/$(1).lef CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib)" \
  CHECK_DEF=$(3) CHECK_WORK=$(HANDOFF_CHECKS)/work CHECK_PERIOD=$(HANDOFF_PERIOD) $(PIN) openroad -exit -no_init -no_splash tests/check_views.tcl

# $(1) is the folder with both levels.
handoff_gds_check = $(PIN) python3 tests/check_views.py --top-gds $(1)/map_engine/map_engine.gds \
  --slice-gds $(1)/map_slice/map_slice.gds --top-netlist $(1)/map_engine/map_engine.v \
  $(foreach pattern,$(SLICE_GDS_EMPTY),--allow-empty '$(pattern)')

# The top's own checks of its abstract and timing views, slow first, on the
# folder's copies. They write their scratch files under TOP_VIEW_OUT.
handoff_top_env = TOP_VIEW_PRODUCTS=$(HANDOFF_TOP) TOP_VIEW_OUT=$(HANDOFF_CHECKS)/map_engine

# $(1) is the log's name and $(2) the command.
define handoff_check
	@echo "$(1): $(HANDOFF_LOGS)/$(1).log"
	@if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  grep -E '^(PASS|WAIVED|NOTE|lib |lef: [a-z_]+ [0-9])' $(HANDOFF_LOGS)/$(1).log || true; \
	else \
	  echo $(1) >> $(HANDOFF_LOGS)/failed; \
	  grep -E '^(FAIL|WAIVED|NOTE)' $(HANDOFF_LOGS)/$(1).log || tail -5 $(HANDOFF_LOGS)/$(1).log; \
	fi

endef

check-handoff:
	@rm -rf $(HANDOFF_CHECKS)/map_engine $(HANDOFF_CHECKS)/work $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)/map_engine
	$(call handoff_check,sums,(cd $(HANDOFF) && sha256sum --quiet --strict -c SHA256SUMS \
	  && echo "PASS sums: $$(wc -l < SHA256SUMS) files match SHA256SUMS"))
	$(call handoff_check,gds,$(call handoff_gds_check,$(HANDOFF)))
	$(call handoff_check,slice_views,$(call handoff_view_check,map_slice,$(HANDOFF)/map_slice,$(HANDOFF_SLICE)/6_final.def))
	$(call handoff_check,top_views,$(call handoff_view_check,map_engine,$(HANDOFF)/map_engine,$(HANDOFF_TOP)/6_final.def))
	$(call handoff_check,top_lef,$(handoff_top_env) TOP_VIEW=check_lef TOP_VIEW_TECH_LEF=$(TOP_TECH_LEF) \
	  TOP_VIEW_LEF=$(HANDOFF)/map_engine/map_engine.lef $(PIN) openroad -exit -no_init -no_splash flow/top_views.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,top_lib_$(corner),$(handoff_top_env) TOP_VIEW=check_lib \
	  TOP_VIEW_CORNER=$(corner) TOP_VIEW_LIB=$(HANDOFF)/map_engine/map_engine_$(corner).lib \
	  $(PIN) sta -exit -no_init -no_splash flow/top_views.tcl))
	@if [ -e $(HANDOFF_LOGS)/failed ]; then echo "FAILED: $$(tr '\n' ' ' < $(HANDOFF_LOGS)/failed)"; exit 1; fi
	@echo "hand-off checks passed: $(HANDOFF)"

# FAULT CASES
# Each case breaks one file of a copy of the folder, whose other files link to
# the good ones, and the check must fail on the item named. A case is a sed
# script or a Python script in tests/cases, given as name|level|source|file|item.
HANDOFF_FAULTS = $(HANDOFF_CHECKS)/faults
HANDOFF_FAULT_CASES := \
  "slice_pin_north|map_slice|map_slice.lef|map_slice.lef|pins:edge" \
  "slice_turn_port|map_slice|map_slice.lef|map_slice.lef|ports:lef:direction" \
  "slice_drop_port|map_slice|map_slice_fast.lib|map_slice_fast.lib|ports:lib:fast:missing" \
  "slice_slow_as_fast|map_slice|map_slice_slow.lib|map_slice_fast.lib|lib:corner:fast" \
  "slice_no_setup|map_slice|map_slice_slow.lib|map_slice_slow.lib|lib:arcs:slow" \
  "top_pin_m4|map_engine|map_engine.lef|map_engine.lef|pins:layer" \
  "top_wide|map_engine|map_engine.lef|map_engine.lef|lef:size" \
  "top_drop_pin|map_engine|map_engine.lef|map_engine.lef|ports:lef:missing" \
  "top_lib_cut|map_engine|map_engine_typical.lib|map_engine_typical.lib|lib:read" \
  "top_gds_no_slice|map_engine|map_engine.gds|map_engine.gds|gds:merge" \
  "top_gds_seven_slices|map_engine|map_engine.gds|map_engine.gds|gds:instances"

handoff-fault:
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@for case in $(HANDOFF_FAULT_CASES); do \
	  IFS='|' read name level source file item <<< "$$case"; \
	  folder=$(HANDOFF_FAULTS)/$$name; \
	  mkdir -p $$folder/map_slice $$folder/map_engine; \
	  for view in $(HANDOFF)/map_slice/* $(HANDOFF)/map_engine/*; do \
	    ln -s $$(realpath $$view) $$folder/$${view#$(HANDOFF)/}; \
	  done; \
	  rm $$folder/$$level/$$file; \
	  if [ -e tests/cases/$$name.sed ]; then \
	    sed -f tests/cases/$$name.sed $(HANDOFF)/$$level/$$source > $$folder/$$level/$$file || exit 1; \
	  else \
	    $(PIN) python3 tests/cases/$$name.py $(HANDOFF)/$$level/$$source $$folder/$$level/$$file || exit 1; \
	  fi; \
	  case $$item in \
	    gds:*) $(call handoff_gds_check,$$folder) > $$folder.log 2>&1 ;; \
	    *) if [ $$level = map_slice ]; then def=$(HANDOFF_SLICE)/6_final.def; else def=$(HANDOFF_TOP)/6_final.def; fi; \
	      $(call handoff_view_check,$${level},$${folder}/$${level},$${def}) > $$folder.log 2>&1 ;; \
	  esac; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL $$item:" $$folder.log; then \
	    grep -m1 "^FAIL $$item:" $$folder.log | sed "s/^/$$name: /"; \
	  else \
	    echo "$$name: the check did not fail $$item"; exit 1; \
	  fi; \
	done
	@echo "every hand-off fault case failed its check"

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)

clean: clean-handoff
