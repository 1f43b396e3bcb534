# FUNCTION AND LOCK
# The bench, coverage, mutants, the design files and the lock are judged by
# sign-off at both levels; the slice is tested where it stands in the top's
# bench.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 8

# The sources that ship are those of release 1.1, which the grade and its
# spare base share, so their coverage and mutants run on the ECO's
# configuration, and the grade's top adds lock, design and the bench at 769
# ps. A slice's bench is its top's, the same files and runs, so the bench
# runs once for each pair: in the 1.0 slice's configuration, with coverage
# and mutants, and in the grade's top. The 1.0 top and the grade's slice run
# lock and design here; the 1.0 top's coverage and mutants left CI for the
# grade's slice flow and run in make signoff (CI_TOP_10_SIGNOFF_ONLY).
CI_GRADE_ONLY ?= lock,design,bench
CI_GRADE_SLICE_ONLY ?= lock,design
# The base's RTL and bench are the grade's, whose configurations run the
# bench above, so the base's run lock and design alone.
CI_SPARE_ONLY ?= lock,design
CI_TOP_10_ONLY ?= lock,design
# Release 1.4's patched RTL, model and bench run lock, design and the bench
# here. Its coverage, mutants and fault cases, equivalence and every layout
# check need the rebuilt base and run in make signoff.
CI_CORE0_ONLY ?= lock,design,bench
CI_TOP_10_SIGNOFF_ONLY ?= coverage,mutants
# The six-bank derivative's sources run lock, design and the bench at six
# banks here; its slice's configuration shares that bench, so it runs lock
# and design alone. Coverage, mutants, fault cases and every layout check
# past placement run in make signoff, after both levels are routed.
CI_B6_ONLY ?= lock,design,bench
CI_B6_SLICE_ONLY ?= lock,design

