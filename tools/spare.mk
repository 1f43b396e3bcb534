# THE SPARE BASE (release 1.3)
# The 1.3 GHz grade built again at both levels with spare clusters, as the
# base for metal-only ECOs. `make GRADE=1300 SPARE=1 TARGET` runs any stage
# target of the slice or the top on the base: it is the grade in every
# respect (sources, constraints, scripts, route gate) but its build folders,
# its configurations, one more step after the floorplan of each level that
# puts the spare clusters in (flow/spares.tcl), and at the top a trim stage
# after detailed routing (flow/top_trim_1300_spare.tcl). Without SPARE this
# file sets nothing but the targets at its end.

SPARE_SLICE_BUILD ?= build/map_slice_1300_spare
SPARE_TOP_BUILD ?= build/map_engine_1300_spare

ifeq ($(SPARE),1)
ifneq ($(GRADE),1300)
$(error SPARE=1 is the 1.3 GHz grade's base: give GRADE=1300 too)
endif
override SLICE_BUILD := $(SPARE_SLICE_BUILD)
override SLICE_CONFIG := signoff/map_slice_1300_spare.toml
override SLICE_EARLY_OUT := build/signoff_early_slice_1300_spare
override SLICE_SPARES_TCL := flow/spares.tcl
override TOP_BUILD := $(SPARE_TOP_BUILD)
override TOP_SLICE_DIR := $(SPARE_SLICE_BUILD)
override TOP_EARLY_OUT := build/signoff_early_top_1300_spare
override TOP_SPARES_TCL := flow/spares.tcl
# The base's top trims one scan input chain after detailed routing
# (flow/top_trim_1300_spare.tcl says why).
override TOP_ROUTE_TRIM_TCL := flow/top_trim_1300_spare.tcl
override TOP_ROUTE_TRIM_INPUTS = flow/top_scan_inputs_1300.tcl $(TOP_SDC)
endif

# The spare step's script; a design may name its own.
SPARE_STEP_TCL ?= flow/spares.tcl

# Runs the spare step of a level after its floorplan: $(1) level, $(2) build
# folder, $(3) database that the step rewrites, $(4) the layout command,
# $(5) log folder. The database without spares is kept beside it.
define spare_step
	cp $(3) $(basename $(3))_nospare.odb
	SPARE_LEVEL=$(1) SPARE_DB_IN=$(basename $(3))_nospare.odb SPARE_DB_OUT=$(3) SPARE_PLAN=$(2)/spares.plan \
	  $(4) -log $(5)/spares.log $(SPARE_STEP_TCL) > /dev/null || (tail -20 $(5)/spares.log; rm -f $(3); exit 1)
	@grep -h '^spares:' $(5)/spares.log
endef

# TARGETS
SPARE_MAKE = $(MAKE) --no-print-directory GRADE=1300 SPARE=1

.PHONY: spare-slice-place spare-slice spare-top-place spare-top spare

spare-slice-place:
	$(MAKE) --no-print-directory eco-sources
	$(SPARE_MAKE) place-slice

spare-slice:
	$(MAKE) --no-print-directory eco-sources
	$(SPARE_MAKE) gds-slice views-slice

spare-top-place:
	$(MAKE) --no-print-directory eco-sources
	$(SPARE_MAKE) place-top

spare-top:
	$(MAKE) --no-print-directory eco-sources
	$(SPARE_MAKE) gds-top

spare: spare-slice
	$(MAKE) --no-print-directory spare-top
