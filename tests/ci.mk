# FUNCTION AND LOCK
# The bench, coverage, mutants, the design files and the lock are judged by
# sign-off at both levels; the slice is tested where it stands in the top's
# bench.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 8

ci-function:
	signoff run signoff/map_slice.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_slice -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_top -j $(CI_SIGNOFF_JOBS)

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

# LAYOUT PICTURE
# The picture in the README is made by this target from the routed top.
PICTURE_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) build/map_slice/map_slice.lef

picture: build/map_engine/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< \
	  PICTURE_PNG=doc/images/map_engine.png openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: picture

# SIGN-OFF
# Both levels to GDS, the sign-off command at each level (the slice first,
# since the top's levels check reads its run), then the project's own checks,
# the checked hand-off folder first.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) --no-print-directory gds-slice views-slice
	$(MAKE) --no-print-directory gds-top
	@status=0; \
	signoff run signoff/map_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/map_engine.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in handoff handoff-fault flat-timing flat-timing-fault flat-budget-fault station-wires \
	    station-wires-fault check-targets check-targets-fault scan-shift-slice scan-shift-top netlist-latency \
	    bench bench-four-state; do \
	  $(MAKE) --no-print-directory $$check HANDOFF_VIEW_STEPS=views-top || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff

# CI builds the slice only through placement, so the top's floorplan check
# reads the slice's placed DEF for its tap cells.
ci-top-placed:
	$(MAKE) --no-print-directory ci-top SLICE_DEF=$(SLICE_BUILD)/4_place.def

.PHONY: ci-top-placed
