# RELEASE 1.4 SOURCES
# Release 1.1's patched RTL, bench, reference model and issue-stage model
# (make eco-sources) are copied to CORE0_SOURCES and the patches of this
# folder applied there, so that no earlier design changes: release 1.1's
# patch set is a wildcard over eco/*.patch, which does not reach a folder.
CORE0_SOURCES := build/eco_config_core0
CORE0_PATCHES := $(sort $(wildcard eco/config_core0/*.patch))

$(CORE0_SOURCES)/patched.sha: FORCE | $(ECO_SOURCES)/patched
	$(call stamp,$(CORE0_PATCHES) $(ECO_SOURCES)/rtl/*.sv $(ECO_SOURCES)/tb/*.sv $(ECO_SOURCES)/model/issue_stage.m,)

$(CORE0_SOURCES)/patched: $(CORE0_SOURCES)/patched.sha
	rm -rf $(CORE0_SOURCES)/rtl $(CORE0_SOURCES)/tb $(CORE0_SOURCES)/model
	mkdir -p $(CORE0_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(CORE0_SOURCES)/
	for patch in $(CORE0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CORE0_SOURCES) < $$patch || exit 1; \
	done
	touch $@

core0-sources: eco-sources
	$(MAKE) --no-print-directory $(CORE0_SOURCES)/patched

.PHONY: core0-sources