ci-function:
	signoff run signoff/map_slice.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_slice -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine.toml --only $(CI_TOP_10_ONLY) --out build/signoff_ci_top -j $(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/map_engine_eco.toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci_eco -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_slice_1300.toml --only $(CI_GRADE_SLICE_ONLY) --out build/signoff_ci_slice_1300 -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine_1300.toml --only $(CI_GRADE_ONLY) --out build/signoff_ci_top_1300 -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_slice_1300_spare.toml --only $(CI_SPARE_ONLY) --out build/signoff_ci_slice_1300_spare \
	  -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine_1300_spare.toml --only $(CI_SPARE_ONLY) --out build/signoff_ci_top_1300_spare \
	  -j $(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory core0-sources
	signoff run signoff/map_engine_1300_metal_eco.toml --only $(CI_CORE0_ONLY) --out build/signoff_ci_top_1300_metal_eco \
	  -j $(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory b6-sources
	signoff run signoff/map_slice_b6.toml --only $(CI_B6_SLICE_ONLY) --out build/signoff_ci_slice_b6 -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/map_engine_b6.toml --only $(CI_B6_ONLY) --out build/signoff_ci_top_b6 -j $(CI_SIGNOFF_JOBS)

.PHONY: ci-function

# The bench's own build adds the check of the SRAM read enables, which
# sign-off's build leaves out.
CI_TARGETS += bench ci-grade-slice

# The spare base's slice through placement, with equivalence, early
# sign-off, the floorplan check and the spare report on the placed
# database, as the grade's slice runs in CI.
ci-spare-slice:
	$(MAKE) --no-print-directory eco-sources
	$(SPARE_MAKE) place-slice equiv-slice early-slice check-floorplan
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_LEVEL=slice \
	  SPARE_REPORT_DB=$(SPARE_SLICE_BUILD)/4_place.odb SPARE_REPORT_OUT=build/spare_report/slice_placed

CI_TARGETS += ci-spare-slice

# The derivative's slice through placement, with equivalence, early
# sign-off and the floorplan check (tools/b6.mk).
CI_TARGETS += ci-b6-slice

.PHONY: ci-spare-slice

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
# mesh, and the ECO's window over the index units with its new gates and the
# nets that it routed again, found by comparing the routing before and after.
PICTURE_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/map_slice/map_slice.lef
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" openroad -no_init -no_splash -exit flow/picture.tcl
ECO_PICTURE_AREA := 92 296 192 321

picture: build/map_engine_eco/6_final.def build/map_slice/6_final.def build/map_engine_eco/base/5_2_route.def
	PICTURE_DEF=build/map_engine_eco/6_final.def PICTURE_HIDE="M8 M9 V7 V8" PICTURE_PNG=doc/images/map_engine.png \
	  $(PICTURE_RUN)
	PICTURE_DEF=build/map_slice/6_final.def PICTURE_HIDE="M5 V4" PICTURE_WIDTH=480 PICTURE_PNG=doc/images/map_slice.png \
	  $(PICTURE_RUN)
	tclsh flow/rerouted_nets.tcl build/map_engine_eco/base/5_2_route.def build/map_engine_eco/6_final.def \
	  build/map_engine_eco/rerouted_nets.txt
	PICTURE_DEF=build/map_engine_eco/6_final.def PICTURE_NETS=build/map_engine_eco/rerouted_nets.txt \
	  PICTURE_GATES="eco11_*" PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=800 PICTURE_PNG=doc/images/eco_region.png \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" openroad -gui -no_init -no_splash -exit flow/picture_eco.tcl

# The grade's routed top and slice, drawn alike.
PICTURE_LEFS_1300 = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  build/map_slice_1300/map_slice.lef
PICTURE_RUN_1300 = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_1300)" openroad -no_init -no_splash -exit \
  flow/picture.tcl

picture-1300: build/map_engine_1300/6_final.def build/map_slice_1300/6_final.def
	PICTURE_DEF=build/map_engine_1300/6_final.def PICTURE_HIDE="M8 M9 V7 V8" \
	  PICTURE_PNG=doc/images/map_engine_1300.png $(PICTURE_RUN_1300)
	PICTURE_DEF=build/map_slice_1300/6_final.def PICTURE_HIDE="M5 V4" PICTURE_WIDTH=480 \
	  PICTURE_PNG=doc/images/map_slice_1300.png $(PICTURE_RUN_1300)

# The spare base's routed top and slice, their wiring left out and the
# spare cells in red.
PICTURE_LEFS_SPARE = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SPARE_SLICE_BUILD)/map_slice.lef
PICTURE_RUN_SPARE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_SPARE)" PICTURE_GATES="spare_*" \
  openroad -gui -no_init -no_splash -exit flow/picture_spare.tcl

picture-spare: $(SPARE_TOP_BUILD)/6_final.def $(SPARE_SLICE_BUILD)/6_final.def
	PICTURE_DEF=$(SPARE_TOP_BUILD)/6_final.def PICTURE_PNG=doc/images/map_engine_1300_spare.png $(PICTURE_RUN_SPARE)
	PICTURE_DEF=$(SPARE_SLICE_BUILD)/6_final.def PICTURE_WIDTH=480 PICTURE_PNG=doc/images/map_slice_1300_spare.png \
	  $(PICTURE_RUN_SPARE)

# The six-bank derivative's routed top and slice, drawn as the grade's, with
# its spare cells in red.
PICTURE_LEFS_B6 = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(B6_SLICE_BUILD)/map_slice.lef
PICTURE_RUN_B6 = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_B6)" openroad -no_init -no_splash -exit \
  flow/picture.tcl

picture-b6: $(B6_TOP_BUILD)/6_final.def $(B6_SLICE_BUILD)/6_final.def
	PICTURE_DEF=$(B6_TOP_BUILD)/6_final.def PICTURE_HIDE="M8 M9 V7 V8" \
	  PICTURE_PNG=doc/images/map_engine_b6.png $(PICTURE_RUN_B6)
	PICTURE_DEF=$(B6_SLICE_BUILD)/6_final.def PICTURE_HIDE="M5 V4" PICTURE_WIDTH=480 \
	  PICTURE_PNG=doc/images/map_slice_b6.png $(PICTURE_RUN_B6)
	PICTURE_DEF=$(B6_SLICE_BUILD)/6_final.def PICTURE_WIDTH=480 PICTURE_PNG=doc/images/map_slice_b6_spare.png \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_B6)" PICTURE_GATES="spare_*" \
	  openroad -gui -no_init -no_splash -exit flow/picture_spare.tcl

