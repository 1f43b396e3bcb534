# RELEASE 1.1 SOURCES
# The RTL, the bench and the issue-stage model of release 1.0 are copied to
# ECO_SOURCES and the patches in eco/ applied there. The committed files stay
# those of 1.0, which rebuild the frozen database.
ECO_SOURCES := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) model/issue_stage.m

$(ECO_SOURCES)/patched.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.sha
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	cp rtl/*.sv $(ECO_SOURCES)/rtl/
	cp tb/*.sv $(ECO_SOURCES)/tb/
	cp model/issue_stage.m $(ECO_SOURCES)/model/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

.PHONY: eco-sources
