# FUNCTION AND LOCK
# The bench, coverage, mutants, the design files and the lock are judged by
# sign-off at both levels; the slice is tested where it stands in the top's
# bench.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 8

ci-function:
	signoff run signoff/map_slice.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_slice -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_top -j $(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/map_engine_eco.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_eco -j $(CI_SIGNOFF_JOBS)

.PHONY: ci-function

# The bench's own build adds the check of the SRAM read enables, which
# sign-off's build leaves out.
CI_TARGETS += bench

# ALL STEPS
# Each step runs even when an earlier one failed, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci

# LAYOUT PICTURES
# The routed top after the ECO and one routed slice, both without the supply
# mesh, and the ECO's window over the index units with its new gates alone.
PICTURE_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/map_slice/map_slice.lef
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" openroad -no_init -no_splash -exit flow/picture.tcl
ECO_PICTURE_AREA := 100 285 200 321

picture: build/map_engine_eco/6_final.def build/map_slice/6_final.def
	PICTURE_DEF=build/map_engine_eco/6_final.def PICTURE_HIDE="M8 M9 V7 V8" PICTURE_PNG=doc/images/map_engine.png \
	  $(PICTURE_RUN)
	PICTURE_DEF=build/map_slice/6_final.def PICTURE_HIDE="M5 V4" PICTURE_WIDTH=480 PICTURE_PNG=doc/images/map_slice.png \
	  $(PICTURE_RUN)
	PICTURE_DEF=build/map_engine_eco/6_final.def PICTURE_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_ONLY="eco11_*" PICTURE_WIDTH=800 PICTURE_PNG=doc/images/eco_region.png $(PICTURE_RUN)

.PHONY: picture

# SIGN-OFF
# Both levels of release 1.0 to GDS, their comparison with the release's
# checksums, the ECO of release 1.1 on the routed top, then the sign-off
# command on the slice and on the top after the ECO (the slice first, since
# the top's levels check reads its run), and the project's own checks on the
# design after the ECO, the checked hand-off folder first. The top of 1.0 is
# not signed off again here: its GDS, DEF and netlists equal those of run
# release_v1, which was.
SIGNOFF_JOBS ?= 6
RELEASE_PRODUCTS := build/release_1_1
RELEASE_CHECKS = CHECK_BUILD=$(RELEASE_PRODUCTS) NETLIST_DIR=$(RELEASE_PRODUCTS) \
  TOP_VIEW_PRODUCTS=$(ECO_BUILD) TOP_VIEW_OUT=$(ECO_BUILD) HANDOFF_VIEW_STEPS=views-top \
  BENCH_DESIGN=designs/map_engine_eco.json BENCH_BUILD=build/tb_eco FOUR_STATE_BUILD=build/tb_eco/four_state \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# The own checks read map_slice/, map_engine/ and signoff/ in one folder.
$(RELEASE_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice $@/map_slice
	ln -sfn ../map_engine_eco $@/map_engine
	ln -sfn ../signoff $@/signoff

signoff:
	$(MAKE) --no-print-directory gds-slice views-slice
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory eco-check-base
	$(MAKE) --no-print-directory eco-edit eco-gds
	$(MAKE) --no-print-directory $(RELEASE_PRODUCTS)
	@status=0; \
	signoff run signoff/map_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/map_engine_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in handoff handoff-fault flat-timing flat-timing-fault flat-budget-fault station-wires \
	    station-wires-fault check-targets check-targets-fault scan-shift-slice scan-shift-top netlist-latency \
	    netlist-latency-fault bench bench-four-state model; do \
	  $(MAKE) --no-print-directory $$check $(RELEASE_CHECKS) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff

# CI builds the slice only through placement, so the top's floorplan check
# reads the slice's placed DEF for its tap cells.
ci-top-placed:
	$(MAKE) --no-print-directory ci-top SLICE_DEF=$(SLICE_BUILD)/4_place.def

.PHONY: ci-top-placed