# Release 1.4's window over both index units and the ready registers, with
# the spares that its edits used in red and the nets that they routed again.
CORE0_PICTURE_AREA := 84 298 182 320

picture-core0: build/map_engine_1300_metal_eco/6_final.def build/map_engine_1300_metal_eco/rerouted_nets.txt
	PICTURE_DEF=$(CORE0_BUILD)/6_final.def PICTURE_NETS=$(CORE0_BUILD)/rerouted_nets.txt \
	  PICTURE_GATES="$$(sed -n 's/^use //p' $(CORE0_EDIT) $(RESET_EDIT))" PICTURE_AREA="$(CORE0_PICTURE_AREA)" PICTURE_WIDTH=900 \
	  PICTURE_PNG=doc/images/core0_region.png QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_SPARE)" \
	  openroad -gui -no_init -no_splash -exit flow/picture_eco.tcl

.PHONY: picture picture-1300 picture-spare picture-core0 picture-b6

# SIGN-OFF
# Both levels of release 1.0 to GDS, their comparison with the release's
# checksums, the ECO of release 1.1 on the routed top, both levels of the
# 1.3 GHz grade (release 1.2) and of its spare base (release 1.3) from
# synthesis, then the sign-off command on the three slices and the three
# tops (each slice first, since its top's levels check reads its run), and
# the project's own checks on the design after the ECO, on the grade and on
# the base, the checked hand-off folders first. The top of 1.0 is not signed
# off again here: its GDS, DEF and netlists equal those of run release_v1,
# which was.
SIGNOFF_JOBS ?= 6
RELEASE_PRODUCTS := build/release_1_1
RELEASE_CHECKS = CHECK_BUILD=$(RELEASE_PRODUCTS) NETLIST_DIR=$(RELEASE_PRODUCTS) \
  TOP_VIEW_PRODUCTS=$(ECO_BUILD) TOP_VIEW_OUT=$(ECO_BUILD) HANDOFF_VIEW_STEPS=views-top \
  BENCH_DESIGN=designs/map_engine_eco.json BENCH_BUILD=build/tb_eco FOUR_STATE_BUILD=build/tb_eco/four_state \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# The grade's checks read its own folders, constraints, views script and
# period, and write to folders of their own.
GRADE_PRODUCTS := build/release_1_2
GRADE_CHECKS = GRADE=1300 CHECK_BUILD=$(GRADE_PRODUCTS) NETLIST_DIR=$(GRADE_PRODUCTS) \
  OWN_CHECKS=build/own_checks_1300 OWN_SIM_BUILD=build/own_sims_1300 SDC_GRADE=_1300 \
  FLAT_SLICE_SIGNOFF=build/signoff/map_slice_1300 FLAT_RUN="flat timing of the grade" \
  TARGET_SLICE_SIGNOFF=build/signoff/map_slice_1300/report.json TARGET_TOP_SIGNOFF=build/signoff/map_engine_1300/report.json \
  TOP_VIEW_PRODUCTS=build/map_engine_1300 TOP_VIEW_OUT=build/map_engine_1300 TOP_VIEWS_TCL=flow/top_views_1300.tcl \
  TOP_VIEW_SDC=constraints/map_engine_1300_func.sdc TOP_SHIFT_SDC=constraints/map_engine_1300_shift.sdc \
  HANDOFF=build/handoff_1300 HANDOFF_PERIOD=769 HANDOFF_VIEW_STEPS="views-slice views-top" \
  BENCH_DESIGN=designs/map_engine_1300.json BENCH_BUILD=build/tb_1300 FOUR_STATE_BUILD=build/tb_1300/four_state \
  BENCH_PERIOD=0.769 NETLIST_BENCH_PERIOD=0.769 LATENCY_LIMITS=signoff/map_engine_1300.limits.toml \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# The spare base's checks are the grade's, on the base's folders and
# sign-off runs. SPARE=1 moves the slice and top builds, and with them the
# slice that the hand-off and the top's views read, to the base.
SPARE_PRODUCTS := build/release_1_3
SPARE_CHECKS = GRADE=1300 SPARE=1 CHECK_BUILD=$(SPARE_PRODUCTS) NETLIST_DIR=$(SPARE_PRODUCTS) \
  OWN_CHECKS=build/own_checks_1300_spare OWN_SIM_BUILD=build/own_sims_1300_spare SDC_GRADE=_1300 \
  FLAT_SLICE_SIGNOFF=build/signoff/map_slice_1300_spare FLAT_RUN="flat timing of the spare base" \
  TARGET_SLICE_SIGNOFF=build/signoff/map_slice_1300_spare/report.json \
  TARGET_TOP_SIGNOFF=build/signoff/map_engine_1300_spare/report.json \
  TOP_VIEW_PRODUCTS=$(SPARE_TOP_BUILD) TOP_VIEW_OUT=$(SPARE_TOP_BUILD) TOP_VIEWS_TCL=flow/top_views_1300.tcl \
  TOP_VIEW_SDC=constraints/map_engine_1300_func.sdc TOP_SHIFT_SDC=constraints/map_engine_1300_shift.sdc \
  HANDOFF=build/handoff_1300_spare HANDOFF_PERIOD=769 HANDOFF_VIEW_STEPS="views-slice views-top" \
  BENCH_DESIGN=designs/map_engine_1300_spare.json BENCH_BUILD=build/tb_1300_spare \
  FOUR_STATE_BUILD=build/tb_1300_spare/four_state BENCH_PERIOD=0.769 NETLIST_BENCH_PERIOD=0.769 \
  LATENCY_LIMITS=signoff/map_engine_1300.limits.toml \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# Release 1.4's checks are the base's, on the ECO's top and its own sign-off
# run, with the patched bench. Only the top's views are written again: the
# slice is the base's.
CORE0_PRODUCTS := build/release_1_4
CORE0_CHECKS = GRADE=1300 SPARE=1 CHECK_BUILD=$(CORE0_PRODUCTS) NETLIST_DIR=$(CORE0_PRODUCTS) \
  OWN_CHECKS=build/own_checks_1300_metal_eco OWN_SIM_BUILD=build/own_sims_1300_metal_eco SDC_GRADE=_1300 \
  FLAT_SLICE_SIGNOFF=build/signoff/map_slice_1300_spare FLAT_RUN="flat timing of release 1.4" \
  TARGET_SLICE_SIGNOFF=build/signoff/map_slice_1300_spare/report.json \
  TARGET_TOP_SIGNOFF=build/signoff/map_engine_1300_metal_eco/report.json \
  TOP_VIEW_PRODUCTS=$(CORE0_BUILD) TOP_VIEW_OUT=$(CORE0_BUILD) TOP_VIEWS_TCL=flow/top_views_1300.tcl \
  TOP_VIEW_SDC=constraints/map_engine_1300_func.sdc TOP_SHIFT_SDC=constraints/map_engine_1300_shift.sdc \
  HANDOFF=build/handoff_1300_metal_eco HANDOFF_PERIOD=769 HANDOFF_VIEW_STEPS=views-top \
  BENCH_DESIGN=designs/map_engine_1300_metal_eco.json BENCH_BUILD=build/tb_1300_metal_eco \
  FOUR_STATE_BUILD=build/tb_1300_metal_eco/four_state BENCH_PERIOD=0.769 NETLIST_BENCH_PERIOD=0.769 \
  LATENCY_LIMITS=signoff/map_engine_1300.limits.toml \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# The six-bank derivative's checks (release 1.5) read its own folders, its
# slice's constraints, the derivative's package and bench, at 833 ps.
B6_PRODUCTS := build/release_1_5
B6_CHECKS = B6=1 CHECK_BUILD=$(B6_PRODUCTS) NETLIST_DIR=$(B6_PRODUCTS) \
  OWN_CHECKS=build/own_checks_b6 OWN_SIM_BUILD=build/own_sims_b6 SDC_SLICE_GRADE=_b6 OWN_SIM_PKG=build/b6/rtl/map_pkg.sv \
  FLAT_SLICE_SIGNOFF=build/signoff/map_slice_b6 FLAT_RUN="flat timing of the six-bank derivative" \
  TARGET_SLICE_SIGNOFF=build/signoff/map_slice_b6/report.json TARGET_TOP_SIGNOFF=build/signoff/map_engine_b6/report.json \
  TARGET_OUTLINES="--slice-die $(B6_SLICE_DIE) --top-die $(B6_TOP_DIE)" TOP_VIEW_PRODUCTS=$(B6_TOP_BUILD) TOP_VIEW_OUT=$(B6_TOP_BUILD) \
  HANDOFF=build/handoff_b6 HANDOFF_PERIOD=833 HANDOFF_VIEW_STEPS="views-slice views-top" \
  BENCH_DESIGN=designs/map_engine_b6.json BENCH_BUILD=build/tb_b6 FOUR_STATE_BUILD=build/tb_b6/four_state \
  BENCH_PERIOD=0.833 NETLIST_BENCH_PERIOD=0.833 LATENCY_LIMITS=signoff/map_engine_b6.limits.toml \
  LATENCY_FIGURES="fa_latency_cycles sr_latency_cycles shared_sum_latency_cycles"

# Checks that only the derivative adds to release 1.0's: the spare reports
# of both levels with their fault cases, the floorplan checks of both levels
# with theirs, on the placed databases that they are written for, the top's
# check again on its routed database with a case of its own, the reach
# of the bench's runs at six banks, and the issue-stage model at six banks.
# Entries as in SPARE_EXTRA_CHECKS below.
B6_EXTRA_CHECKS ?= spare-report,SPARE_REPORT_LEVEL=slice spare-report,SPARE_REPORT_LEVEL=top \
  spare-report-fault,SPARE_REPORT_LEVEL=slice spare-report-fault,SPARE_REPORT_LEVEL=top \
  check-floorplan check-floorplan-fault check-top-floorplan \
  check-top-floorplan-fault check-top-floorplan-routed check-top-floorplan-routed-fault b6-reach b6-model

# Checks that only the base has, run after the grade's: each entry is a
# target, with its own variables joined to it by commas
# (spare-report,SPARE_REPORT_LEVEL=slice). They get none of SPARE_CHECKS.
SPARE_EXTRA_CHECKS ?= spare-report,SPARE_REPORT_LEVEL=slice spare-report,SPARE_REPORT_LEVEL=top \
  spare-report-fault,SPARE_REPORT_LEVEL=slice spare-report-fault,SPARE_REPORT_LEVEL=top \
  metal-eco-slice metal-eco-top metal-eco-fault metal-dry-signoff metal-dry-flat

OWN_RELEASE_CHECKS := handoff handoff-fault flat-timing flat-timing-fault flat-budget-fault station-wires \
  station-wires-fault check-targets check-targets-fault scan-shift-slice scan-shift-top netlist-latency \
  netlist-latency-fault bench bench-four-state

# The own checks read map_slice/, map_engine/ and signoff/ in one folder.
$(RELEASE_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice $@/map_slice
	ln -sfn ../map_engine_eco $@/map_engine
	ln -sfn ../signoff $@/signoff

$(GRADE_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice_1300 $@/map_slice
	ln -sfn ../map_engine_1300 $@/map_engine
	ln -sfn ../signoff $@/signoff

$(SPARE_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice_1300_spare $@/map_slice
	ln -sfn ../map_engine_1300_spare $@/map_engine
	ln -sfn ../signoff $@/signoff

$(B6_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice_b6 $@/map_slice
	ln -sfn ../map_engine_b6 $@/map_engine
	ln -sfn ../signoff $@/signoff

$(CORE0_PRODUCTS):
	mkdir -p $@
	ln -sfn ../map_slice_1300_spare $@/map_slice
	ln -sfn ../map_engine_1300_metal_eco $@/map_engine
	ln -sfn ../signoff $@/signoff

# The layouts are built one after another. Sign-off and the own checks
# then run in four lines side by side, one for release 1.1, one for the
# grade, one for the spare base and release 1.4, and one for the six-bank
# derivative, each a slice before its top. The base's own checks write the base slice's views again, so the 1.4
# sign-off and checks, which read them, wait for them; the base's dry runs
# read nothing of 1.4 and run beside it.
signoff:
	$(MAKE) --no-print-directory gds-slice views-slice
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory eco-check-base
	$(MAKE) --no-print-directory eco-edit eco-gds
	$(MAKE) --no-print-directory grade-slice
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory spare-slice
	$(MAKE) --no-print-directory spare-top
	$(MAKE) --no-print-directory core0-check-base
	$(MAKE) --no-print-directory core0-synth
	$(MAKE) --no-print-directory reset-eco
	$(MAKE) --no-print-directory b6-slice
	$(MAKE) --no-print-directory b6-top
	$(MAKE) --no-print-directory $(RELEASE_PRODUCTS) $(GRADE_PRODUCTS) $(SPARE_PRODUCTS) $(CORE0_PRODUCTS) $(B6_PRODUCTS)
	$(MAKE) --no-print-directory -j 4 --output-sync=target signoff-line-1-1 signoff-line-grade signoff-line-spare \
	  signoff-line-b6

signoff-line-1-1:
	@status=0; \
	for config in map_slice map_engine_eco; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	signoff run signoff/map_engine.toml --only $(CI_TOP_10_SIGNOFF_ONLY) --out build/signoff_top_10_function \
	  -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_RELEASE_CHECKS) model; do \
	  $(MAKE) --no-print-directory $$check $(RELEASE_CHECKS) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

signoff-line-grade:
	@status=0; \
	for config in map_slice_1300 map_engine_1300; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

signoff-line-spare:
	@status=0; \
	for config in map_slice_1300_spare map_engine_1300_spare; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=target spare-extra-checks signoff-line-core0 || status=1; \
	exit $$status

signoff-line-core0:
	@status=0; \
	signoff run signoff/map_engine_1300_metal_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory core0-checks || status=1; \
	exit $$status

# The six-bank derivative (release 1.5): its slice, its top, and its own
# checks.
signoff-line-b6:
	@status=0; \
	for config in map_slice_b6 map_engine_b6; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory b6-checks || status=1; \
	exit $$status

.PHONY: signoff-line-1-1 signoff-line-grade signoff-line-spare signoff-line-core0 signoff-line-b6

# The grade's own checks alone, on its routed levels. The issue-stage model
# is left out: the grade's sources are those of release 1.1, which the
# release checks above model.
grade-checks: $(GRADE_PRODUCTS)
	@status=0; \
	for check in $(OWN_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(GRADE_CHECKS) || { echo "FAILED: $$check (grade)"; status=1; }; \
	done; \
	exit $$status

# The base's own checks alone, on its routed levels, then the checks that
# only the base has.
spare-checks:
	@status=0; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-extra-checks || status=1; \
	exit $$status

spare-own-checks: $(SPARE_PRODUCTS)
	@status=0; \
	for check in $(OWN_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SPARE_CHECKS) || { echo "FAILED: $$check (spare base)"; status=1; }; \
	done; \
	exit $$status

spare-extra-checks:
	@status=0; \
	for entry in $(SPARE_EXTRA_CHECKS); do \
	  $(MAKE) --no-print-directory $${entry//,/ } || { echo "FAILED: $${entry%%,*} (spare base)"; status=1; }; \
	done; \
	exit $$status

# Release 1.4's own checks, on the ECO's top with the base's slices: the
# grade's checks, then the changed paths and the spare report with its
# fault cases.
CORE0_EXTRA_CHECKS ?= reset-paths reset-spare-report reset-spare-report-fault

core0-checks: $(CORE0_PRODUCTS)
	@status=0; \
	for check in $(OWN_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(CORE0_CHECKS) || { echo "FAILED: $$check (release 1.4)"; status=1; }; \
	done; \
	for check in $(CORE0_EXTRA_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check (release 1.4)"; status=1; }; \
	done; \
	exit $$status

# The derivative's own checks, on its routed levels, then its extra checks.
b6-checks: $(B6_PRODUCTS)
	@status=0; \
	for check in $(OWN_RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(B6_CHECKS) || { echo "FAILED: $$check (six banks)"; status=1; }; \
	done; \
	for entry in $(B6_EXTRA_CHECKS); do \
	  $(MAKE) --no-print-directory B6=1 $${entry//,/ } || { echo "FAILED: $${entry%%,*} (six banks)"; status=1; }; \
	done; \
	exit $$status

# One of the derivative's own checks alone: make b6-check CHECK=flat-timing
b6-check: $(B6_PRODUCTS)
	$(MAKE) --no-print-directory $(CHECK) $(B6_CHECKS)

.PHONY: b6-checks b6-check

# One of release 1.4's own checks alone: make core0-check CHECK=flat-timing
core0-check: $(CORE0_PRODUCTS)
	$(MAKE) --no-print-directory $(CHECK) $(CORE0_CHECKS)

.PHONY: grade-checks spare-checks spare-own-checks spare-extra-checks core0-checks core0-check
.PHONY: signoff

# CI builds the slice only through placement, so the top's floorplan check
# reads the slice's placed DEF for its tap cells.
ci-top-placed:
	$(MAKE) --no-print-directory ci-top SLICE_DEF=$(SLICE_BUILD)/4_place.def

.PHONY: ci-top-placed

# DOCUMENT TABLES OF THE GRADE
# The tables that the grade's flat timing (tests/flat_tables.py) and station
# wire check (tests/station_wires.tcl) write, copied from build/own_checks_1300
# into doc/generated with a first line that names their generator and the
# run, for the station plan and budget notes to include. Their headings move
# one level down, under the section that includes them. A missing or empty
# table fails the target.
DOC_TABLES_RUN ?= release_v1_2
DOC_TABLES_FROM := build/own_checks_1300

doc_table = test -s $(DOC_TABLES_FROM)/$(1) || { echo "doc-tables-1300: $(DOC_TABLES_FROM)/$(1) is missing or empty"; exit 1; }; \
  { echo ".. Generated by make doc-tables-1300 from $(DOC_TABLES_FROM)/$(1), written by $(2), in run $(DOC_TABLES_RUN). Do not edit."; \
    echo; sed '/^-\{3,\}$$/ y/-/~/' $(DOC_TABLES_FROM)/$(1); } > doc/generated/$(3)

doc-tables-1300:
	@mkdir -p doc/generated
	@$(call doc_table,flat_timing/budgets.rst,tests/flat_tables.py,grade_1300_budgets.rst)
	@$(call doc_table,flat_timing/segments.rst,tests/flat_tables.py,grade_1300_segments.rst)
	@$(call doc_table,station_wires/station_wires_layers.rst,tests/station_wires.tcl,grade_1300_wires_layers.rst)
	@$(call doc_table,station_wires/station_wires_regions.rst,tests/station_wires.tcl,grade_1300_wires_regions.rst)
	@ls -l doc/generated

.PHONY: doc-tables-1300

# The same tables of the six-bank derivative, from its own checks, for the
# Derivative note.
B6_DOC_TABLES_RUN ?= b6_checks_d
B6_DOC_TABLES_FROM := build/own_checks_b6

b6_doc_table = test -s $(B6_DOC_TABLES_FROM)/$(1) || { echo "doc-tables-b6: $(B6_DOC_TABLES_FROM)/$(1) is missing or empty"; exit 1; }; \
  { echo ".. Generated by make doc-tables-b6 from $(B6_DOC_TABLES_FROM)/$(1), written by $(2), in run $(B6_DOC_TABLES_RUN). Do not edit."; \
    echo; sed '/^-\{3,\}$$/ y/-/~/' $(B6_DOC_TABLES_FROM)/$(1); } > doc/generated/$(3)

doc-tables-b6:
	@mkdir -p doc/generated
	@$(call b6_doc_table,flat_timing/budgets.rst,tests/flat_tables.py,b6_budgets.rst)
	@$(call b6_doc_table,flat_timing/segments.rst,tests/flat_tables.py,b6_segments.rst)
	@$(call b6_doc_table,station_wires/station_wires_layers.rst,tests/station_wires.tcl,b6_wires_layers.rst)
	@$(call b6_doc_table,station_wires/station_wires_regions.rst,tests/station_wires.tcl,b6_wires_regions.rst)
	@ls -l doc/generated

.PHONY: doc-tables-b6
